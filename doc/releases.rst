dugong-np releases
==================

After 1.0: toward 1.1 (not released)
------------------------------------

Release 1.1 is to be the first commit whose clean ``make signoff`` passes
every check at both levels. No such run exists yet, so there is no 1.1: the
figures of the work since 1.0 below come from study runs, each named, and
are recorded in *Runs*.

.. list-table:: Changes since 1.0 and what they gained
   :header-rows: 1

   * - change
     - gain, with its run
   * - Tile: hold margins set from a measurement of flat against alone
       timing (10 ps inside, 15 ps at the input registers), scan chain
       ordered by clock branch, leaf clusters of 24 within 24 um without
       dummy loads, a Vt power round in the ECO
     - tile-9 against tile-7e: hold buffers 2,146 -> 559, clock cells 1,354
       -> 364, cell area 5,923.6 -> 5,675.2 um2, routed utilization 65.3%
       -> 62.5% (the layout check now passes), power 14.6 -> 13.05 mW,
       SLVT 9.80% -> 2.79%; SIGNOFF PASS at +1.6 ps setup and +6.9 ps hold
   * - Top RTL: load bus data loaded whenever the bus could start; the pair
       queue's read pointer copied for each obstacle vertex
     - the worst path before the ECOs left the load bus data (top-19:
       -94.3 ps through a BUFx24 with 112 loads)
   * - Top tree: late clock gates and SRAM clock buffers fed from an earlier
       net of their own path, early gates delayed, delay-chain nets no longer
       split
     - setup before the ECOs -94.3 ps (top-19) -> -13.6 ps (top-24); the
       timing ECO's swaps 44 -> 14, but its hold buffers 365 -> 435 and the
       clock skew 124.4 -> 141.3 ps
   * - Top Vt ECO: clock pins over the slew limit and early port registers
       mended, hold misses that the swaps leave buffered, two rounds
     - top-24's two clock misses (slew 68.8 ps, port skew 65.3 ps) pass on
       top-25 and top-26; top-26 still misses hold by 7.5 ps at FF on one
       flop that its second round moved, mended in the plan of commit
       ``e32c396``, which is not yet routed

A clean run of commit ``378cfb2`` rebuilt tile-9 exactly and passed its
sign-off and checks, and routed the top as top-24 did; it was stopped once
top-24 had failed its clock checks. How to rebuild a release is given under
1.0.

1.0
---

Release 1.0 is the commit tagged ``1.0`` on the main branch, whose README
carries the figures of the ``make signoff`` run that it rests on. Its
design, flow and constraints are those of commit ``53c782b``; the commits
after it correct two bad cases and the documents, and change no design or
flow file.

The design is **not signed off**. The ``make signoff`` run from a clean
checkout of ``53c782b``, recorded in *Runs*, rebuilt
both levels to GDS with their ECOs, reaching the same databases as runs
tile-7e and top-19, and gave SIGNOFF PASS at ``np_tile`` (26 checks) and at
``dugong_np`` (28 checks; the lock check does not apply outside the
project's tree). Flat timing, the clock report, the scan shift and
four-state reset runs, the register-file read and the top's layout check
passed. The run failed on the tile's layout check, whose routed utilization
of 65.3% lies over its band of 60% +- 5 and stands in ``signoff/pending``,
and on two bad cases whose cases were wrong and were corrected afterwards.
The release is therefore made from the best routed databases, those of
tile-7e and top-19, and ``signoff run --release`` was not run, since not
every check passes.

.. list-table:: Figures of release 1.0
   :header-rows: 1

   * - figure
     - ``np_tile`` (tile-7e)
     - ``dugong_np`` (top-19)
   * - setup slack, SS
     - +1.5 ps
     - +14.4 ps
   * - hold slack, SS and FF
     - +8.0 ps (worst)
     - +17.5 ps, +3.6 ps
   * - flat timing across the hierarchy
     -
     - setup +2.6 ps, hold +17.5 ps (SS) and +3.6 ps (FF)
   * - static IR drop
     - 0.45%
     - VDD 1.76%, VSS 1.27%
   * - power at TT
     - 14.6 mW
     - 236.5 mW
   * - utilization
     - 61.3% placed, 65.3% routed
     - 52.6% placed, 53.6% routed
   * - SLVT share
     - 9.80%
     - 7.65%
   * - outline
     - 46.656 x 198.72 um
     - 279.936 x 447.66 um, 1.599 : 1
   * - hand-off views in ``build/handoff``
     - 142 MB
     - 175 MB

What it holds
~~~~~~~~~~~~~

- The RTL of both levels: the tile ``np_tile`` and the top ``dugong_np`` with
  its 12 tiles and eight SRAMs.
- The flows of both levels to GDS with their ECOs, the constraints of the
  functional and shift modes, and the sign-off configurations with the
  specification's locked limits.
- The benches, the reference model and its vectors, and the project's own
  checks with their bad cases.
- The hand-off views that ``make`` writes to ``build/handoff``, described in
  *dugong-np integration notes*.

Tools
~~~~~

The machine's tools, on ``PATH``:

.. list-table::
   :header-rows: 1

   * - tool
     - version used
   * - OpenROAD-flow-scripts, with the ASAP7 platform, in ``$FLOW_HOME``
     - the installed 26Q2
   * - OpenROAD and OpenSTA
     - 26Q2, OpenSTA 3.1.0
   * - Yosys, with ``read_slang`` built in
     - 0.69
   * - Verilator
     - 5.046
   * - Icarus Verilog
     - 13.0
   * - KLayout
     - 0.30.8
   * - Python, with NumPy
     - 3.11.7
   * - ``signoff``, the sign-off command, which the project needs but does
       not contain
     - 1.6d

Rebuilding it
~~~~~~~~~~~~~

From a clean checkout of the release commit (``git checkout 1.0``), with
``build/`` empty or a link to an empty folder::

    make signoff

It rebuilds the tile to GDS with its ECO and views, then the top on the
tile's views with its timing ECO and Vt ECO, writes the hand-off views of
both levels and loads them, and runs the sign-off command's whole run at
each level, flat timing, the clock report, the scan shift and four-state
reset runs, the layout and register-file checks, and every check's bad
case. The flow runs on 8 threads (``NUM_CORES``), the count at which its
results repeat. ``make`` alone stops after the hand-off views.

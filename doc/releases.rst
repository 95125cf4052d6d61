dugong-np releases
==================

1.2
---

Release 1.2 changes the register map: ``CONTROL`` bit 1 freezes the
counters, the counters are writable and saturate at 0xFFFF_FFFF, and ``ID``
reads 0x4E50_0101 (*dugong-np interface*, section Registers). It also changes
the fetch, which now waits only for the writes of fill words transferred
before each pair, so a full-rate fill stream no longer stops the pair
fetches (*dugong-np specification*, section Pair intake and fetch). A fetch
read that waits for a fill write takes ``fill_ready`` low for the next
cycle, so that no stream, whatever its order, holds a read for more than 4
cycles (*dugong-np interface*, section Where requests meet). The tile, the
outline, the pins, the ports and every budget stay those of release 1.1.

Both changes are in the RTL, and the top is laid out again by its flow and
its ECO stages, as release 1.1's top was. The top bench of release 1.2 is
the locked bench of release 1.1 with ``eco/dugong_np_tb.patch`` applied to a
copy (``make bench-source``), which adds the tests of both changes.

The counter change was first made as a functional ECO of release 1.1's
routed top, with its RTL as patches in ``eco/`` and the stage ``make
dugong_np-eco1``. Its second run ended 12.8 ps short of setup at SS on one
endpoint (*Counter-control ECO of the top*, in *Runs*). The fetch change
touches the pair port, the cache and the lane, and every round of that ECO
already routed the whole top again, so one new layout carries both changes.
The ECO's scripts (``flow/dugong_np/eco1_*``), its two RTL patches
(``eco/dn_register_file.patch`` and ``eco/result_counter_check.patch``), its
configuration ``signoff/dugong_np_eco1.toml`` with
``designs/dugong_np_eco1.json``, and the ECO's record stay in the tree, out of
the build and CI. They run at commit ``1d6d9d8``.

The counter change and the first form of the fetch change were laid out
as run top-28 (commit ``9fde53f``), with a hold ECO stage added on
``a1bb39d``, and passed sign-off at both levels (*Release 1.2: fetch beside
a fill stream, and a new layout of the top*, in *Runs*). The fill stop then
changed the RTL again, and the top was laid out once more, as run top-29,
by ``make dugong_np-views`` from the RTL of ``e463faa`` with the flow and
ECO stages unchanged (flow inputs equal to those of ``64df0d3``), on tile-10.
The hold ECO swapped 9 flops there. The steps of ``make signoff
SIGNOFF_FLAGS=--record`` on ``64df0d3`` gave SIGNOFF PASS at ``np_tile``
(27 checks) and at ``dugong_np`` (29 checks, 26 of 30 mutants),
with flat timing, the clock report, the scan shift and four-state reset
runs, the layout checks, the hand-off load and every bad case passing.
Setup is +1.8 ps at SS, hold +5.3 ps at FF, the static IR drop 1.74% (VDD) and
the power 215.1 mW. The record is *Fill stop for waiting fetch reads, and a
new layout of the top (top-29)* in *Runs*.

Release 1.2 then gives the pair queue eight places instead of six (commit
``0aee7db``), since a cache miss that waits for a fill stream's bank kept
its pairs queued longer than six places could cover at 0.75 pairs a cycle.
With a miss every two pairs and 512-word vertex bursts the rate fell to
0.789 G full tests/s, and is now 0.833 at worst (*Pair queue of eight pairs
for misses during a fill stream (top-30)*, in *Runs*). The top bench's
workload run holds the sustained sessions that measure it. The top is laid
out again as run top-30, whose Vt ECO now keeps the clock tree out of its
swaps (commit ``43a47e7``). The steps of ``make signoff
SIGNOFF_FLAGS=--record`` on ``bc2b695`` gave SIGNOFF PASS at ``np_tile``
(on ``0910c7b``) and SIGNOFF FAIL at ``dugong_np`` on one item: a port
register behind a vertex slot's clock gate is clocked 52.6 ps after the
mean, where 46.9 ps is allowed (``signoff/pending``). Flat timing passes.
The sign-off figures above are those of top-29.

Release 1.2 has no tag: no clean clone of one commit has rebuilt it. Its
top was laid out and signed off in the project's tree.

1.1
---

Release 1.1 is the commit tagged ``1.1`` on the main branch, whose README
carries the figures of the ``make signoff`` run that it rests on. Its
design, flow and constraints are those of commit ``1ad18ea``; the commits
after it change only the documents, the run records, the sign-off record
``runs/signoff.csv``, the layout pictures and ``signoff/pending``.

The design is **signed off**. The ``make signoff`` run from a clean
checkout of ``1ad18ea``, recorded in *Runs*, rebuilt both levels to GDS
with their ECOs, reaching the same databases as runs tile-9 and top-27,
and gave SIGNOFF PASS at ``np_tile`` (26 checks) and at ``dugong_np`` (28
checks), the lock check not applying outside the project's tree. Flat
timing, the clock report, the scan shift and four-state reset runs, the
register-file read, the layout check at both levels and every check's bad
case passed. On the same databases, ``signoff run signoff/NAME.toml
--release`` in the project's own tree, with ``signoff/pending`` empty,
gave SIGNOFF PASS at ``np_tile`` (28 checks) and at ``dugong_np`` (30
checks), the lock and record checks among them.

.. list-table:: Figures of release 1.1 and release 1.0
   :header-rows: 1

   * - figure
     - ``np_tile``, 1.1 (tile-9)
     - ``dugong_np``, 1.1 (top-27)
     - ``np_tile``, 1.0 (tile-7e)
     - ``dugong_np``, 1.0 (top-19)
   * - setup slack, SS
     - +1.6 ps
     - +12.0 ps
     - +1.5 ps
     - +14.4 ps
   * - hold slack, SS and FF
     - +25.6 ps, +6.9 ps
     - +15.9 ps, +2.4 ps
     - +25.2 ps, +8.0 ps
     - +17.5 ps, +3.6 ps
   * - flat timing across the hierarchy
     -
     - setup +1.6 ps, hold +15.9 ps (SS) and +2.4 ps (FF)
     -
     - setup +2.6 ps, hold +17.5 ps (SS) and +3.6 ps (FF)
   * - cell area
     - 5,675.2 um2
     - 4,995.2 um2
     - 5,923.6 um2
     - 5,024.1 um2
   * - utilization, placed and routed
     - 61.4%, 62.5%
     - 52.3%, 53.3%
     - 61.3%, 65.3% (fails)
     - 52.6%, 53.6%
   * - SLVT share
     - 2.79%
     - 6.85%
     - 9.80%
     - 7.65%
   * - static IR drop
     - 0.44%
     - VDD 1.74%, VSS 1.27%
     - 0.45%
     - VDD 1.76%, VSS 1.27%
   * - power at TT
     - 13.05 mW
     - 217.3 mW
     - 14.6 mW
     - 236.5 mW
   * - clock skew, insertion at SS
     - 48.9 ps, 293 ps
     - 141.3 ps, 587.5 ps
     - 48.0 ps, 290 ps
     - 124.4 ps, 599.1 ps
   * - outline
     - 46.656 x 198.72 um
     - 279.936 x 447.66 um, 1.599 : 1
     - the same
     - the same
   * - hand-off views in ``build/handoff``
     - 143 MB
     - 172 MB
     - 142 MB
     - 175 MB

.. list-table:: Changes from 1.0 and what they gained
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
       SLVT 9.80% -> 2.79%
   * - Top RTL: load bus data loaded whenever the bus could start; the pair
       queue's read pointer copied for each obstacle vertex
     - the worst path before the ECOs left the load bus data (top-19:
       -94.3 ps through a BUFx24 with 112 loads)
   * - Top tree: late clock gates and SRAM clock buffers fed from an earlier
       net of their own path, early gates delayed, delay-chain nets no longer
       split
     - setup before the ECOs -94.3 ps (top-19) -> -13.6 ps (top-24, whose
       databases top-27 shares up to the timing ECO); the timing ECO's swaps
       44 -> 14, but its hold buffers 365 -> 435 and the clock skew 124.4
       -> 141.3 ps
   * - Top Vt ECO: clock pins over the slew limit and early port registers
       mended, hold misses that the swaps leave buffered, two rounds, far
       clock sinks moved in groups in the first round only
     - top-27 against top-19: Vt swaps 141 -> 109, with 7 hold and 8 clock
       buffers; power 236.5 -> 217.3 mW; the clock checks pass at a
       clock-pin slew of 53.0 ps (24.6 ps) and a port skew of 25.7 ps
       (39.3 ps)

Release 1.1 holds the same parts as 1.0, needs the same tools and is
rebuilt in the same way, as given under 1.0.

What stays open in 1.1
~~~~~~~~~~~~~~~~~~~~~~

- The clock skew of the top rose from 124.4 to 141.3 ps, and its timing
  ECO's hold buffers from 365 to 435. The tree and its balance step time
  the top's long clock branches on the placement's estimate, and global
  route lays them longer (record of top-23 to top-27).
- Four mutants survive the top bench (26 of 30, 86.7%, and 16 of 20 in
  control logic, 80%), as in 1.0.
- The tiles' views read hold out of a tile optimistically by about 3% of the
  clock-to-output arc, covered by a margin in the top's ECO, as in 1.0.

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

Rebuilding a release
~~~~~~~~~~~~~~~~~~~~

Each release is rebuilt the same way. From a clean checkout of its commit
(``git checkout 1.1`` or ``git checkout 1.0``), with ``build/`` empty or a
link to an empty folder::

    make signoff

It rebuilds the tile to GDS with its ECO and views, then the top on the
tile's views with its timing ECO and Vt ECO, writes the hand-off views of
both levels and loads them, and runs the sign-off command's whole run at
each level, flat timing, the clock report, the scan shift and four-state
reset runs, the layout and register-file checks, and every check's bad
case. The flow runs on 8 threads (``NUM_CORES``), the count at which its
results repeat, except the top's flow from release 1.2 on, which runs on 12
(``DUGONG_NP_CORES``). ``make`` alone stops after the hand-off views.

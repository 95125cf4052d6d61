make signoff from a clean checkout
==================================

Commit ``53c782b`` was cloned into a folder of its own, with no ``build/``,
and ``make signoff SIGNOFF_FLAGS=--record`` was run there with the flow's
default of 8 threads. It rebuilt both levels from RTL to GDS with their ECOs
and views, wrote and loaded the hand-off views, and ran every check. It ran
beside the stages of run top-19 in another folder, on 7 of the 15 cores
until top-19's checks ended at 16:44 and on all of them after.

Same databases as the stage-by-stage runs
-----------------------------------------

The flow repeats exactly at a fixed thread count. The clean run's databases
equal those of tile-7e and top-19, which were built stage by stage with the
same make targets:

.. list-table::
   :header-rows: 1

   * - file
     - clean run against tile-7e and top-19
   * - the tile's routed database (flow log checksum after detailed route and fill)
     - equal
   * - the tile's final netlist and its fast view
     - equal (MD5)
   * - the top's timing ECO edit list and Vt ECO edit list
     - equal
   * - the top's final netlist, DEF and slow view
     - equal (MD5)

So every figure of tile-7e and top-19 is also a figure of this run.

Timeline
--------

The whole run took 5 h 30 min, from 12:51 to 18:21.

.. list-table::
   :header-rows: 1

   * - step
     - start
     - end
   * - tile: synthesis to detailed route
     - 12:51
     - 14:17
   * - tile: ECO, views and hand-off
     - 14:17
     - 14:25
   * - tile: sign-off command (4 cores)
     - 14:25
     - 14:42
   * - tile: register-file read, layout check, scan shift, four-state reset
     - 14:42
     - 14:48
   * - top: synthesis to detailed route
     - 14:26
     - 15:39
   * - top: timing ECO and its route, Vt ECO, views, hand-off
     - 15:42
     - 16:52
   * - top: sign-off command (8 cores), flat timing, clock report
     - 16:52
     - 18:21
   * - top: scan shift, four-state reset, layout check, bad cases
     - 16:52
     - 17:18

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``signoff run signoff/np_tile.toml -j 4 --record``
     - SIGNOFF PASS np_tile, 26 passed; lock not applicable
   * - ``signoff run signoff/dugong_np.toml -j 8 --record``
     - SIGNOFF PASS dugong_np, 28 passed; lock not applicable
   * - hand-off views of both levels, loaded in every mode and corner
     - PASS
   * - register-file read
     - PASS: +365.1 ps to the read data, +302.6 ps to the operand flops
   * - layout check, tile
     - FAIL: utilization 65.3% routed against 60% +- 5 (SLVT 9.80% passes)
   * - layout check, top
     - PASS: utilization 53.6% routed, SLVT 7.65%
   * - scan shift, tile and top
     - PASS, 1 and 16 chains
   * - four-state reset, tile and top
     - PASS
   * - flat timing
     - PASS: setup +2.6 ps, hold +17.5 ps (SS) and +3.6 ps (FF), both modes
   * - clock report
     - PASS, the same figures as top-19's
   * - bad cases: layout check, register-file read, flat timing, clock report, hand-off loader
     - each fails as it must
   * - bad case of scan shift
     - FAILED: the bypass case expected the shortened chain to be non-inverting
   * - bad case of four-state reset
     - FAILED: the top's case named a verdict queue gate that the queue no longer has

Every figure of both sign-off runs equals that of the stage-by-stage runs
(tile-7e, and top-19 on the same commit), the simulation times aside. The
lock check is not applicable in the clone, whose parent folder holds no
lock; in the project's own tree it passes (2 of 2).

The run ended with a failure, for three reasons. The tile's layout check
fails on its routed utilization, which stands in ``signoff/pending``. The
two bad cases failed for reasons of the cases, not of the checks: tile-7's
chain of 5,236 flops does not invert, so one flop less leaves it inverted
where the bypass case expected it not to, and the top's reset case named a
gate of the verdict queue as it was before run top-17. Commit ``7f8f751``
corrects both cases, and ``make scan-sim-bad`` and ``make xreset-bad`` then
pass on the same databases: in top-19's folder, and in the clean run's own
folder once its checkout was brought to commit ``2969c6d``. No clean run of
a commit with the corrected cases has been made from an empty folder.

Second clean run, commit ``378cfb2`` (stopped)
-----------------------------------------------

Commit ``378cfb2`` was cloned into a folder of its own, with ``build/`` a
link to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` was
started there at 06:36 with the default of 8 threads, beside the stages of
study run top-24 in another folder.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile: synthesis to views (06:36 to about 08:23)
     - the same databases as tile-9: equal flow checksums after detailed
       placement and global route, the same 4,777 Vt swaps in the ECO,
       equal final netlist and equal slow, fast and typical views and
       abstract (MD5)
   * - ``signoff run signoff/np_tile.toml -j 4 --record``
     - SIGNOFF PASS np_tile, 26 passed; lock not applicable in the clone;
       every figure as tile-9's
   * - register-file read, tile layout check, tile scan shift, tile
       four-state reset
     - PASS; layout check at 62.5% routed, SLVT 2.79%
   * - top: synthesis to the fill stage
     - detailed route equal to top-24's (flow checksum)
   * - top: ECOs, views and the top's checks
     - not run: the run was stopped at 09:31

Top-24's sign-off, started on the same databases ahead of the clean run,
had by then failed its clock checks on two items (record of top-23 to
top-25), which the clean run would have met again at the same commit. It
was stopped to free its cores for the cure, so no clean run of a commit
whose top passes exists yet.

Third clean run, commit ``1ad18ea``
-----------------------------------

Commit ``1ad18ea`` was cloned into a folder of its own, with ``build/`` a
link to an empty folder, and ``make signoff SIGNOFF_FLAGS=--record`` was
started there at 14:03 with the default of 8 threads. Beside it ran the
whole sign-off of top-27, a global-route probe on 3 threads and, from
16:16, ``signoff run --release`` on tile-9 and top-27.

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - tile: synthesis to views (14:03 to 15:45)
     - the same databases as tile-9: equal final netlist, slow, fast and
       typical views and abstract (MD5)
   * - ``signoff run signoff/np_tile.toml -j 4 --record``
     - SIGNOFF PASS np_tile, 26 passed; lock not applicable in the clone;
       every figure as tile-9's
   * - register-file read, tile layout check, tile scan shift, tile
       four-state reset
     - PASS; +268.9 ps to the read data, +201.7 ps to the operand flops;
       62.5% routed, SLVT 2.79%
   * - top: synthesis to the fill stage (15:45 to 16:55)
     - the same databases as top-24: equal final netlist and DEF (MD5)
   * - top: timing ECO, Vt ECO in two rounds, views, hand-off (16:55 to
       18:34)
     - the same edit lists as top-24's timing ECO and top-27's two Vt
       rounds, equal final netlist and DEF (MD5); hand-off loaded in every
       mode and corner (setup +15.0 ps at SS, hold +2.4 ps at FF)
   * - ``signoff run signoff/dugong_np.toml -j 8 --record`` (18:34 to 19:12)
     - SIGNOFF PASS dugong_np, 28 passed; lock not applicable in the clone
   * - top scan shift, four-state reset, layout check
     - PASS, 16 chains; PASS; 53.3% routed, SLVT 6.85%
   * - bad cases: scan shift, four-state reset, flat timing, clock report,
       own checks, hand-off loader
     - each fails as it must
   * - flat timing (19:12 to 19:47)
     - PASS: func SS setup +1.6 ps, hold +15.9 ps; func FF hold +2.4 ps;
       shift SS setup +5,415.4 ps, hold +15.9 ps; shift FF hold +2.4 ps
   * - clock report (19:47 to 20:05)
     - PASS: flat slow top registers 624.7 ps mean, skew 150.3 ps; flat
       fast 372.2 ps mean, skew 80.3 ps; the same figures as top-27's

The run ended without a failure at 20:05, 6 h 2 min after it started,
beside the other runs named above. Its ``--record`` wrote the same
``runs/signoff.csv`` as top-27's recording run. ``make picture`` in the
clean run's folder drew the routed pictures ``runs/np_tile_layout.png``
(equal to tile-9's) and ``runs/dugong_np_layout.png``.

Lines from the run's log:

.. code-block:: text

   SIGNOFF PASS np_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   regfile read: PASS: select to read data 268.9 ps, read data onwards 12.2 ps, into the lane operand flops 201.7 ps
   layout check PASS utilization: 62.5% (cells 5675.2 um2 over core 9075.1 um2), starting target 60% +- 5
   scan-sim: np_tile: PASS, 1 chains (build 221 s, shift 0 s, total 224 s)
   xreset np_tile: PASS
   hand-off check dugong_np: PASS
   SIGNOFF PASS dugong_np: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   scan-sim: dugong_np: PASS, 16 chains (build 1002 s, shift 64 s, total 1070 s)
   xreset dugong_np: PASS
   layout check PASS utilization: 53.3% (cells 4995.2 um2 over free area beside tiles and SRAMs 9369.4 um2), starting target 53% +- 5
   layout check PASS slvt: 2341 of 34176 logic cells are SLVT, 6.85% (5.8% of the cell area), limit 28%
   flat timing: PASS: func slow: setup 1.6 ps (into tiles 224.6, out of tiles 162.4), hold 15.9 ps (into tiles 165.0, out of tiles 33.9) PASS
   flat timing: PASS: func fast: hold 2.4 ps (into tiles 45.2, out of tiles 11.6) PASS
   signoff: ended at 20:05:39

Release runs
~~~~~~~~~~~~

In the project's own tree, with ``build/`` linked to the clean run's build
folder and ``signoff/pending`` empty:

.. list-table::
   :header-rows: 1

   * - command
     - verdict
   * - ``signoff run signoff/np_tile.toml -j 4 --release``
     - SIGNOFF PASS np_tile: 28 passed; not applicable: frozen, macros,
       antenna, rebuilt, levels, faults
   * - ``signoff run signoff/dugong_np.toml -j 5 --release``
     - SIGNOFF PASS dugong_np: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults

The same two commands in the top-27 study folder (commit ``e32c396``),
whose parent folder holds no lock, gave SIGNOFF PASS with 27 and 29
checks. Release 1.1 rests on this run.

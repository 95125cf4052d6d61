Runs
====

Every run that decided something, newest last. Slacks are at SS (0.63 V,
100 C) with 5% OCV and the specification's uncertainty. Placement runs have no
parasitics and no clock tree, and tile paths are untimed at the top until the
tile has timing views. Overflow and DRC are blank until a level is routed.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL and flow
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - tile-1
     - ``np_tile``
     - RTL of 14:31, flow under work
     - placement
     - -1,478
     -
     -
     -
     -
     -
   * - tile-2
     - ``np_tile``
     - same RTL, own scan-enable tree
     - placement
     - -185.5
     - -670,016
     -
     -
     -
     - 5,646.6
   * - tile-3
     - ``np_tile``
     - ``bb07244``, flow-only bound on ``scan_en``
     - placement
     - +55.9
     - 0
     -
     -
     -
     - 5,632.5
   * - tile-4
     - ``np_tile``
     - ``bb07244``, scan flops sizable (``a1e39cc``)
     - placement
     - +30.5
     - 0
     -
     -
     -
     - 5,624.1
   * - top-1
     - ``dugong_np``
     - ``3af23d8`` top, ``bb07244`` tile LEF
     - placement
     - +11.8
     - 0
     -
     -
     -
     - 4,644.5
   * - top-2
     - ``dugong_np``
     - ``76d977d``
     - placement
     - -14.2
     - -82.4
     -
     -
     -
     - 4,643.3
   * - top-3
     - ``dugong_np``
     - ``76d977d``, first clock tree
     - clock tree
     - -79.5
     - -4,767
     - -47.5
     -
     -
     -

   * - top-4
     - ``dugong_np``
     - SRAMs in the east part of each column, top chains stitched
     - placement
     - -150.2 (-0.76 with ``scan_en`` at 0)
     - -400,276 (-0.76)
     -
     -
     -
     - 4,711.1

   * - top-5
     - ``dugong_np``
     - flow-mode bound on ``scan_en`` (``dugong_np.sdc``)
     - placement
     - -3.9
     - -8.8
     -
     -
     -
     - 4,709.8

   * - tile-5
     - ``np_tile``
     - ``588fe09`` RTL, tree and route of ``687a097``
     - GDS, sign-off
     - +4.4
     - 0
     - +7.9
     - 0
     - 0
     - 6,007.6

   * - top-6
     - ``dugong_np``
     - tile views from its tree stage, RVT clock gates
     - clock tree, repair stopped
     - -441
     - -36,806
     - -4.4
     -
     -
     -

   * - top-7
     - ``dugong_np``
     - tile views from the routed tile (tile-5)
     - clock tree, repair stopped
     -
     -
     -
     -
     -
     -

   * - top-8
     - ``dugong_np``
     - LVT clock gates, hold buffers freed, 5 ps hold margin
     - global route, not converged
     - -2.8
     - -2.8
     - -10.4
     - 105,573
     -
     - 

   * - top-9
     - ``dugong_np``
     - 48-row logic strip, M7 pins clear of the straps
     - global route, tiles blocking M7
     - +0.3
     - 0
     - -15.5
     - 70,589
     -
     - 4,683.2 placed

   * - top-10
     - ``dugong_np``
     - tile typed as a core cell for the global route
     - global route, 31 of overflow left, stopped in the incremental route
     - +0.3
     - 0
     - -15.5
     - 31
     -
     - 4,683.2 placed

   * - top-11
     - ``dugong_np``
     - north and south port buffers under their pins
     - global route, five iterations
     - 0.0
     - 0
     - -11.7
     - 493
     -
     - 4,767.4 placed

   * - top-12
     - ``dugong_np``
     - M6 adjustment of the global route at 0.10
     - detailed route, stopped near 300 violations
     -
     -
     -
     - 0
     - 300
     -

   * - top-13
     - ``dugong_np``
     - pins at wire width, straps pulled back from the tile edges
     - GDS, sign-off in parts
     - -110.2
     - -8,152
     - -15.3
     - 0
     - 8
     - 5,373.4

   * - tile-6
     - ``np_tile``
     - RTL encoding kept (``-nofsm``), scan port buffers
     - GDS, sign-off PASS
     - +10.7
     - 0
     - +12.0
     - 0
     - 0
     - 6,017.0

   * - top-14
     - ``dugong_np``
     - rebuilt on tile-6, register names kept, SRAMs lifted 0.27 um
     - detailed route, stopped with ``DRT-0255`` at the SRAM pins
     - +0.8 after the tree
     -
     -
     - 20
     -
     - 4,688.4 placed

   * - top-15
     - ``dugong_np``
     - SRAMs lifted six M4 pitches (0.288 um)
     - detailed route, final report
     -
     -
     -
     - 28
     - 8 (M6 shorts over the north tiles)
     - 4,679.1 placed

   * - top-16
     - ``dugong_np``
     - port buffers under their pins, ``reg_clk`` leaves cut, straight pin
       guides; ECO with Vt swaps, hold buffers and a wider M8 and M9 mesh
     - GDS after the ECO, SIGNOFF OPEN (4 open)
     - -20.6
     - -319
     - -3.7
     - 33
     - 0
     - 5,258.1

   * - top-17a
     - ``dugong_np``
     - ``993b428``: 1.6:1 die, SRAMs grouped at the spine's east end, scan
       by clock branch, LVT clock gates; tile of 46.656 um with tile-6 views
     - global route (study)
     - +23.4 at placement
     - 0
     -
     - 22
     -
     - 4,699.7 placed

   * - tile-7
     - ``np_tile``
     - ``fa29dbe``: 46.656 um wide, LVT clock gates, touch terms removed
     - GDS, SIGNOFF FAIL (electrical)
     - +1.5
     - 0
     - +8.0
     - 0
     - 0
     - 5,923.6

   * - top-17
     - ``dugong_np``
     - ``2de52ce`` on tile-7: spine of top-17a, placement density 0.70,
       verdict queue with a registered ready
     - detailed route; timing ECO stopped in routing
     - -132.5 (sign-off, before the ECO)
     - -1,862
     - -43.8 (FF)
     - 28
     - 0
     - 4,683.7 placed

   * - top-17 at density 0.62
     - ``dugong_np``
     - ``993b428`` with the new verdict queue, placement density 0.62
     - placement, not kept (timing)
     - -174.8
     - -30,621
     -
     -
     -
     - 4,847.4 placed

   * - top-17 without routability
     - ``dugong_np``
     - same, density 0.70, placer's routing estimate off
     - global placement, stopped (diverged, then a port buffer error)
     -
     -
     -
     -
     -
     -

   * - tile-7 ECO
     - ``np_tile``
     - ``d6bf968``: slew repair on tile-7 (6 buffers on 3 nets)
     - ECO route, stopped (DRT-1231, then 300 and 230 violations)
     -
     -
     -
     -
     - 230
     -

   * - top-17 ECO
     - ``dugong_np``
     - ``d6bf968``: slew, setup and hold repair on top-17 (685 buffers)
     - ECO route, stopped after four DRT-1231 restarts
     - 0.0 (plan)
     -
     - +1.0 (plan)
     -
     - 6,537 at the last pass
     -

   * - top-17 tree study
     - ``dugong_np``
     - placed top-17, tree built again in a session of its own with and
       without ``-no_obstruction_aware``
     - clock tree, not kept (study): 504 and 72 of 513 buffers in the top rows
     -
     -
     -
     -
     -
     -

   * - top-17 IR with the bump column
     - ``dugong_np``
     - ``79718c0`` bump points on top-17's routed grid (``--only ir``)
     - IR check: VDD 1.69%, VSS 1.24%, pass
     -
     -
     -
     -
     -
     -

   * - tile-7e, first plan
     - ``np_tile``
     - Vt plan whose violator report went to the log, not the script
     - ECO with no edit, stopped
     -
     -
     -
     -
     -
     -

   * - tile-7e
     - ``np_tile``
     - ``79718c0``: tile-7 with two slew drivers swapped from RVT to LVT
     - GDS, SIGNOFF PASS (a first whole run on ``79718c0`` failed only on
       the stale pending row of its electrical check)
     - +1.5
     - 0
     - +8.0
     - 0
     - 0
     - 5,923.6

   * - top-18
     - ``dugong_np``
     - ``79718c0`` on tile-7: tree without obstruction awareness, leaf
       splits, SRAM clock buffers, repair margins
     - GDS, before the ECOs (sign-off timing)
     - -16.0
     - -76.4
     - -18.0 (SS)
     - 24
     - 2
     - 4,734.2 placed

   * - top-18 ECO, first plan
     - ``dugong_np``
     - ``79718c0`` plan: slew repair without a margin (334 hold buffers), 3
       slew pins left
     - ECO route, stopped at its start to redo the plan
     - +1.1 (plan)
     -
     - +8.0 (plan)
     -
     -
     -

   * - top-18 ECO
     - ``dugong_np``
     - ``b1bf5d9``: slew margin 30%, driver swaps, setup and hold repair (363
       buffers), full route from the kept guides
     - GDS (sign-off, run stopped after its timing checks)
     - -10.2
     - -17.0
     - -0.6 (SS)
     -
     - 0
     -

   * - top-18 Vt ECO
     - ``dugong_np``
     - ``032d23a``: 54 Vt swaps, no routing change
     - GDS, SIGNOFF PASS on ``6dab663`` (a first whole run was stopped
       to drop stale pending rows); flat hold -8.7 (SS), -5.2 (FF) FAIL
     - +13.3
     - 0
     - +0.9 (SS)
     -
     - 0
     - 5,045.8

   * - top-18 ECO 2
     - ``dugong_np``
     - ``dbaa697``: the timing ECO again from top-18, with 12 ps more hold
       margin at the result capture (428 buffers)
     - GDS
     -
     -
     -
     -
     - 0
     -

   * - top-18 Vt ECO 2
     - ``dugong_np``
     - ``482dacf``: 47 Vt swaps on top-18 ECO 2
     - GDS, whole sign-off, SIGNOFF PASS; flat timing passes
     - +15.6
     - 0
     - +3.2 (FF)
     -
     - 0
     - 5,050.6

   * - top-18 views study
     - both
     - top-18's final netlists and sign-off's FF extraction: one hold path
       timed with the tile's fast view and flat, and the tile alone in the
       min and max analyses with both extractions (OpenSTA sessions)
     - study, not kept: the views' arcs are the max analysis's delays
       (234.1 ps against 228.2 min and 235.7 max)
     -
     -
     - +8.3 (view), +2.1 (flat), FF
     -
     -
     -

   * - top-19, first detailed route
     - ``dugong_np``
     - ``53c782b``; a second global route, started by a stray ``make`` in the
       same folder, rewrote the route guides after it began
     - detailed route, stopped two minutes in and started again
     -
     -
     -
     - 38
     -
     -

   * - top-19
     - ``dugong_np``
     - ``53c782b`` on tile-7e: verdict queue's staging register cleared in
       reset
     - GDS, before the ECOs (timing ECO's session)
     - -94.3
     - -5,098.6
     - -17.3
     - 38
     - 0
     - 4,713.1 placed

   * - top-19 ECO
     - ``dugong_np``
     - ``53c782b``: 404 buffers, 44 swaps, full route from the kept guides
     - GDS
     - -54.2 (Vt ECO's session)
     -
     - +3.6
     -
     - 0
     -

   * - top-19 Vt ECO
     - ``dugong_np``
     - ``53c782b``: 141 Vt swaps, no routing change
     - GDS, whole sign-off, SIGNOFF PASS; flat timing, four-state reset and
       scan shift pass; the scan and reset bad cases failed on their cases,
       which ``7f8f751`` corrected
     - +14.4
     - 0
     - +3.6 (FF)
     -
     - 0
     - 5,024.1

   * - make signoff
     - both
     - ``53c782b`` from a clean checkout: both levels rebuilt, every check
       run
     - GDS, the same databases as tile-7e and top-19; SIGNOFF PASS at both
       levels; failed on the tile's layout check and two bad cases
     - +14.4 (top)
     - 0
     - +3.6 (top, FF)
     - 38 (top)
     - 0
     - 5,024.1 (top)

   * - hold-compare on top-19
     - both
     - ``8e90ab9``'s ``hold_compare.tcl`` on tile-7e and top-19's sign-off
       netlists and extractions, SS and FF
     - measurement: internal hold at most 1.3 ps worse flat than alone
     -
     -
     -
     -
     -
     -

   * - tile tree trials
     - ``np_tile``
     - tree and hold repair alone on tile-7e's and tile-8's placements:
       dummy loads, cluster sizes, hold margins, ``-recover_power``
     - tree; set the clusters, the margins, and left out
       ``-recover_power`` (0.1% of area in 12 min)
     -
     -
     -
     -
     -
     - 5,661 to 5,910 at the tree


   * - tile-8
     - ``np_tile``
     - ``8e90ab9`` and ``9828a51``: chain by clock branch, leaf clusters of 30
       within 30 um without dummy loads, hold margins 10 ps inside and 15 ps
       at the input registers, Vt power round in the ECO
     - GDS, whole sign-off, SIGNOFF FAIL on clock-pin slew (64.5 ps at TT,
       7 pins over 60 ps); utilization 62.5% routed
     - +3.3
     - 0
     - +6.4
     - 0
     - 0
     - 5,667.7

   * - tile-8 ECO, first plan
     - ``np_tile``
     - ``8e90ab9`` plan without setup repair
     - ECO plan, stopped on its own check (-6.3 ps at SS before the power
       round)
     - -6.3
     -
     - +6.5
     -
     -
     -


   * - tile-9
     - ``np_tile``
     - 71f1615: tile-8's placement, leaf clusters of 24 within 24 um
     - GDS, whole sign-off, SIGNOFF PASS; layout check (62.5% routed),
       register-file read, scan shift and four-state reset pass
     - +1.6
     - 0
     - +6.9
     - 0
     - 0
     - 5,675.2

   * - top-20
     - ``dugong_np``
     - ``34a29b6`` RTL with the first gate balance, on tile-7e's views
       (study)
     - timing ECO's plan, then stopped while the ECO routed
     - -21.0 (plan, before the ECO)
     - -56.9
     - -21.1 (plan)
     - 27 (M6)
     - 0
     -

   * - top-20 tree trials
     - ``dugong_np``
     - the balance step on top-20's placement: gates fed directly, SRAM
       buffers added, lateness timed again after each move
     - global route; the SRAM reads into the robot cache went from -70 ps
       to -37 ps and then off the list of misses
     - -23.7 (last)
     - -467 (last)
     -
     -
     -
     -


   * - top-21
     - ``dugong_np``
     - ``b778a78`` on tile-8's views
     - detailed route, stopped: tile 8 clocked 140 ps late, 3,609 tree hold
       buffers
     - -182.2 (tree)
     - 
     -
     -
     -
     -

   * - top-22
     - ``dugong_np``
     - ``02a2bbd`` on top-21's placement and tile-8's views (study)
     - GDS after the timing ECO (470 buffers, 27 swaps, routed clean) and
       the Vt ECO (81 swaps); not signed off; hold -10.0 ps at FF in the Vt
       plan's session
     - -46.8 (plan, before the ECO)
     - -475.4
     - -17.8 (plan)
     - 27 (M4 6, M6 21)
     - 0
     -

   * - top-23
     - ``dugong_np``
     - ``efba8c7`` on tile-9's views (study, from synthesis)
     - global route
     - -37.6
     - -763
     - -19.0 (estimate)
     - 65
     -
     -

   * - top-23 again
     - ``dugong_np``
     - ``2dddefa`` on tile-9's views (baseline, from synthesis)
     - stopped in detailed routing once top-24's tree showed the cause
     -
     -
     -
     -
     -
     -

   * - top-24 trials
     - ``dugong_np``
     - top-23's placement: early gates delayed (kept), and the clock nets
       held to M4 and above in global route (no effect: the same database)
     - global route
     - -20.4
     - -526
     - -24.8 (estimate)
     - 61
     -
     -

   * - top-24
     - ``dugong_np``
     - ``0ba6c2f`` to the fill stage and ``378cfb2`` for the ECOs, on
       tile-9's views (study, from synthesis)
     - GDS after the timing ECO (39 slew and 435 hold buffers, 14 swaps) and
       the Vt ECO (96 swaps, 1 hold buffer)
     - -13.6 (routed, before the ECOs)
     - -45.1
     - -25.3 (routed, before the ECOs)
     - 61
     - 0
     -

   * - top-24 sign-off
     - ``dugong_np``
     - top-24, ``signoff run`` on ``378cfb2``
     - SIGNOFF FAIL, 27 passed: clock-pin slew 68.8 ps at TT, port skew
       65.3 ps, and the record's power; flat timing passes (+1.6 ps setup)
     - +11.4
     -
     - +3.9
     -
     - 0
     - 4,993.7

   * - clean run of ``378cfb2``
     - both
     - ``make signoff`` from a clean checkout
     - tile equal to tile-9, SIGNOFF PASS and its checks pass; top routed
       equal to top-24; stopped before the top's ECOs
     -
     -
     -
     -
     -
     -

   * - top-25
     - ``dugong_np``
     - top-24 to its timing ECO, Vt ECO of ``351aa76`` (clock steps)
     - GDS; sign-off stopped after its timing checks: clocks pass, hold
       -22.7 ps at FF on two flops behind a new clock buffer
     - +3.6 (flow's session)
     -
     - -22.7
     -
     -
     - 4,995.0

   * - top-26
     - ``dugong_np``
     - top-25 with the second round of ``2ef8c15``'s Vt ECO
     - GDS; sign-off: clocks pass, hold -7.5 ps at FF (-1.0 ps at TT) on
       one flop moved to a new clock buffer by the second round; layout
       check (53.3% routed, SLVT 6.89%), scan shift and four-state reset
       pass; flat timing fails on the same hold path
     - +14.8
     -
     - -7.5
     -
     - 0
     - 4,995.4

   * - CI on ``351aa76``
     - both
     - ``.ci/run`` from a clean clone, empty HOME
     - passed in 9 min 30 s, beside top-25's route
     -
     -
     -
     -
     -
     -

   * - top-27
     - ``dugong_np``
     - top-24 to its timing ECO, Vt ECO of ``e32c396`` (two rounds)
     - GDS; sign-off's timing groups only: slack, clocks and the rest of
       the eight pass (SIGNOFF PARTIAL); the other checks not run
     - +12.0
     -
     - +2.4
     -
     - 0
     -

   * - top-27 sign-off
     - ``dugong_np``
     - top-27, ``signoff run ... -j 6 --record`` on ``e32c396``, with
       tile-9's sign-off netlist and extraction for the flat runs
     - SIGNOFF PASS, 28 checks; flat timing (both modes, SS and FF),
       clock report, layout check (53.3% routed, SLVT 6.85%), scan shift
       and four-state reset pass
     - +12.0
     -
     - +2.4
     -
     - 0
     - 4,995.2

   * - clean run of ``0ba6c2f``
     - both
     - ``make signoff`` from a clean checkout
     - stopped in the tile's synthesis after 6 minutes, to start again on
       ``378cfb2`` with the Vt ECO's hold buffers
     -
     -
     -
     -
     -
     -

   * - ECO plan trials
     - ``dugong_np``
     - plan sessions alone, no routing: the Vt plan on top-22's and
       top-24's timing ECOs and on top-25; the timing plan of ``2dddefa``
       against ``378cfb2`` on top-22
     - the same swaps, nets and connections before and after the shared
       record script, 23 -> 10 moved cells; the Vt plan's hold buffers
       (top-22: -10.0 -> +3.5 ps in the plan); the clock steps and the
       grouping of far sinks (record of top-23 to top-27)
     -
     -
     -
     -
     -
     -

   * - clock-layer probe
     - ``dugong_np``
     - top-24's ``4_cts.odb``, global route alone, with and without
       ``set_routing_layers -clock M5-M7``
     - global route: the long branch 106.7 -> 82.2 ps, setup -20.4 ->
       -53.7 ps, overflow 61 -> 114; not taken (record of top-23 to
       top-27)
     - -53.7
     - -3,028
     - -5.2
     - 114
     -
     -

   * - ``--release`` on tile-9 and top-27
     - both
     - ``signoff run ... --release`` in the top-27 study folder (commit
       ``e32c396``, ``signoff/pending`` emptied there), ahead of the clean
       run's
     - SIGNOFF PASS np_tile, 27 checks; SIGNOFF PASS dugong_np, 29 checks
       (lock not applicable there)
     - +12.0
     -
     - +2.4
     -
     - 0
     - 4,995.2

   * - clean run of ``1ad18ea``
     - both
     - ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout
     - both levels equal to tile-9 and top-27; SIGNOFF PASS np_tile (26)
       and dugong_np (28), flat timing, clock report, every own check and
       bad case pass (record ``make_signoff.rst``)
     - +12.0
     -
     - +2.4
     -
     - 0
     - 4,995.2

   * - release 1.1
     - both
     - ``signoff run signoff/NAME.toml --release`` in the project's tree on
       the clean run of ``1ad18ea``, ``signoff/pending`` empty
     - SIGNOFF PASS np_tile, 28 checks; SIGNOFF PASS dugong_np, 30 checks
     - +12.0
     -
     - +2.4
     -
     - 0
     - 4,995.2

   * - CI on ``3fe73a6``
     - both
     - ``.ci/run`` from a clean clone, empty HOME
     - passed in 9 min 14 s on an otherwise idle machine
     -
     -
     -
     -
     -
     -
   * - eco1-1
     - ``dugong_np``
     - release 1.1's final top, counter ECO of ``004eb32``, two rounds
     - GDS; whole sign-off: slack, electrical and mutants fail, the rest
       pass
     - -132.5
     - -15,400
     - -6.9
     -
     - 0
     - 5,046.6
   * - eco1-2
     - ``dugong_np``
     - release 1.1's final top, counter ECO with saturation apart from the
       sum
     - GDS after three rounds; sign-off's layout groups: setup (one
       endpoint) and slew (two pins) open, the rest pass
     - -12.8
     - -12.8
     - +4.1
     -
     - 0
     -
   * - CI on ``928083e``
     - both
     - ``.ci/run`` from a clean clone, empty HOME
     - failed after 31 min 49 s: the patched copy's mutants, 25 of 30, not
       yet listed in ``signoff/pending``; every other part passed
     -
     -
     -
     -
     -
     -
   * - CI on ``aede1c9``
     - both
     - ``.ci/run`` from a clean clone, empty HOME
     - passed in 23 min 34 s beside an ECO round on 8 threads; the patched
       copy's function checks give SIGNOFF PARTIAL with mutants open (25 of
       30), as ``signoff/pending`` lists
     -
     -
     -
     -
     -
     -

   * - top synthesis, second form
     - ``dugong_np``
     - ``dad3cb7`` and its follow-up, synthesis alone
     - 32,363 cells with every lane stage compared with every cache entry
       (48 comparators); 31,994 once the first stage alone is compared
     -
     -
     -
     -
     -
     -
   * - bench, intermediate form
     - ``dugong_np``
     - ``signoff run ... --only design,bench`` on the form between
       ``37c3db8`` and ``83a8463`` (a miss without wait, no index-sent flag)
     - FAIL: workload 0.850 with the burst, but the ``rewrite`` run's cached
       pair missed the cache (54 cycles idle against 50), since a triangle
       write landing after allocation invalidated the entry it had already
       seen; the index-sent flag of ``83a8463`` mends it. The directed run's
       bench fault also showed here
     -
     -
     -
     -
     -
     -
   * - fetch forms, bench
     - ``dugong_np``
     - ``signoff run ... --only design,bench`` on ``dad3cb7``,
       ``83a8463`` and ``9fde53f`` with the patched bench's fill-stream and
       fill-burst tests
     - workload with a 512-word burst in its window: 0.659, then 0.853 and
       0.853 full tests/ns; a pair in a stream: cached at its idle latency,
       uncached 3, then 1 and 1 cycles over; the directed run's one error a
       bench fault, mended in ``7bb1f8c``
     -
     -
     -
     -
     -
     -
   * - top-28 placement, third form
     - ``dugong_np``
     - ``83a8463``, top flow to placement on tile-10's views
     - placement; stopped at the tree to change the fetch
     - -33.8
     - -3,287
     -
     -
     -
     - 4,819.4
   * - tile-10
     - ``np_tile``
     - release 1.1's tile rebuilt by ``make`` on this machine, 8 threads
     - SIGNOFF PASS, 27 checks, the same figures as tile-9 (cell area
       5,675.2 um2)
     - +1.6
     -
     - +6.9
     -
     - 0
     - 5,675.2
   * - mutants of release 1.2
     - ``dugong_np``
     - ``signoff run ... --only coverage,mutants`` on ``9fde53f`` with the
       bench of ``7bb1f8c``
     - coverage 99.86% of lines and 99.81% of branches; mutants 24 of 30
       (85% needed), 15 of 20 in control logic; listed in
       ``signoff/pending``
     -
     -
     -
     -
     -
     -

   * - CI on ``ae7e3ff``
     - both
     - ``.ci/run`` from a clean clone, empty HOME, at nice 19 beside top-28
     - passed in 27 min 3 s; the top's function checks give SIGNOFF
       PARTIAL with mutants open (24 of 30), as ``signoff/pending`` lists
     -
     -
     -
     -
     -
     -

   * - top-28
     - ``dugong_np``
     - ``9fde53f`` (release 1.2's RTL), tile-10's views, top flow and ECO
       stages on 12 threads
     - GDS after the timing ECO and two Vt rounds; setup after the flow's
       route, the timing ECO, the first and the second Vt round (hold in
       the same order)
     - -34.1, -3.6, +7.4, +9.9
     - -795.0
     - -26.5, +6.0, -11.8, -0.1
     - 39
     - 0
     - 5,102.4
   * - top-28 sign-off
     - ``dugong_np``
     - top-28 and tile-10 in ``make signoff SIGNOFF_FLAGS=--record``, bench
       patch of ``d92979c``
     - SIGNOFF FAIL, 27 checks passed: hold at FF -0.145 ps on two
       endpoints, mutants open (24 of 30); scan shift (16 chains),
       four-state reset, layout check (54.5% routed, SLVT 11.87%), hand-off
       load and every bad case pass
     - +9.9
     -
     - -0.1
     -
     - 0
     - 5,102.4
   * - mutants on the branch run's bench
     - ``dugong_np``
     - ``signoff run ... --only mutants`` on ``9fde53f`` with the bench of
       ``3224383``
     - 25 of 30 caught (85% needed), 15 of 20 in control logic; the
       permute survivor of tile 3 caught
     -
     -
     -
     -
     -
     -

   * - CI on ``87d1e33``
     - both
     - ``.ci/run`` from a clean clone, empty HOME, beside top-28's flat timing
     - passed in 20 min 49 s; the top's mutants open (25 of 30), as
       ``signoff/pending`` lists
     -
     -
     -
     -
     -
     -
   * - top-28 flat timing
     - both
     - ``make flat-timing`` in ``make signoff``, tile-10 and top-28 flat
     - FAIL: setup +1.6 ps (func, SS), hold +15.7 ps at SS, -0.1 ps at FF
       in both modes (the two skid-buffer endpoints; +12.4 ps out of the
       tiles, +35.5 ps into them)
     - +1.6
     -
     - -0.1
     -
     -
     -

   * - top-28 clock report
     - both
     - ``make clock-report`` in ``make signoff``
     - PASS: flat slow, top registers 612.8 ps mean (skew 100.9 ps), tiles
       575.2 ps (skew 130.4 ps), SRAMs -15.0 ps; flat fast 363.9 and
       357.3 ps
     -
     -
     -
     -
     -
     -

   * - CI on ``ff451a6``
     - both
     - ``.ci/run`` from a clean clone, empty HOME
     - passed in 21 min 33 s; the top's mutants open (25 of 30), as
       ``signoff/pending`` lists
     -
     -
     -
     -
     -
     -
   * - top-28 hold ECO, first plan
     - ``dugong_np``
     - hold ECO plan before ``a1bb39d``: every flop on a path within 5 ps
       of a hold miss tried, capture flops too, without a stop once a path
       had its margin
     - superseded: 55 swaps, of which the capture swaps were not needed;
       its closing report read -1,412.1 ps of setup, which a debug session
       traced to OpenSTA's worst slack after ``replace_cell`` (no path
       below 0); the stage was rewritten and run again
     - +14.9
     -
     - +0.45
     -
     -
     -
   * - sign-off timing, stale configuration
     - ``dugong_np``
     - ``--only timing`` on the hold ECO, with ``signoff/dugong_np.toml``
       still naming the second Vt round's folder
     - stopped: it judged the old database (hold -0.145 ps at FF, as
       before); the configuration was corrected and the run repeated
     -
     -
     - -0.1
     -
     -
     -
   * - sign-off timing after the hold ECO
     - ``dugong_np``
     - ``--only timing`` on the hold ECO's results, 12 jobs, 5 min
     - FAIL only on the pending row for hold, under which nothing failed
       any more: hold +0.434 ps at FF, setup +9.925 ps at SS; the row was
       removed
     - +9.9
     -
     - +0.4
     -
     -
     -
   * - top-28 hold ECO
     - ``dugong_np``
     - ``a1bb39d``, ``make dugong_np-eco-hold`` on top-28's second Vt round
     - GDS; 36 flops swapped from LVT to RVT on the routed database, no
       net routed again; sign-off's timing group: hold at FF -0.145 ps to
       +0.434 ps
     - +9.9
     -
     - +0.4
     -
     - 0
     - 5,102.4
   * - ``make signoff`` on ``a1bb39d``
     - both
     - tile-10 and top-28 with its hold ECO, ``SIGNOFF_FLAGS=--record``,
       bench of ``3224383``, 2 h 8 min
     - tile SIGNOFF PASS (27 checks); top SIGNOFF OPEN, 28 checks passed,
       mutants open (25 of 30); flat timing PASS (hold +0.4 ps at FF), clock
       report, scan shift, four-state reset, layout check, hand-off load
       and every bad case pass
     - +9.9
     -
     - +0.4
     -
     - 0
     - 5,102.4
   * - survivor proofs
     - ``dugong_np``
     - ``formal/survivors`` on the five survivors of the top's mutant run,
       each at the smallest scope that holds it
     - the tracker's mutant is observable (its proof fails on every entry);
       load-bus, fetch (both SRAM enables) and coplanar pass, the coplanar
       one partly by a simulation of 3,300 pairs; every bad input fails;
       ``make survivors`` 1 min 13 s, ``make survivors-bad`` 26 s
     -
     -
     -
     -
     -
     -
   * - bench, hit-verdict timing check
     - ``dugong_np``
     - bench of ``fd079d5`` by ``--only design,bench`` on the RTL, and in
       Verilator on the tracker's mutant in each entry
     - all 12 runs pass on the RTL (2,940 hit verdicts checked exactly);
       10 of 12 fail on the mutant in each entry, which passed every run of
       the bench before
     -
     -
     -
     -
     -
     -
   * - top-28 sign-off, hit-verdict timing check
     - ``dugong_np``
     - ``signoff run signoff/dugong_np.toml --record`` with the bench of
       ``fd079d5``, 53 min
     - SIGNOFF PASS, 29 checks; mutants 26 of 30, 15 of 20 in control logic
     - +9.9
     -
     - +0.4
     -
     - 0
     - 5,102.4
   * - release 1.2, ``--release``
     - both
     - ``signoff run signoff/NAME.toml --release`` on ``901747b``,
       ``signoff/pending`` empty
     - SIGNOFF PASS at ``np_tile`` (28 checks) and ``dugong_np`` (30
       checks), record and lock among them
     - +9.9
     -
     - +0.4
     -
     - 0
     - 5,102.4
   * - CI on ``20b0326``
     - both
     - ``.ci/run`` from a clean clone, empty HOME, beside the top's
       ``--release`` run
     - passed in 23 min 40 s, the survivor proofs among its checks
     -
     -
     -
     -
     -
     -
   * - bench, burst read-back
     - ``dugong_np``
     - bench of ``f5bb4c3`` by ``--only design,bench`` on the RTL, and the
       ``workload`` run in Verilator on a copy that flips one coordinate bit
       of entry 701
     - all 12 runs pass on the RTL (2,048 read-back verdicts correct,
       0.853 full tests/ns unchanged); the bad copy passes the earlier bench
       and fails this one
     -
     -
     -
     -
     -
     -
   * - top ``--release``, burst read-back
     - ``dugong_np``
     - ``signoff run signoff/dugong_np.toml --release`` on ``e2642d7``
       (bench reads the fill burst back)
     - SIGNOFF PASS, 30 checks; mutants 26 of 30, 15 of 20; 2,048 read-back
       verdicts correct
     - +9.9
     -
     - +0.4
     -
     - 0
     - 5,102.4
   * - CI on ``1d0d172``
     - both
     - ``.ci/run`` from a clean clone, empty HOME, beside the top's
       ``--release`` run
     - passed in 30 min 18 s
     -
     -
     -
     -
     -
     -
   * - CI on ``000ee17``
     - both
     - ``.ci/run`` from a clean clone, empty HOME, otherwise idle machine
     - passed in 28 min 21 s, ``signoff/pending`` empty
     -
     -
     -
     -
     -
     -
   * - bench, fill stop
     - ``dugong_np``
     - bench of ``6171ed0`` in Verilator on the RTL of ``e463faa`` and of
       ``5ced246``
     - all 12 runs pass on ``e463faa``: one-bank streams 4 cycles over
       idle, bank-order burst 0.804 full tests/ns; ``5ced246`` fails every
       stream (354 cycles against 54 idle) and gives 0.458
     -
     -
     -
     -
     -
     -
   * - function checks, fill stop
     - ``dugong_np``
     - ``signoff run ... --only lock,design,bench,coverage,mutants`` on
       ``5374651``, 24 min 51 s
     - PASS; mutants 26 of 30, 15 of 20 in control logic, the four
       survivors of release 1.2's earlier RTL
     -
     -
     -
     -
     -
     -
   * - bench, index-order streams and ``fill_ready`` monitors
     - ``dugong_np``
     - bench of ``9eb46fe`` in Verilator on ``e463faa``'s RTL and on four
       one-line faults
     - all 12 runs pass: uncached pair 1 cycle over idle with vertex words,
       triangle words or both in turn, cached pair at idle; ``fill_ready``
       low 4 cycles in a row at most; each fault fails a new check
     -
     -
     -
     -
     -
     -
   * - top-29
     - ``dugong_np``
     - RTL of ``e463faa`` (flow inputs as ``64df0d3``), tile-10's views,
       ``make dugong_np-views`` on 12 threads, 3 h 52 min
     - GDS after the timing ECO, two Vt rounds and the hold ECO; setup
       after the flow's route, the timing ECO, the first and the second Vt
       round, and the hold ECO's plan (hold in the same order)
     - -31.7, -26.7, +1.4, +1.8, +1.8
     -
     - -12.1, +3.2, -4.9, +3.9, +5.3
     - 49
     - 0
     - 5,121.8
   * - CI on ``64df0d3``
     - both
     - ``.ci/run`` from a clean clone, empty HOME, at nice 19 beside the
       top's second Vt round and the tile's sign-off
     - passed in 55 min 4 s, ``signoff/pending`` empty
     -
     -
     -
     -
     -
     -
   * - top-29 sign-off
     - both
     - the steps of ``make signoff SIGNOFF_FLAGS=--record`` on ``64df0d3``,
       tile-10 and top-29
     - tile SIGNOFF PASS (27 checks); top SIGNOFF PASS (29 checks), mutants
       26 of 30 and 15 of 20; scan shift (16 chains), four-state reset,
       layout check (54.7% routed, SLVT 11.30%), hand-off load and every
       bad case pass
     - +1.8
     -
     - +5.3
     -
     - 0
     - 5,121.8
   * - top-29 flat timing
     - both
     - ``make flat-timing`` on the sign-off's netlists and extractions of
       tile-10 and top-29, beside the top's sign-off
     - PASS: setup +1.6 ps (func, SS), hold +10.9 ps at SS and +5.3 ps at
       FF in both modes (+13.7 ps out of the tiles, +62.1 ps into them)
     - +1.6
     -
     - +5.3
     -
     -
     -
   * - top-29 clock report
     - both
     - ``make clock-report`` on the sign-off's netlists and extractions of
       tile-10 and top-29
     - PASS: flat slow, top registers 625.1 ps mean (skew 118.4 ps), tiles
       572.1 ps (skew 103.3 ps), SRAMs -14.0 ps; flat fast 371.8 and
       348.0 ps
     -
     -
     -
     -
     -
     -
   * - CI on ``34bbbe5``
     - both
     - ``.ci/run`` from a clean clone, empty HOME, otherwise idle machine
     - passed in 39 min 10 s, ``signoff/pending`` empty
     -
     -
     -
     -
     -
     -
   * - bench of release 1.2 on the fill stop
     - ``dugong_np``
     - ``signoff run ... --only design,bench`` on the RTL of ``e463faa``
       with the bench of ``5ced246``
     - FAIL: ``rewrite`` and ``workload`` failed their checks that
       ``fill_ready`` never falls (3,000 words in 3,001 cycles; burst 516
       words in 573 cycles), which the new interface rule replaces; the
       other 10 runs pass; 0.851 full tests/ns
     -
     -
     -
     -
     -
     -
   * - four-state reset, synthesized top
     - ``dugong_np``
     - ``make xreset-dugong_np`` on top-29's synthesized netlist, before
       its layout, to see ``fill_ready`` known after reset
     - PASS, 309 core and 56 ``reg_clk`` cycles checked
     -
     -
     -
     -
     -
     -
   * - survivor proofs, fill stop
     - ``dugong_np``
     - ``make survivors`` and ``make survivors-bad`` on ``097bd1b``, the
       fetch miter comparing ``fetch_waiting`` too
     - PASS, 1 min 7 s; every bad input fails, 22 s
     -
     -
     -
     -
     -
     -
   * - review of the fill stop
     - ``dugong_np``
     - top bench and a variant of its workload with the burst in blocks of
       1 to 128 words a bank, on ``e463faa`` and its parent, and a
       cycle-accurate simulation of the lane, cache and banks kept out of
       the project
     - five faults, rows G1 to G5 of *Design review*; blocks of 32 words
       gave 0.798 full tests/ns, under 0.8 (G1, open)
     -
     -
     -
     -
     -
     -
   * - sustained sessions, before the queue change
     - ``dugong_np``
     - bench of ``9856d35`` (sustain run) on the RTL of ``7f27516``
     - FAIL as it must: 0.789 G full tests/s bank by bank, 0.794 in blocks
       of 32 words to one bank
     -
     -
     -
     -
     -
     -
   * - top-30a
     - ``dugong_np``
     - first form of the mend (``bdd315a``, not landed): reads sent per
       cache entry, eight entries, eight-pair queue; ``make
       dugong_np-views`` on 12 threads
     - placement, stopped in the clock tree: 41,422 cells synthesized,
       top-logic utilization 69.1%
     - -155.2
     - -60,216
     -
     -
     -
     - 6,197.6
   * - queue variants
     - ``dugong_np``
     - RTL of ``7f27516`` with four index words read ahead, or an
       eight-pair queue, or both, kept out of the project; bench of
       ``9856d35`` at -O0
     - eight pairs alone: 0.833 bank by bank; four words read ahead alone:
       0.789, as before
     -
     -
     -
     -
     -
     -
   * - review of the first form
     - ``dugong_np``
     - ``bdd315a`` read, worked by hand, a directed bench of the lane,
       cache and banks, bench variants and a quick synthesis, kept out of
       the project
     - no coherence or liveness fault; a 24-way read select about 100 ps
       late, a read-wait bound true only for the oldest read of a bank,
       and 9,518 cache cells against 3,415 (design review row H1)
     -
     -
     -
     -
     -
     -
   * - review of the eight-pair queue
     - ``dugong_np``
     - ``0aee7db`` read and worked by hand, bench runs with 4-bit and
       3-bit reference counts
     - no fault in the RTL; 3-bit counts also work (row H3); the queue's
       read selects drive eight places (row H4)
     -
     -
     -
     -
     -
     -
   * - sustained sessions, vertices in one bank
     - ``dugong_np``
     - RTL of ``0aee7db``, bench of ``9856d35`` with the sustain scenario
       regenerated with all three vertices of each triangle in one bank,
       or two in one bank, kept out of the project
     - FAIL: 0.711 G full tests/s with no burst, 0.649 to 0.676 with
       bursts; 0.802 at worst with two in one bank (row H2, open)
     -
     -
     -
     -
     -
     -
   * - function checks, eight-pair queue
     - ``dugong_np``
     - ``make function-dugong_np`` on ``0910c7b``, 3 jobs, beside top-30
     - PASS: lock, design, bench (figure 0.8326), coverage, mutants 26 of
       30 and 15 of 20 with top-29's four survivors; ``make survivors``
       PASS
     -
     -
     -
     -
     -
     -
   * - tile-10 sign-off on ``0910c7b``
     - ``np_tile``
     - tile steps of ``make signoff SIGNOFF_FLAGS=--record``, beside top-30
     - SIGNOFF PASS, 27 checks; regfile read, layout check, scan shift and
       four-state reset pass
     -
     -
     -
     -
     -
     -
   * - CI on ``1758d8a``
     - both
     - ``.ci/run`` from a clean clone, empty HOME, at nice 19 beside top-30
     - passed in 45 min 21 s, ``signoff/pending`` empty
     -
     -
     -
     -
     -
     -
   * - CI on ``4dd3a0b``
     - both
     - ``.ci/run`` from a clean clone, empty HOME, idle machine
     - passed in 38 min 45 s, the port-skew row in ``signoff/pending``
     -
     -
     -
     -
     -
     -
   * - top-30 to its first Vt round
     - ``dugong_np``
     - RTL of ``0aee7db``, ``make dugong_np-views`` on 12 threads, tile-10's
       views
     - first Vt round routed; setup after the flow's route, the timing ECO
       and the first Vt round (hold in the same order); the round's swaps
       sped the clock above the pair queue's gates, whose enables the
       repair does not check
     - -47.3, -4.9, -39.7
     - -939.3
     - -38.0, +3.6, -2.9
     - 58
     - 0
     - 4,975.4 placed
   * - top-30
     - ``dugong_np``
     - RTL of ``0aee7db``, the Vt ECO of ``43a47e7`` run again from the
       timing ECO's database, tile-10's views
     - GDS after the timing ECO, two Vt rounds and the hold ECO; setup
       after the first and second Vt round and at sign-off (hold in the
       same order, sign-off's at FF)
     - -2.6, +10.2, +10.1
     -
     - -2.4, +3.0, +4.3
     - 58
     - 0
     - 5,286.7
   * - top-30 sign-off
     - ``dugong_np``
     - top steps of ``make signoff SIGNOFF_FLAGS=--record`` on
       ``bc2b695``, flat timing beside them
     - SIGNOFF FAIL, 28 passed, clocks failed on port skew (52.6 ps, 46.9
       allowed, one register); flat timing PASS, hold 0.0 ps at FF out of
       the tiles; clock report PASS; scan shift, four-state reset, layout
       check and bad cases pass
     - +10.1
     -
     - +4.3
     -
     - 0
     - 5,286.7

The records of these runs are in ``np_tile_placement.rst``,
``np_tile_route.rst``, ``dugong_np_placement.rst``, ``dugong_np_spine.rst``,
``dugong_np_route.rst``, ``dugong_np_clock.rst``, ``dugong_np_top19.rst``, ``make_signoff.rst``, ``np_tile_tile8.rst``,
``dugong_np_top22.rst``, ``dugong_np_top24.rst``, ``dugong_np_eco1.rst``, ``dugong_np_release12.rst``, ``dugong_np_top29.rst`` and ``dugong_np_top30.rst`` beside this file. Runs tile-5 and tile-6 are the tile's whole
sign-off runs. Its slacks are sign-off's, at SS for setup and at FF for hold,
and its DRC count is of the rules that sign-off judges.

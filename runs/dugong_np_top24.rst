dugong_np on tile-9's views: early gates, the last hold misses and the clock checks (top-23 to top-26)
======================================================================================================

Top-22 ended both ECOs at +15.0 ps of setup but -10.0 ps of hold at FF, on
the verdict queue's entry flops (record of top-20 to top-22). This record
finds the two causes of that miss, mends them, and builds the top on tile-9's
views with the mended flow.

Causes
------

The miss after top-22's timing ECO, read on its extraction at FF:

.. code-block:: text

   Startpoint: u_verdict_queue.stage_q[25]$_SDFF_PP0_
   Endpoint: u_verdict_queue.g_entry[0].verdict_q[25]$_DFF_P_
     1    8.3  299.7 ^ u_verdict_queue.u_stage_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     1   11.3  368.5 ^ u_verdict_queue.g_entry[0].u_gate.u_icg/GCLK (ICGx1_ASAP7_75t_L)
     2   32.4  364.3 ^ u_verdict_queue.stage_q[25]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     1    8.0  372.4 v _37909_/Y (NOR2x1_ASAP7_75t_R)
     2   15.3  387.6 v wire10389/Y (BUFx2_ASAP7_75t_SL)
               -14.0   slack (VIOLATED)

- The staging gate's clock input came 69 ps before the entry gates' at FF.
  The staging gate hangs on a chain of nine delay buffers, the entry gates
  on a chain of ten behind ``clkbuf_leaf_5_clk``, whose input wire crosses
  the top from ``clkbuf_1_1_0_clk``. The tree and its balance step time that
  wire on the placement's estimate, and global route lays it longer: on
  top-24 its stage took 50.5 ps at SS at the tree and 124.5 ps at global
  route (97.1 ps at FF), so the entry gates went from 20 ps after the
  staging gate to 83 ps after it at SS and 72 ps at FF. The balance step
  moved only late gates up, and the staging gate was early at the tree
  (31.6 ps before the free flops' mean); it now also delays early gates, by
  a chain of BUFx2 cells beside the gate's clock input, up to six, cut by
  the same slack rule as a late gate (commit ``0ba6c2f``). That takes out
  the skew seen at the tree, not the part that global route adds.
- The timing ECO's slew repair put ``wire10389`` on the path, and once
  routed the path was 16 ps faster than before the ECO, so the miss opened
  after the ECO's hold repair, which had read +8.0 ps. The Vt ECO mended
  only by Vt swaps and stopped at -10.0 ps. It now buffers any hold miss
  that the swaps leave, and its ECO step routes the buffers (commit
  ``378cfb2``). On top-22's timing ECO, the plan made the same 81 swaps and
  then 7 hold buffers, and read +3.5 ps.

The two plans now share ``flow/dugong_np/eco_record.tcl``. A cell swapped
to a master of the same width stays in place when the changed cells are
legalized: the two-site padding had moved 60 of the 81 swapped cells in the
Vt plan's trial, and in the timing plan on top-22 23 cells moved, now 10,
with the same swaps, nets and connections.

Runs
----

Run top-23 is the top of commit ``efba8c7`` on tile-9's views, from
synthesis to global route (record of top-20 to top-22). It was started again
from synthesis on commit ``2dddefa`` as a baseline and stopped in detailed
routing once top-24 had shown the cause above.

Run top-24 is the top of commit ``0ba6c2f`` (flow to the fill stage) and
``378cfb2`` (the ECOs) on tile-9's views, from synthesis, on 8 threads, in a
folder of its own. Its placement is top-23's (equal checksums after detailed
placement).

.. list-table::
   :header-rows: 1

   * - figure
     - top-19 (tile-7e views)
     - top-22 (tile-8 views)
     - top-23 (tile-9 views)
     - top-24 (tile-9 views)
   * - gate balance at the tree
     - none
     - late gates moved
     - late gates moved
     - late gates moved, early gates delayed
   * - tree hold buffers
     - 1,467
     - 1,412
     - 1,428
     - 1,415
   * - global route: WNS, TNS at SS
     - -51.4, -1,793 ps
     - -23.9, -540 ps
     - -37.6, -763 ps
     - -20.4, -526 ps
   * - global route overflow
     - 38
     - 27
     - 65
     - 61
   * - tile clock pins at global route, SS
     -
     - 284 to 361 ps
     - 281 to 337 ps
     - 275 to 384 ps
   * - routed, before the ECOs: setup WNS, TNS; hold WNS
     - -94.3 ps, -5.1 ns; -17.3 ps
     - -46.8 ps, -475.4 ps; -17.8 ps
     - not routed
     - -13.6 ps, -45.1 ps; -25.3 ps
   * - timing ECO
     - 39 slew buffers, 365 hold buffers, 44 swaps
     - 31 slew buffers, 439 hold buffers, 27 swaps
     -
     - 39 slew buffers, 435 hold buffers, 14 swaps
   * - after the timing ECO, routed: setup, hold
     - 
     - +0.2 ps, -14.0 ps
     -
     - -2.2 ps, -7.7 ps
   * - Vt ECO
     - 141 swaps
     - 81 swaps (hold left at -10.0 ps)
     -
     - 96 swaps and 1 hold buffer; +15.1 ps, +5.2 ps in its plan

The staging gate, delayed by 41.1 ps at the tree (two BUFx2 for a step of
31.6 ps), came within 1.3 ps of entry gate 0; entry gate 1 stayed early,
kept by the slack rule. The SRAM reads into the robot cache, the worst
paths at global route on top-23 (-37.6 ps), came to -14.5 ps, and the
transform lane's pose rows stayed the worst group (36 endpoints, -20.4 ps).
Before the ECOs top-24 was within the -20 ps aimed at, and the timing ECO
made no setup buffer and 14 swaps. Its hold buffers (435) are more than
top-19's (365): the 32 hold misses of the routed top lay in the verdict
queue (13, -25.3 ps), the SRAM address and enable inputs (13, -20.5 ps) and
a few dispatcher and robot cache flops, and the rest of the buffers serve
the plan's 8 ps margin and the result capture's extra 12 ps. The one miss
left after the timing ECO was again a verdict queue entry (-7.7 ps), which
a Vt swap took to -3.7 ps and one hold buffer to +5.2 ps in the plan.

Sign-off of top-24
------------------

The routed top after both ECOs was judged by ``signoff run
signoff/dugong_np.toml -j 6`` on commit ``378cfb2`` with tile-9's views,
and flat timing by ``make flat-timing`` on both levels' sign-off netlists
and extractions:

- SIGNOFF FAIL, 27 checks passed; failed: clocks and record. Clocks failed
  on the clock-pin slew at TT, 68.8 ps on
  ``u_dispatcher.g_bus[2].u_bus.data_q[136]`` (60 allowed, 5 of 5,120
  pins over), and on the port skew at SS, 65.3 ps on
  ``u_pair_port.g_skid[1].word_q[105]`` (46.9 allowed, 1 of 341 port
  registers). Record failed on power, 217.3 mW against the 236.5 mW that
  top-19 recorded, a change that a recording run takes in.
- Setup +11.4 ps (SS), +109.8 (TT), +159.8 (FF); hold +19.5, +12.5,
  +3.9 ps. Shift setup +5,396.5 ps at SS.
- Flat timing across the hierarchy: PASS, setup +1.6 ps (func, SS), hold
  +19.5 ps (SS) and +3.9 ps (FF); shift setup +5,417.7 ps.
- Clock skew 141.3 ps (top-19: 124.4), insertion 586.6 ps at SS (599.1).
- Power 217.3 mW at TT (236.5), IR drop 1.74% (1.76%).
- Cell area 4,993.7 um2 (5,024.1): sequential 1,873.0, clock gates 7.9,
  clock tree 158.1 (953 cells), hold buffers 134.9 (1,851), repair
  buffers 213.1, port and scan-enable buffers 49.2, logic 2,557.5; 30,831
  cells synthesized.
- Bench 0.857 full tests/ns, kill latency 4 cycles; mutants 86.7%, control
  80%.

Both clock misses come from the tree, not from the ECOs. The leaf net of
``clkbuf_leaf_112_clk_regs`` reached three load bus flops 46 um from its
buffer. The tree's hook splits every leaf net wider than 20 um, but takes a
net as a leaf only if its buffer drives sinks alone, and this one also
drives ``clkload123``, a dummy load that the tree builder adds; the rule
that keeps delay-chain nets whole (record of top-20 to top-22) kept this
one whole too. The early port register is the first flop of a scan chain
(``scan_in`` reaches its ``SI``), in skid buffer 1, whose gate came 55 ps
before the free flops' mean at the tree and was kept there by the slack
rule, since its flops launch paths that read -60.1 ps at the tree.

Top-25: the clock checks mended in the Vt ECO
---------------------------------------------

Commit ``351aa76`` adds two clock steps to the Vt ECO's plan, ahead of its
swaps. A clock net with a pin over 62 ps of slew at SS in the plan's
session (about 60 ps at TT: the worst pin read 79.1 ps there and 68.8 ps at
sign-off's TT) has the sinks that lie over 20 um from its buffer moved to a
copy of the buffer at their centre, fed from the buffer's own input. A
register on a port path over 35 ps before the clock's mean arrival, counted
as the SDC's port budgets count it, gets BUFx2 cells at its clock pin, one
at a time and at most four, until it is within 20 ps. Run top-25 is top-24
up to its timing ECO, with the Vt ECO of ``351aa76`` (folder of its own):

.. code-block:: text

   eco vt plan: clknet_leaf_112_clk_regs, 81.4 ps of clock slew, 3 far sinks moved to clkbuf_eco_1
   eco vt plan: clknet_leaf_125_clk_regs, 65.9 ps of clock slew, 1 far sinks moved to clkbuf_eco_2
   eco vt plan: clknet_leaf_118_clk_regs, 62.1 ps of clock slew, 1 far sinks moved to clkbuf_eco_3
   eco vt plan: clknet_4_6__leaf_u_pair_queue.g_place\[2\].place_clk, 73.0 ps of clock slew, 5 far sinks moved to clkbuf_eco_4
   eco vt plan: port register u_pair_port.g_skid[1].word_q[105]$_DFF_P_ 64.1 ps before the mean, 3 buffers, now 10.6 ps
   eco vt plan: 99 cells swapped, 0 moved, 14 cells added (7 of them clock buffers), 46 pins connected

Sign-off of top-25 (``signoff run signoff/dugong_np.toml -j 8 --record``
on ``351aa76``, stopped after its timing checks to free the cores) passed
the clock checks, 16 of 16, and failed on hold:

.. code-block:: text

   fail hold/func/FF: -0.022739 ns (at least 0), u_pair_queue.g_place[2].pair_q[95]$_DFF_P_/QN
        to u_pair_queue.g_place[2].pair_q[90]$_DFF_P_/SI; 2 of 11974 endpoints miss

The plan had read +4.4 ps of hold after its own swaps and 7 hold buffers.
It times a net that it creates with no wire, and ``pair_q[95]`` was one of
the far sinks moved to ``clkbuf_eco_4``, whose long input wire the plan did
not count. Commit ``2ef8c15`` therefore runs the Vt ECO in two rounds, the
second planned on the first round's extraction. Its plan on top-25 moved
the last two far sinks of ``clknet_eco_4`` (69.9 ps) to one more buffer,
made 25 Vt swaps and 3 hold buffers, and read +15.0 ps of setup and
+3.7 ps of hold. The first round's script changed only in naming a new
clock buffer by the first free number and in stopping on a net that it
cannot find, neither of which its round meets, so
top-25's first round was kept and only the second round was run, as run
top-26.

Top-26: the second round
------------------------

Run top-26 is top-25 with the second round of commit ``2ef8c15``'s Vt ECO
(``make dugong_np-eco-vt`` in top-25's folder, with the first round's
results kept). Its plan moved the two far sinks of ``clknet_eco_4`` to
``clkbuf_eco_8`` and made 25 Vt swaps and 3 hold buffers; the ECO step
routed 8 nets again, clean. Its sign-off (``signoff run
signoff/dugong_np.toml -j 8`` on ``2ef8c15``) passed the clock checks, 16 of
16, and failed on hold again at one pair of flops:

.. code-block:: text

   fail hold/func/FF: -0.007535 ns (at least 0), u_pair_queue.g_place[2].pair_q[95]$_DFF_P_/QN
        to u_pair_queue.g_place[2].pair_q[90]$_DFF_P_/SI; 2 of 11974 endpoints miss
   fail hold/func/TT: -0.000991 ns (at least 0), the same path; 1 of 11974 endpoints miss

The rest of top-26's sign-off, against top-19 (release 1.0):

.. list-table::
   :header-rows: 1

   * - figure
     - top-26
     - top-19
   * - verdict
     - SIGNOFF FAIL, 27 passed; failed: slack (the hold above) and record
       (power moved from top-19's recorded 236.47 mW)
     - SIGNOFF PASS, 29 checks
   * - setup, SS / TT / FF
     - +14.8 / +112.0 / +161.3 ps
     - +14.4 / +109.9 / +156.9 ps
   * - hold, SS / TT / FF
     - +7.6 / -1.0 / -7.5 ps
     - +17.5 / +11.3 / +3.6 ps
   * - flat timing across the hierarchy
     - setup +1.6 ps, hold +7.6 ps (SS) and -7.5 ps (FF): FAIL
     - setup +2.6 ps, hold +17.5 ps and +3.6 ps: PASS
   * - clock-pin slew at TT, skew, port skew, insertion at SS
     - 52.6, 141.8, 26.5, 587.8 ps
     - 24.6, 124.4, 39.3, 599.1 ps
   * - power at TT, workload run
     - 217.3 mW
     - 236.5 mW
   * - static IR drop
     - VDD 1.74%, VSS 1.27%
     - VDD 1.76%, VSS 1.27%
   * - cells: synthesized, routed; cell area
     - 30,831, 34,179; 4,995.4 um2
     - 30,746, 34,390; 5,024.1 um2
   * - cell area by class (um2, cells)
     - sequential 1,873.0; clock gates 7.9; clock tree 159.2 (961); hold
       buffers 135.6 (1,860); repair 213.1; port and scan-enable 49.2;
       logic 2,557.5
     - sequential 1,868.7; clock gates 7.9; clock tree 170.5; hold buffers
       133.6; repair 240.5; port and scan-enable 49.7; logic 2,553.2
   * - layout check: utilization routed, SLVT
     - 53.3%, 6.89%: PASS
     - 53.6%, 7.65%: PASS
   * - scan shift, four-state reset
     - PASS (16 chains), PASS
     - PASS, PASS
   * - DRC, LVS, routing, grid, equivalence, gate-level runs, mutants
     - pass; mutants 86.7%, control 80%
     - pass; mutants 86.7%, control 80%

The clock report across the hierarchy (``make clock-report`` on the same
netlists) passed:

.. code-block:: text

   flat slow: top registers 625.0 ps mean, skew 150.9; tiles 573.2 ps mean (270.3 to 274.9 inside),
              skew 152.3; tile offset -95.7 to +4.1; SRAMs -14.5
   flat fast: top registers 372.3 ps mean, skew 80.5; tiles 355.5 ps mean (158.3 to 160.9 inside),
              skew 121.1; tile offset -54.1 to +28.2; SRAMs -1.2

``pair_q[90]`` was one of the two sinks moved in the second round; its scan
input is wired straight to ``pair_q[95]``'s output, so its later clock
needs a hold buffer, and the round's plan, timing the new clock net with no
wire, saw none. The plan can time what it changes in the data paths, not in
the clock, so a round that moves clock sinks needs a round after it that
moves none. Commit ``e32c396`` groups the far sinks so that each lies within
20 um of its new buffer in the first round (on top-24's timing ECO: the
pair queue net's five far sinks in groups of four and one, 8 clock
buffers), which leaves the second round only data-path repairs. It has been
planned on top-24's timing ECO, not routed.

Top-27: the Vt ECO of ``e32c396``
---------------------------------

Run top-27 is top-24 up to its timing ECO with the Vt ECO of ``e32c396``
(``make dugong_np-eco-vt`` in a folder of its own). Its first round moved
the same four nets' far sinks, the pair queue net's in groups of four and
one (8 clock buffers), and made 99 Vt swaps and 7 hold buffers; the ECO step
routed clean. Read in the flow's session, the routed first round held at FF
(worst +2.4 ps) and missed setup by 5.1 ps at SS on
``u_robot_cache.word_write_q``, with no clock pin over 60.8 ps of slew at
SS. The second round therefore moved no clock and added no cell: 10 Vt
swaps, which keep every routed wire.

The sign-off command's timing groups (``signoff run signoff/dugong_np.toml
-j 8 --only parasitics,electrical,slack,corners,clocks,constrained,sdc,exceptions``
on ``e32c396``) all passed: SIGNOFF PARTIAL, 8 groups passed, the others not
run.

.. list-table::
   :header-rows: 1

   * - figure
     - top-27
     - top-26
     - top-19
   * - setup, SS / TT / FF
     - +12.0 / +109.5 / +160.7 ps
     - +14.8 / +112.0 / +161.3 ps
     - +14.4 / +109.9 / +156.9 ps
   * - hold, SS / TT / FF
     - +15.9 / +7.8 / +2.4 ps
     - +7.6 / -1.0 / -7.5 ps
     - +17.5 / +11.3 / +3.6 ps
   * - clock-pin slew at TT, skew, port skew, insertion at SS
     - 53.0, 141.3, 25.7, 587.5 ps
     - 52.6, 141.8, 26.5, 587.8 ps
     - 24.6, 124.4, 39.3, 599.1 ps

Flat timing across the hierarchy (``make flat-timing`` on the same
netlists) passed in the functional mode: setup +1.6 ps and hold +15.9 ps at
SS, hold +2.4 ps at FF.

Top-27 judged whole
~~~~~~~~~~~~~~~~~~~

The whole sign-off run, ``signoff run signoff/dugong_np.toml -j 6
--record`` on ``e32c396`` in the top-27 folder, gave **SIGNOFF PASS
dugong_np: 28 passed** (not applicable: lock, outside the project's tree;
frozen, antenna, rebuilt, faults; record, since the run wrote the record).
DRC took 51 minutes of it. Its timing figures equal those of the timing
groups above. Beside it, on the same netlists and extractions and tile-9's
sign-off netlist and extraction, the rest of ``make flat-timing`` (shift
mode at FF) and ``make clock-report`` ran, and in the same folder ``make
layout-check-dugong_np scan-sim-dugong_np xreset-dugong_np``.

.. list-table::
   :header-rows: 1

   * - check
     - top-27
   * - flat timing, four sessions
     - PASS: func SS setup +1.6 ps, hold +15.9 ps; func FF hold +2.4 ps;
       shift SS setup +5,415.4 ps, hold +15.9 ps; shift FF hold +2.4 ps
   * - clock report
     - PASS: flat slow top registers 624.7 ps mean, skew 150.3 ps; tiles
       573.0 ps mean, offset -95.2 to +3.7 ps; flat fast top registers
       372.2 ps mean, skew 80.3 ps
   * - layout check
     - PASS: utilization 53.3% (4,995.2 um2 over 9,369.4 um2), SLVT 2,341
       of 34,176 logic cells (6.85%)
   * - scan shift
     - PASS, 16 chains (12 of 5,236 flops in the tiles, 3 of 1,678 on clk
       and one of 86 on reg_clk at the top), every link as the
       scan definition gives
   * - four-state reset
     - PASS
   * - DRC, LVS, routing, grid, equivalence, gate-level runs (24 items)
     - pass
   * - power at TT, workload run; IR drop
     - 217.3 mW; VDD 1.74%, VSS 1.27%
   * - mutants
     - 26 of 30 (86.7%), control 16 of 20 (80%)

The floorplan check on the placement that top-27 shares with top-24 reads
52.3% placed (4,691.2 um2 over 8,965.4 um2 of rows, target 53% +- 3).
``make cell-classes`` on top-27's final database:

.. list-table::
   :header-rows: 1

   * - class
     - cells
     - area (um2)
   * - sequential
     - 5,120
     - 1,873.0
   * - clock gates
     - 30
     - 7.9
   * - clock tree
     - 961
     - 159.2
   * - hold buffers (1,415 tree, 435 timing ECO, 7 Vt ECO)
     - 1,857
     - 135.4
   * - repair buffers
     - 2,123
     - 213.1
   * - port and scan-enable buffers
     - 535
     - 49.2
   * - logic
     - 23,550
     - 2,557.5
   * - total
     - 34,176
     - 4,995.2

Top-27 is the first top on tile-9's views to pass its whole sign-off and
every own check. It is a study run, built stage by stage in folders of its
own, so a clean ``make signoff`` of a commit with ``e32c396``'s flow is
what is to sign it off.

Probe: the long clock branch at global route
--------------------------------------------

The tree and its balance step time clock wires as M5 (``set_wire_rc -clock
-layer M5``), and global route laid the branch from ``clkbuf_1_1_0_clk`` to
``clkbuf_leaf_5_clk`` much slower on top-24. Two global-route sessions on
top-24's ``4_cts.odb`` (3 threads, no repair, no detailed route) measured
the flow's own route, which reproduced the flow's ``5_1_grt`` exactly
(overflow 61, WNS -20.4 ps), against the same route with
``set_routing_layers -clock M5-M7``. The stage is measured here from the
late arrival at ``clkbuf_1_1_0_clk/A`` to that at ``clkbuf_leaf_5_clk/A``,
which gives 53.7 ps at the tree where the record above, measured to the
leaf net's loads, gives 50.5 ps.

.. list-table::
   :header-rows: 1

   * - figure, SS
     - tree, M5 estimate
     - global route, flow
     - global route, clock on M5 to M7
   * - stage to ``clkbuf_leaf_5_clk/A`` (cell + wire)
     - 53.7 (42.9 + 10.8) ps
     - 106.7 (39.8 + 66.8) ps
     - 82.2 (40.0 + 42.2) ps
   * - slew at ``clkbuf_leaf_5_clk/A``
     - 64 ps
     - 208 ps
     - 140 ps
   * - ``clknet_1_1_0_clk``
     - 40.9 fF
     - 286 um (M4 55, M5 150, M6 67, M7 14), 47.0 fF
     - 272 um (M5 103, M6 116, M7 53), 43.0 fF
   * - top flops' clock arrival, min / mean / max
     - 606.2 / 673.9 / 739.3 ps
     - 595.1 / 664.2 / 738.2 ps
     - 585.2 / 658.2 / 738.9 ps
   * - setup WNS / TNS
     - +7.9 / 0 ps
     - -20.4 / -526.1 ps
     - -53.7 / -3,028.0 ps
   * - hold WNS / TNS at FF
     - +2.6 / 0 ps
     - -24.9 / -385.3 ps
     - -5.2 / -6.9 ps
   * - overflow
     -
     - 61 (M4 26, M6 35)
     - 114 (M6 114)

The layers are not the cause. The platform already holds the tree's inner
nets to M4 to M7, and M4 and M5 have about the RC that the tree assumes.
The cause is the route's shape: the SRAM row (y = 199 to 241 um) blocks M1
to M4, and the route from the driver at (156, 226) goes north into the
channel at y = 248 um, east to x = 202 um and back south through the 6 um
gap between banks 1 and 2 to the leaf buffer at (196, 206), about 116 um
against 60 um straight, on a trunk that also carries the net's east loads.
The wire's Elmore delay grows from 11 to 80 ps and the 208 ps slew adds
18 ps inside the leaf buffer. Over all 677 clock nets the stage grows by
1.8 ps on average, and only 4 nets grow by more than 10 ps, so the miss is
one branch, not the tree.

Holding the clock to M5 to M7 recovers half of the branch's growth and
most of the hold miss, but moves the detour onto M6, the one horizontal
layer over the SRAMs, pushes the SRAM read nets off it (10 to 21 fF more
on each; ``u_robot_cache.word_q`` loses 37.5 ps), doubles the overflow and
widens the flops' spread. It is not taken. The cure lies in the leaf
buffer's place or its driver: a leaf buffer south of the SRAM row fed from
a driver on its own side, or the branch split before the row. The tree's
estimate cannot see the detour with any wire value (57.0 ps with the
platform's clock wire against 106.7 ps routed). Not run: detailed route,
repair, TT.

Counter-control ECO of the top (eco1-1, eco1-2)
===============================================

Release 1.2 adds a counter freeze, writable saturating counters and a new
``ID`` to the register file, and is made as an all-layer functional ECO of
release 1.1's final top database (``make dugong_np-eco1``). Both runs start
from the release 1.1 build of the clean ``make signoff`` run of commit
``1ad18ea``, whose final top database has the MD5
``d565a3c1a0ddcfbb10e24a668cbc9b77``, equal to that of run top-27. Every
step ran at 8 threads.

How the ECO works
-----------------

The patches in ``eco/`` are applied to a copy of the sources in
``build/eco1``, and the copy is synthesized with the top's own synthesis
script. The register names of both syntheses are compared, and the ECO
stops on any difference but the FREEZE flop. Names that differ only in
Yosys's flop type suffix keep 1.1's instance. The register-file flops whose
fan-in cone differs, found by hashing each gate by its function and inputs
back to registers, ports and macro pins, get the new cone, copied into the
database with new names. Every cell that nothing reads any more is then
removed, the new cells are placed near their loads with every cell of 1.1
locked, and rounds of repair and routing follow: two in eco1-1, three in
the stage since eco1-2. Each round destroys
every signal wire and routes the whole top again, since a detailed route
kept on 1.1's guides still had about 27,000 violations late in its second
pass.

.. list-table:: Register comparison and edit, both runs
   :header-rows: 1

   * - item
     - eco1-1
     - eco1-2
   * - registers, 1.1 and patched
     - 5,120 and 5,121: 5,119 by name, ``event_q`` by name without its
       type suffix (``$_SDFF_PN0_`` to ``$_SDFF_PP0_``), the new
       ``u_registers.freeze_q``
     - the same
   * - registers whose cone is copied
     - 339 of the register file's 342 (``count_q`` 256, ``core_rdata`` 32,
       ``scratch_q`` 32, ``event_q`` 17, ``clear_q``, ``freeze_q``)
     - the same
   * - gates copied, gates of 1.1 reused
     - 1,489, 83
     - 1,769, 69
   * - cells of 1.1 removed
     - 1,284 (165 buffers)
     - 1,307 (170 buffers)
   * - new cells' move in legalization
     - 6.55 um on average, 15.7 um at most; no cell of 1.1 moved
     - 5.39 um, 14.2 um; no cell of 1.1 moved
   * - FREEZE flop
     - ``SDFHx1_ASAP7_75t_L`` on ``clknet_leaf_137_clk_regs``, in chain 13
       between ``u_lane.g_pose[2].row_q[63]`` and
       ``u_robot_cache.g_entry[2].g_slot[1].vertex_q[14]``
     - on ``clknet_leaf_17_clk_regs``, the same place in chain 13

Run eco1-1
----------

Eco1-1 ran on commit ``004eb32``, whose RTL patch adds the events with one
33-bit sum and saturates on its carry out. After two rounds it misses setup
at SS by 132.5 ps on 232 endpoints, all of them counter bits:

.. code-block:: text

   Startpoint: u_registers.count_q[5][2]$_SDFF_PP0_
   Endpoint: u_registers.count_q[5][24]$_SDFF_PP0_
     0.7  622.8 ^ u_registers.count_q[5][2]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
    82.0  704.8 v u_registers.count_q[5][2]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
    79.2  784.0 v _53890_/Y (OR5x1_ASAP7_75t_SL)
    66.8  850.8 v _53900_/Y (OR4x1_ASAP7_75t_SL)
    64.5  915.2 v eco1_cell_952/Y (OR5x2_ASAP7_75t_SL)
     ... eight more OR gates ...
   112.9 1472.0 v eco1_cell_962/Y (OA21x2_ASAP7_75t_SL)
    93.7 1565.6 v eco1_cell_1021/Y (AO221x2_ASAP7_75t_SL)
     1.4 1467.4 ^ u_registers.count_q[5][24]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
          -132.5   slack (VIOLATED)

Synthesis builds the carry out as a chain of about a dozen OR gates, and
with the saturation every bit of every counter waits for it, where in 1.1
only the top bits did. At ideal wires the chain arrives at 633 ps, so ABC
saw no reason to shorten it. In the layout its gates take 60 to 110 ps
each, the capturing flop's clock comes 93 ps before the launching one's, and
two gates of 1.1 that the copy reused stay at their 1.1 size. The first
round's plan, on 1.1's extraction, read -20.6 ps and the route gave
-137.7 ps. The second round sized the new cells up (247 cells) and read
-36.0 ps in its plan, and the route gave -132.5 ps.

The whole sign-off run on eco1-1 (``signoff run
signoff/dugong_np_eco1.toml -j 6``, 79 min) gave SIGNOFF FAIL, 27 checks
passed, with the figures ``cells_added`` 1,625, ``cells_removed`` 1,284,
``cells_resized`` 112 (Vt swaps), ``cells_moved`` 0, ``nets_rerouted``
24,946, cell area 5,046.6 um2 (4,995.2 in 1.1) and coverage of 99.86% of
lines and 99.81% of branches:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - frozen
     - pass: ports, placement, pins, pin order, outline and clock tree as in
       1.1, with the 1,284 removed cells and the FREEZE flop as exceptions
   * - equiv, rtl, gatesim, structure, crossings, design, bench, coverage
     - pass; the held register-port fields reach ``count_q`` as the
       qualified crossing of 1.1
   * - placement, grid, macros, routing, drc, lvs, parasitics, corners,
       sdc, constrained, exceptions, clocks, power, ir, levels, goals
     - pass: 0 DRC violations, IR drop 1.74%, power 217.4 mW at TT, clock
       skew 156.8 ps, port skew 30.5 ps, clock-pin slew 51.7 ps;
       ``cells_moved`` 0
   * - slack
     - fail: setup -132.5 ps at SS (232 endpoints), hold -6.9 ps at FF on 2
       endpoints of the transform lane's SRAM write data, whose wires moved
       in the reroute
   * - electrical
     - fail: 49 pins of new cells over the slew limit, worst 381.9 ps
       against 320 ps
   * - mutants
     - fail: 25 of 30 over all modules (83.3%, 85% needed), 16 of 20 in
       control logic (80%); the draw moved with the sources' folder, and the
       survivors lie in the tile and the top's unchanged logic, none in the
       register file
   * - record
     - error: ``runs/signoff.csv`` has no row for ``dugong_np_eco1`` yet

Run eco1-2
----------

Eco1-2 finds saturation apart from the sum. At most 12 events come in a
cycle, so a counter can overflow only while its upper 28 bits are all ones;
the upper bits then hold and the low four saturate. The wide AND leaves the
carry chain, and at ideal wires the worst counter input arrives at 525 ps
instead of 633 ps. The patch is equal in function, and the patched bench
passes every run on it (``signoff run --only design,bench``).

After its first round, eco1-2 misses setup at SS by 293.9 ps, but on
another path. The counter load select, which drives 32 multiplexers of one
counter, was repaired into a chain of 11 buffers in a row:

.. code-block:: text

   Startpoint: u_reg_bridge.held_addr[0]$_DFFE_PP_ (reg_clk)
   Endpoint: u_registers.count_q[7][17]$_SDFF_PP0_
   241.9  241.9 ^ u_reg_bridge.held_addr[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
   121.1  363.1 ^ eco1_cell_3/Y (OR3x1_ASAP7_75t_R)
    66.6  679.4 ^ eco1_cell_383/Y (AOI21x1_ASAP7_75t_R)
    37.8  717.2 ^ load_slew10454/Y (BUFx2_ASAP7_75t_SL)
     ... nine more buffers ...
    36.3 1139.5 ^ load_slew10400/Y (BUFx3_ASAP7_75t_L)
    59.6 1199.1 ^ eco1_cell_1531/Y (OA21x2_ASAP7_75t_R)
          -293.9   slack (VIOLATED)

Within ``clk`` the worst path, -87.3 ps, is the same select from
``clear_q``. The counter chains no longer lead. The second round sized the
select's drivers and buffers on the first round's routed extraction and
read +3.9 ps of setup and +3.1 ps of hold in its plan. Routed, it misses
setup at SS by 12.3 ps on 31 endpoints, hold at SS by 5.0 ps on one and
hold at FF by 3.3 ps on six. The worst ECO path is now the counter's own
carry into its top bits, as in release 1.1, where the same path had
+33.5 ps:

.. code-block:: text

   Startpoint: u_registers.count_q[5][23]$_SDFF_PP0_
   Endpoint: u_registers.count_q[5][30]$_SDFF_PP0_
     2.2  617.2 ^ u_registers.count_q[5][23]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
   110.6  727.8 ^ u_registers.count_q[5][23]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_SL)
    36.4  764.2 ^ eco1_cell_1155/Y (OR4x1_ASAP7_75t_SL)
     ... ten more OR and NOR gates ...
    50.5 1394.1 v eco1_cell_1274/Y (XNOR2x2_ASAP7_75t_SL)
    57.4 1451.5 v eco1_cell_1276/Y (AO21x1_ASAP7_75t_SL)
    39.2 1490.7 v eco1_cell_1277/Y (AND2x2_ASAP7_75t_SL)
     0.6 1477.9 ^ u_registers.count_q[5][30]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
           -11.0   slack (VIOLATED)

A sign-off run of the groups that judge the layout (``--only
slack,electrical,frozen,clocks,placement,structure,crossings,routing`` with
``-D final=`` the second round's results) agrees: frozen, placement,
structure, crossings, routing and clocks pass, with eco1-2's 1,307 removed
cells as exceptions. Setup misses by 12.3 ps at SS, the worst path now an
index SRAM's read into the robot-triangle cache, which the ECO did not
change but whose wires the reroute moved; hold misses by 5.0 ps at SS on a
scan path and by 3.3 ps at FF on six SRAM write-data pins; six pins are
over the slew limit, the worst 347.9 ps on a repair buffer of 1.1.

The misses left are of the size that 1.1's Vt ECO mends with Vt swaps and
hold buffers in a round on the routed extraction, so the stage now has a
third round of the same kind, whose results are the ECO's final ones. On
eco1-2 the second round's results were moved to that round's own folder
(``build/dugong_np/eco1_round2``, as the stage names it) and the third round
was started from them (commit ``aa4232f``).

The third round swapped 14 cells and added 7 hold buffers, read +1.7 ps
of setup and +3.0 ps of hold in its plan, and routed with 0 violations.
The same layout groups of the sign-off command then gave SIGNOFF PARTIAL:
frozen, placement, structure, crossings, routing and clocks pass, hold
passes in both modes at SS, TT and FF (+4.1 ps at FF), and two items stay
open. Setup misses by 12.8 ps at SS on one endpoint,
``u_registers.count_q[4][17]`` to ``u_registers.count_q[4][28]``, the
counter's own carry. Two pins are over the slew limit, the D pins of
``u_dispatcher.g_bus[2].u_bus.data_q[18]`` (332.7 ps) and ``data_q[27]``
(321.3 ps, against 320 ps), on wires of 1.1 that the reroute laid anew.

.. list-table:: Slack after each round (SS setup, FF hold; ps)
   :header-rows: 1

   * - round
     - eco1-1 setup
     - eco1-1 hold
     - eco1-2 setup
     - eco1-2 hold
   * - plan of round 1
     - -20.6
     - +0.5
     - +15.0
     - +2.4
   * - routed, round 1
     - -137.7 (311 endpoints)
     - -1.2 (1)
     - -293.9 (281)
     - -5.2 (5)
   * - plan of round 2
     - -36.0
     - +3.6
     - +3.9
     - +3.1
   * - routed, round 2
     - -132.5 (232)
     - -6.9 (2)
     - -12.3 (31)
     - -3.3 (6); -5.0 (1) at SS
   * - plan of round 3
     -
     -
     - +1.7
     - +3.0
   * - routed, round 3
     -
     -
     - -12.8 (1)
     - +4.1

.. list-table:: Cells against 1.1 after each routed round
   :header-rows: 1

   * - round
     - added
     - removed
     - resized
     - Vt swaps
     - new cell area
     - signal nets rerouted
   * - eco1-1, round 1
     - 1,617
     - 1,284
     - 0
     - 26
     - 180.6 um2
     - 33,302
   * - eco1-1, round 2
     - 1,625
     - 1,284
     - 0
     - 112
     - 184.3 um2
     - 34,919
   * - eco1-2, round 1
     - 1,890
     - 1,307
     - 0
     - 1
     - 201.1 um2
     - 33,279
   * - eco1-2, round 2
     - 1,898
     - 1,307
     - 0
     - 113
     - 201.8 um2
     - 35,169
   * - eco1-2, round 3
     - 1,905
     - 1,307
     - 0
     - 122
     - 202.3 um2
     - 35,177

.. figure:: dugong_np_eco1_cells.png

   Eco1-2 after its third round, cropped to the ECO's cells (red) in the
   spine, written by ``flow/dugong_np/eco1_picture.py``.

Bench of the patched copy
-------------------------

The patched bench passes every one of its twelve runs on eco1-2's RTL
(``signoff run ... --only design,bench``), with line and branch coverage of
99.86% and 99.81%. Its saturation tests reach bursts of 1 to 12 events in one
cycle on ``CANCEL_COUNT``, but only 1 to 9 on ``FULL_COUNT`` and 1 to 6 on
``REJECT_COUNT``, since no traffic was found that returns more full or
rejected results in one cycle. The in-design assertion checks the three result
counters in every cycle of every run. A no-op ``CONTROL`` write is tested at
idle only.

The patched copy's mutants gave 25 of 30 (85% needed). Its draw differs from
release 1.1's, because its sources lie in ``build/eco1``. One new survivor is
a constant bit of the tile's permute rule (``np_permute.sv``, line 139) in
tile 3 alone, which makes an out-of-range select whose effect depends on the
random start values. At the sign-off command's fixed seed it shows in no run,
and at seeds 2 to 5 and 9 the directed run fails. The other four are release
1.1's known survivors.

End of the ECO
--------------

The ECO was not finished. A later change of the fetch (a pair waits only for
the fill words transferred before it) touches the pair port, the cache and
the lane, and every round of this ECO already routed the whole top again, so
release 1.2 was laid out instead as a new run of the top from RTL that holds
both changes (*Release 1.2 layout of the top*). The ECO's scripts, patches
and configuration stay in the tree, out of the build and CI, and run at
commit ``1d6d9d8``.

Open when the ECO stopped
-------------------------

- Setup on the ECO's routed top: eco1-2 ends its third round at -12.8 ps
  at SS on one counter bit, with hold met, and two slew pins over the limit
  by up to 12.7 ps. Each round routes the whole top again, so wires of unchanged nets
  move, and the plan's estimate read about 100 ps better than the route in
  eco1-1's rounds and in eco1-2's first, because the first round times the
  new nets on the placement's estimate beside 1.1's extraction.
- Slew on the new cells (eco1-1), not yet judged on eco1-2, and the
  mutants bar on the patched copy (25 of 30): a constant bit of the tile's
  permute rule in tile 3 alone needs a top run that reaches that sign case
  in that tile.
- Eco1-2's whole sign-off, and the ECO's flat timing, clock report, scan
  shift of the final netlist, four-state reset, layout and floorplan
  checks, hand-off load and the clean ``make signoff`` have not run. The
  scan shift simulation passed on eco1-1's placed database (16 chains,
  chain 13 with 1,679 flops).

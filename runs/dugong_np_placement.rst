dugong_np placement
===================

The top is built by ``make dugong_np-place`` into ``build/dugong_np``, with the
tile as its LEF abstract and no timing view, so paths into and out of the
tiles are not timed yet.

Placement (top-1 and top-2)
---------------------------

The first placement, on the top RTL before the tracker change, met timing at
+11.8 ps with the register port's read-data mux as the worst path. After the
tracker change (``76d977d``) the kill decision became the worst path:

.. code-block:: text

   cells 30998, cell area 4643.3 um2, spine rows 8494.7 um2, top-logic utilization 54.7%, SLVT 6.9%
   worst setup slack -14.2 ps, total negative slack -82.4 ps

It runs from ``g_capture[2].u_capture.entry_hit`` through the tracker to
``u_tracker.kill_query``, over 20 logic levels. The capture flops sit beside
the east tile columns, while the kill flops sit at the west edge to meet the
609 ps output budget, over 200 um away. This is the one-cycle decision that
the kill bound forbids pipelining away, so its fix lies in the placement of
the tracker between the two or in a shallower decision, not in another stage.
The worst SRAM read (index bank to the robot cache) has +31.6 ps and the worst
SRAM input +245.9 ps, with the 10% derate on the typical-only views.

First clock tree (top-3)
------------------------

A first clock tree was built to see what the top needs. Without a tile
timing view the tree builder put the 12 tile clock pins on a tree of their own
and had no insertion delay to balance them against:

.. code-block:: text

   [INFO RSZ-0046] Found 664 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 2150 hold buffers.

Setup was -79.5 ps (TNS -4,767 ps) and hold -47.5 ps, with 300 ps of skew.
The tree needs the tile's views, with their insertion delay, before it is
judged again.

Floorplan check (top-4)
-----------------------

``make floorplan-check-dugong_np`` failed on top-2 for two reasons: the
tile's pins lie in its west half, over the SRAM columns, and the top's scan
chains 12 to 15 were not stitched. The SRAMs now stand in the east part of
each tile column, with their pins facing west to the logic under the tile
pins, and ``flow/dugong_np/scan_chains.tcl`` stitches chains 12 to 14 (1,675
core flops each) and chain 15 (86 ``reg_clk`` flops) after global placement.
The check then passes all 43 items, and fails on the bad case as it must
(R90 SRAM, keep-out, ``fill_valid`` on the west edge, tile off its column,
pins over an SRAM, chain 15 unwired and ending on a synchronizer's first
stage).

.. code-block:: text

   cells 31455, cell area 4711.1 um2, spine rows 8494.7 um2, top-logic utilization 55.5%, SLVT 6.8%
   worst setup slack -150.2 ps, total negative slack -400276.3 ps
   Startpoint: scan_en (input port clocked by clk)

The flow leaves ``scan_en`` free, as at the tile, so the new per-chain enable
trees are timed as single-cycle paths from a 375 ps input budget and miss by up
to 150 ps. With ``scan_en`` held at 0, in a timing session that is not part of
the repository, the worst functional path was -0.76 ps
(``u_pair_port.skid_count_q[0]`` to ``u_tracker.full_q[1][4]``), and the kill
decision +14.4 ps. The top's flow constraints need the same treatment of
``scan_en`` as the tile's before the clock tree is built.

Scan-enable bound (top-5)
-------------------------

The top's constraints now give ``scan_en`` the same bound in the flow's own
mode as the tile's flow constraints do (10 cycles for setup, 9 for hold, the
shift period), with the reason above it. Sign-off's modes never see it,
because they hold ``scan_en`` by case analysis. The top then placed at:

.. code-block:: text

   cells 31435, cell area 4709.8 um2, spine rows 8494.7 um2, top-logic utilization 55.4%, SLVT 6.8%
   worst setup slack -3.9 ps, total negative slack -8.8 ps
   Startpoint: u_pair_port.skid_count_q[0]$_SDFF_PN0_
   Endpoint: u_tracker.full_q[1][4]$_SDFF_PP0_

The worst path runs from the skid buffer's count into the tracker's entry
table, across the west end of the spine. The floorplan check passes all 43
items on this placement.

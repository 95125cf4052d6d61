dugong_np clock tree and ECO route
==================================

Run top-17 failed sign-off's clock check with 708 of 5,111 clock pins over
the 60 ps slew limit at TT, the worst at 167.1 ps. Its timing ECO then could
not be routed. This record gives the cause of both and the changes that run
top-18 carries.

Clock buffers pushed to the spine's north rows
----------------------------------------------

Sign-off named the worst pin on a leaf net of the register tree:

.. code-block:: text

   clocks slew/func/TT fail 167.13 ps (at most 60), u_dispatcher.g_bus[2].u_bus.issue_valid[3]$_SDFF_PN0_/CLK; 708 of 5111 pins over

A survey of the routed top, with sign-off's SS extraction, found two kinds of
slow clock net. The first is ``clknet_leaf_119_clk_regs``: one BUFx8 drives
16 flops in the lanes between the index banks and the clock pins of all four
index banks. The SRAM's clock pin loads 25 fF, so the net carries 119 fF and
its pins read 227 ps at SS. The tile clock pins were similar: three of them,
93 um apart, hung on one leaf net and read 199 ps.

The second kind covered the rest, in the pair port and the pair queue at the
west edge. Their leaf nets held 16 flops within 14 x 6 um, but each net's
buffer stood 30 to 40 um away, at y = 242 um. Of the 513 clock buffers that
the tree builder placed, 504 stood in the rows above y = 239 um, the top
nine micrometres of the 50 um spine. The builder's log gave the average
sink wire of a gated pair queue clock as 102 um, for sinks a few micrometres
apart:

.. code-block:: text

   [INFO CTS-0098] Clock net "u_pair_queue.g_place\[2\].place_clk"
   [INFO CTS-0099]  Sinks 159
   [INFO CTS-0101]  Average sink wire length 102.62 um

The tree builder was run again on the placed top in a session of its own,
once with its default obstruction awareness and once without:

.. list-table::
   :header-rows: 1

   * - clock tree (placed top-17)
     - buffers over 20 um from their loads' centre
     - mean distance (um)
     - buffers above y = 239 um
     - legalization, largest move (um)
   * - obstruction aware (default)
     - 268 of 513
     - 22.2
     - 504
     - 181.7
   * - ``-no_obstruction_aware``
     - 33 of 513
     - 5.6
     - 72
     - 93.5

The average sink wire of the same pair queue clock fell from 102.6 to
59.8 um, and that of a robot cache vertex gate from 65 to 13 um.

Changes for run top-18
----------------------

- The tree is built with ``-no_obstruction_aware``. ``CTS_ARGS`` replaces the
  flow's own arguments, so the cluster limits are repeated as flags.
- After the tree, every leaf net wider than 20 um is cut in two across its
  longer side, as the register port's leaves already were, and each leaf
  buffer moves to the centre of its loads.
- Each SRAM clock pin gets a BUFx12 of its own, a copy of the nearest leaf
  buffer fed from that buffer's input, so it stays at the same depth of the
  tree. A tile clock pin that shares its net gets the same.
- Repair margins: setup 10 ps at the tree, slew 20% and capacitance 10% in
  ``repair_design``. Run top-17 was built on tile views without the 320 ps
  input limit, which sign-off then read at 380 pins, up to 560.8 ps.

On the placed top-17, the changed tree read a worst clock-pin slew of 71 ps at
SS on the placement estimate, with 21 pins over 60 ps and none over 80 ps.

ECO route on a routed database
------------------------------

The timing ECO of run top-17 (685 buffers, 24 resized cells, 1,392 nets to
route again) stopped four times. Each detailed route started far worse than
the flow's own route of the same placement:

.. list-table::
   :header-rows: 1

   * - detailed route
     - after the first pass
     - after the second pass
   * - flow, from global routing
     - 11,665
     - 1,573
   * - ECO, old wires kept
     - 74,787
     - 2,884

The ECO's first pass had 14,653 ``eolKeepOut`` and 6,149 short violations on
M6 alone, where the flow's first pass had few, and each attempt stopped on
DRT-1231 at a scan pin of a net that the ECO had not touched. The power grid,
which the ECO built again, was ruled out: dumped shape by shape before and
after the rebuild, its 44,035 shapes were the same. The cause is the router's
treatment of the old wires on a database read from disk, which it kept as
fixed shapes around the nets it routed.

The ECO now destroys every signal wire, keeps the global route's guides of the
untouched nets, guides each touched net afresh, and routes the whole top
again. The grid is no longer rebuilt. An ECO that touches no net, such as the
tile's Vt swaps, leaves the routed wires as they are.

Result on run top-18
--------------------

Run top-18 was built with these changes on tile-7's views (flow of commit
``79718c0``, placement density 0.70). The tree's post-route figures come from
``signoff run signoff/dugong_np.toml -D final=build/dugong_np/results --only
timing`` on the routed top before its ECO.

.. list-table::
   :header-rows: 1

   * - figure
     - top-17
     - top-18
   * - clock-pin slew at TT, worst
     - 167.1 ps (708 of 5,111 pins over 60 ps)
     - 25.0 ps (none over)
   * - ``clk`` insertion delay at SS, mean of the top's registers
     - 644.5 ps
     - 584.1 ps
   * - clock skew at SS
     - 158.6 ps
     - 101.3 ps
   * - hold buffers at the tree
     - 2,343
     - 1,522
   * - leaf nets split after the tree
     - 8 (``reg_clk`` only)
     - 125
   * - setup slack at SS, before the ECO
     - -132.5 ps on 111 endpoints
     - -16.0 ps on 15 endpoints
   * - hold slack, before the ECO
     - -24.9 ps (SS), -43.8 ps (FF)
     - -18.0 ps (SS), -14.5 ps (FF)
   * - pins over the slew limit at SS, before the ECO
     - 380, worst 560.8 ps
     - 5, worst 467.5 ps
   * - global route overflow
     - 28
     - 24
   * - detailed route violations at the end
     - 0
     - 2 (M6 shorts at ``scan_in[0]``)

The two shorts lie over tile 8 in the pin's own routing cell: the global
router put the pin's M7 column one cell west of the pin and jogged on M6
there. The guide step before detailed routing now straightens such a wire
too (51 pins on top-18's ECO route, 9 in the flow's), and the ECO runs it
before its own route, which clears them. The five slew pins are the input
buffer of ``reg_wdata[12]``, whose route detoured to 54 fF against 23 to
26 fF for its neighbours and is straightened the same way, and two nets of
the third load bus, which the ECO's plan speeds up by a slew margin of 30% in
its repair and by Vt swaps of their drivers.

ECOs and sign-off of run top-18
-------------------------------

The timing ECO (commit ``b1bf5d9``) planned 363 buffers, 3 Vt swaps and 3
resized cells on the flow's extraction, destroyed every signal wire and
routed the top again from the kept guides, with the 51 pin wires that turned
over a tile straightened. The route converged like the flow's own:

.. code-block:: text

   eco: 3 cells swapped in Vt, 3 resized, 363 buffers added, 735 nets to route again
   eco: wires of 34606 nets destroyed, 735 nets guided again
   [INFO DRT-0199]   Number of violations = 13827.
   ...
   [INFO DRT-0199]   Number of violations = 0.

Sign-off's timing then read setup -10.2 ps at SS on 2 endpoints and hold
-0.6 ps on 1, the capture of ``g_tile[11]``'s ``result_slot[1]``, whose flop
the tile's output reaches with no cell between. The Vt ECO (commit
``032d23a``) swapped 54 cells, which keeps every wire, and the whole sign-off
run (``signoff run signoff/dugong_np.toml -j 8 --record`` on commit
``6dab663``) passed:

.. code-block:: text

   SIGNOFF PASS dugong_np: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-18, before the ECOs
     - after the timing ECO
     - after the Vt ECO
   * - setup slack at SS
     - -16.0 ps
     - -10.2 ps
     - +13.3 ps
   * - hold slack at SS and FF
     - -18.0 ps, -14.5 ps
     - -0.6 ps
     - +0.9 ps, +2.3 ps
   * - pins over the slew limit
     - 5
     - 0
     - 0
   * - detailed route violations
     - 2
     - 0
     - 0

IR drop read VDD 1.75% and VSS 1.27%, power 236.5 mW at TT on the workload
run, and the bench caught 26 of 30 mutants. Flat timing on the same
netlists and extractions (``make flat-timing``) failed on hold:

.. code-block:: text

   func slow: setup 2.8 ps (into tiles 152.6, out of tiles 201.5), hold -8.7 ps (into tiles 173.7, out of tiles -8.7) FAIL
   func fast: hold -5.2 ps (into tiles 71.4, out of tiles -5.2) FAIL

The worst path is the one that sign-off read at +0.9 ps on the tile's views,
so the views read hold out of the tile 9.6 ps better than the flat netlist.
The timing ECO's plan now holds the result capture's 147 flops to 12 ps of
hold margin beyond the others, and the ECOs are being run again with it.

Second ECO of run top-18
------------------------

The timing ECO's plan now gives the result capture's 147 flops a hold
uncertainty of 20 ps in its own session, 12 ps above the specification's
8 ps, and the ECOs were run again from the routed top-18 (commit
``dbaa697``). The plan added 428 buffers in place of 363, the route again
ended with no violation, and the Vt ECO swapped 47 cells. The whole sign-off
run (``signoff run signoff/dugong_np.toml -j 12 --record`` on commit
``482dacf``) passed, and flat timing passed on its netlists and extractions:

.. code-block:: text

   SIGNOFF PASS dugong_np: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   func slow: setup 2.9 ps (into tiles 151.4, out of tiles 200.9), hold 5.7 ps (into tiles 171.9, out of tiles 11.3) PASS
   func fast: hold 2.1 ps (into tiles 70.7, out of tiles 2.1) PASS

.. list-table::
   :header-rows: 1

   * - figure
     - first ECOs
     - second ECOs
   * - setup slack at SS (sign-off)
     - +13.3 ps
     - +15.6 ps
   * - hold slack at SS and FF (sign-off)
     - +0.9 ps, +2.3 ps
     - +5.7 ps, +3.2 ps
   * - flat hold at SS and FF
     - -8.7 ps, -5.2 ps
     - +5.7 ps, +2.1 ps
   * - flat setup at SS
     - +2.8 ps
     - +2.9 ps
   * - buffers added by the timing ECO
     - 363
     - 428

Cause of the difference between the views and flat hold
--------------------------------------------------------

The worst flat hold path of top-18 after the second ECOs at FF runs from
``g_tile[11].u_tile/u_sequencer.result_slot[1]`` through the tile's output
``result_slot[1]`` into ``g_capture[2].u_capture.slot[7]``. The same
endpoint was timed at FF in OpenSTA in two sessions on the final netlist and
sign-off's FF extraction: once with the tile's fast view, as sign-off times
the top, and once flat (``make flat-timing``). The capture side is the same
in both (387.5 ps required); the launch differs:

.. list-table::
   :header-rows: 1

   * - session
     - tile's output reached
     - data at the capture
     - hold slack
   * - top with the tile's fast view
     - 380.7 ps (clock pin 158.4 ps, view arc 222.3 ps with the 5% early derate)
     - 395.8 ps
     - +8.3 ps
   * - flat
     - 373.9 ps
     - 389.6 ps
     - +2.1 ps

The tile was then timed alone at FF from its clock port to ``result_slot[1]``
(falling, 2.5 fF load), with the flow's extraction and with sign-off's FF
extraction in turn. Both gave the same figures, so the extraction is not the
cause:

.. list-table::
   :header-rows: 1

   * - analysis in the tile alone
     - clock at the flop
     - at the output
   * - min (hold)
     - 153.8 ps
     - 228.2 ps
   * - max (setup)
     - 158.7 ps
     - 235.7 ps
   * - the fast view's ``cell_fall`` at 2.5 fF
     -
     - 234.1 ps

The view's arc is the max analysis's delay. ``write_timing_model`` writes one
table for each arc, and the level above uses it for hold as well as setup.
Within one corner, min and max differ at every stage because the kit's
Liberty gives each input pin a capacitance range (``BUFx8`` ``A``: 0.78 to
0.98 fF at FF), and OpenSTA loads each net with the range's low end in the
min analysis. Over the tile's clock tree, flop and output buffer that is
about 3% of the arc: 7.5 ps here, and with the top's 5% early derate on the
flat path the 6.2 ps between the two sessions above. At SS the same effect
gave the 9.6 ps of the first ECOs.

So the tile's views read hold out of the tile optimistically by about 3% of
the clock-to-output arc, at every corner, and no view written by
``write_timing_model`` can carry both delays. Flat timing is the check that
sees the min delays, and the timing ECO's 12 ps of extra hold margin at the
result capture covers the difference. A change to the tile, or to the clock
arrival at the tiles, needs flat timing again.

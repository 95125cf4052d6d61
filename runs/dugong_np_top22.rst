dugong_np tree balance and load bus select (top-20 to top-22)
============================================================

Top-19 reached +14.4 ps at sign-off only through its ECOs: before them its
worst path was -94.3 ps, from the pair queue into load bus 1, and the timing
ECO spent 404 buffers and 44 swaps and the Vt ECO 141 swaps. The record of
top-19 names two causes, and both are mended here.

Causes
------

The worst path of top-19, as its timing ECO's plan read it:

.. code-block:: text

   Startpoint: u_pair_queue.g_place[1].pair_q[145]$_DFF_P_
   Endpoint: u_dispatcher.g_bus[1].u_bus.data_q[74]$_DFF_P_
                         721.3  721.3   clock network delay (propagated)
     112   96.1   39.3   70.5 1335.7 v place6693/Y (BUFx24_ASAP7_75t_L)
                         549.0 1486.5   clock network delay (propagated)
                                -94.3   slack (VIOLATED)

- ``place6693`` drives load bus 1's ``start``, the dispatch decision, which
  selected the bus's 192 shifting data flops. The decision runs from the
  queue's head through the tracker's killed flags, the cache's ready bits and
  the free-slot masks, so the select came late and fanned out wide. Commit
  ``34a29b6`` loads those flops whenever the bus could start (beat 0 or its
  last beat), so the decision reaches only the beat, tile, slot and tag
  flops. Data loaded without a start is never sent, because ``load_valid``
  stays low. The same commit gives the queue's read pointer a copy for each
  obstacle vertex and one for the tag and entry, since one pointer reached
  595 loads a bit in the synthesized netlist. The top bench passed (16 of 16
  items, 0.857 full tests/ns, kill latency 4 cycles) and the mutants scored
  as before (26 of 30, control 16 of 20).
- The tree builder puts each clock gate at a leaf of the register tree and
  builds the gate's subtree below it, so the pair queue's flops came a
  subtree's depth after the free flops (28 to 35 ps at the tree of a
  placement of the new RTL, 172 ps on top-19 once routed). The new step
  ``flow/dugong_np/gate_balance.tcl`` (in the tree's hook, before repair)
  feeds each gate whose flops arrive over 20 ps after the free flops' mean
  from an earlier net of its own clock path, through a new BUFx8 beside that
  net's driver. A gate moves by its lateness, but by no more than half the
  gap between the worst slack of the paths that its flops launch and of
  those that they capture, because a late branch also lends time to the
  paths into it. SRAM clock buffers over 20 ps late are moved the same way.

Runs
----

Run top-20 was a study on tile-7e's views, the views of top-19, so that its
figures compare with top-19's directly. Gates moved by their whole lateness
and fed directly; the pair queue's gates came to 1 to 4 ps of the free
flops' mean, the six late SRAMs to within -36 to +33 ps, and at the timing
ECO's plan setup was -21.0 ps (TNS -56.9 ps), against -94.3 ps (TNS
-5.1 ns) on top-19. The ECO was stopped while it routed, to free the cores
for the tile.

Run top-21 was the top on tile-8's views, built by ``make dugong_np-views``.
The tree's repair stopped at -182.2 ps on ``scan_out[8]`` and added 3,609
hold buffers, 256 ps of them on tile 8's inputs. Tile 8's clock pin came at
568 ps, against 371 to 442 ps for the other tiles:

.. code-block:: text

     2   22.3  105.4 1317.3 ^ clkbuf_leaf_9_clk_split32/Y (BUFx8_ASAP7_75t_L)
     1   14.6  119.4 1436.7 ^ delaybuf_50_clk_split53_split106/Y (BUFx8_ASAP7_75t_L)
                 1.3 1438.1 ^ g_tile[8].u_tile/clk (np_tile)

Two faults met there. The tree's hook splits every wide leaf net in two with
a copy of its driver, and it took as a leaf any net with a sink, so it also
cut delay-chain nets that carried a tile's clock pin, and the copies' long
wires took over 100 ps each. And eleven robot cache gates, moved straight
onto one delay-chain net, loaded it with their wires and slowed everything
below it. Top-21 was stopped in detailed routing. The split now takes only
nets whose buffer drives sinks alone, and a moved gate gets a buffer of its
own.

Run top-22 is the same placement as top-21, from the tree on, with those
fixes, again a study on tile-8's views.

.. list-table::
   :header-rows: 1

   * - figure, at global route unless named
     - top-19 (tile-7e views)
     - top-20 (tile-7e views)
     - top-21 (tile-8 views)
     - top-22 (tile-8 views)
   * - setup WNS, TNS at SS
     - -51.4, -1,793 ps
     - -23.7, -467 ps
     - stopped
     - -23.9, -540 ps
   * - tree hold buffers
     - 1,467
     - 1,278
     - 3,609
     - 1,412
   * - tile clock pins, SS
     -
     -
     - 371 to 568 ps
     - 284 to 361 ps
   * - setup before the ECOs (plan's session), WNS and TNS
     - -94.3 ps, -5.1 ns
     - -21.0 ps, -56.9 ps
     -
     - -46.8 ps, -475.4 ps
   * - timing ECO
     - 404 buffers, 44 swaps
     - 327 buffers, 16 swaps
     -
     - 470 buffers, 27 swaps

At the tree of top-22, the pair queue's six gates came from 54 to 56 ps
after the free flops' mean to 1.1 to 2.3 ps after it. The robot cache's word
gates stay 54 to 59 ps late, kept there by the slack rule, since their flops
capture the SRAM reads. Top-22's worst path before its ECOs is no longer on
the load bus data but in the dispatch decision itself, from bus 0's beat
counter to bus 2's ``load_valid``, across the spine (-46.8 ps). So the setup
before the ECOs fell from -94.3 ps to -46.8 ps on tile-8's views, short of
the -20 ps aimed at, and the timing ECO added more buffers than top-19's
(470 against 404) with fewer swaps (27 against 44). The tree's hold buffers
fell from 1,467 to 1,412. The timing ECO routed clean, and the Vt ECO made
81 swaps (141 on top-19), ending at +15.0 ps of setup in its session but
-10.0 ps of hold at FF:

.. code-block:: text

   Startpoint: u_verdict_queue.stage_q[25]$_SDFF_PP0_
   Endpoint: u_verdict_queue.g_entry[0].verdict_q[25]$_DFF_P_
          0.7  331.9 ^ u_verdict_queue.stage_q[25]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
          1.7  406.4 ^ u_verdict_queue.g_entry[0].verdict_q[25]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
               -10.0   slack (VIOLATED)

The verdict queue's entry gates clock their flops 75 ps after its staging
gate, and the balance step moves only late gates up, never an early one
down, so this pair of branches is not balanced and the ECO's hold repair did
not close it. No sign-off run was made on top-22, since its views are
tile-8's and the tile in the tree is tile-9; its clock skew at sign-off is
therefore not measured either.

The remaining misses at global route of top-22 are the SRAM reads into the
robot cache's word flops (44 endpoints, worst -21.8 ps), the transform
lane's pose rows (25, -16.2 ps) and a few dispatcher flops.

Run top-23 is a study of the current commit's top on tile-9's views, from
synthesis to global route in a folder of its own, to see whether tile-9's
views bring a surprise of their own before the clean rebuild. They did not:
the twelve tile clock pins came within 281 to 337 ps, the tree added 1,428
hold buffers, and global route read -37.6 ps (one endpoint, an SRAM read
into the robot cache's ``word_write_q``) and TNS -763 ps, with an overflow
of 65 for detailed routing to clear (38 on top-19).

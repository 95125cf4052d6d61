dugong_np spine
===============

The spine of run top-16 put each SRAM at the east side of its tile column, so
the top's logic lay in six gaps between SRAM columns and in a 48-row strip
above them, at 41.7% of its rows. The die was 290.304 x 453.60 um (1.563 : 1,
131,682 um2), above the outline goal of 129,000 um2. Run top-8 had shown why
the strip had grown: with 10 rows, the east-west wires past every SRAM column
overflowed M2 and M3 between x = 80 and 200 um.

Arrangement
-----------

The tile was narrowed by one step of its grid to 46.656 um, and the spine is
taken from the die's aspect ratio: 186 rows (50.22 um) for a 279.936 x
447.66 um die (1.599 : 1, 125,316 um2). That leaves 22 rows above the SRAMs,
too few for the old strip, so the SRAMs now stand in one group at the east
end of the spine:

- the first vertex bank faces the logic region with its pins;
- the other seven stand in mirrored pairs (MY, R0) whose pin edges face one
  lane of 2.5 to 5 um, which holds both banks' hold buffers;
- west of the group, 156.3 um of the spine is one region of logic over its
  full height, with the pair port at the west edge and ``clk`` at the die's
  centre.

The SRAMs block M1 to M4 only, so the tile pins of the east columns and the
wires to the lanes cross the group on M5 and M6. North and south pins land
west of the centre, over the logic.

Study run top-17a
-----------------

Run top-17a is the flow of commit ``993b428`` through global routing, on the
top RTL before the verdict-queue change, with the new tile's abstract (from
its placement) and the timing views of run tile-6. It was judged at placement
and global routing, without detailed routing.

.. code-block:: text

   cells 31238, cell area 4699.7 um2, spine rows 8965.4 um2, top-logic utilization 52.4%, SLVT 7.1%
   worst setup slack 23.4 ps, total negative slack 0.0 ps

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              246404        110266           44.75%             0 /  0 /  0
   M3              338581        141814           41.88%             0 /  0 /  0
   M4              264823        122105           46.11%             1 /  0 /  2
   M5              295418         64825           21.94%             0 /  0 /  0
   M6              295907         97375           32.91%             1 /  0 / 20
   M7             2060710         70765            3.43%             0 /  0 /  0
   Total          3501843        607150           17.34%             2 /  0 / 22

Every overflowed cell lies over the north tiles between x = 100 and 140 um,
where 19 ``fill_data`` wires and ``fill_ready`` turn on M6 on their way down
to the spine. The tiles leave M6 no room, and the pre-route guide step gives
such wires a straight M7 column, as in run top-16. The spine itself routes
without overflow, including the crossing of the SRAM group on M5 and M6.

.. list-table::
   :header-rows: 1

   * - figure
     - top-16
     - top-17a
   * - die
     - 290.304 x 453.60 um, 1.563 : 1
     - 279.936 x 447.66 um, 1.599 : 1
   * - die area
     - 131,682 um2
     - 125,316 um2
   * - top-logic utilization, placed
     - 41.7%
     - 52.4%
   * - setup slack at placement
     - -6.7 ps
     - +23.4 ps
   * - hold buffers at the tree
     - 5,230
     - 2,015
   * - global route overflow
     - 33 (M6 30)
     - 22 (M6 20, M4 2)

The hold buffers fell because the clock gates are now LVT and the top's scan
chains take each clock gate's flops together. After the tree, 13 endpoints
still missed setup, the worst at the pair port's skid clock gate
(``u_pair_port.g_skid[0].u_gate.u_icg/ENA``, -10.8 ps in the tree step's own
estimate), whose enable comes from the pair inputs.

As the first arrangement of this kind routed at 53% within 1 point, no second
one was built.

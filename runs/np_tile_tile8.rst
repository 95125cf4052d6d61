np_tile hold, clock tree and area recovery (tile-8)
===================================================

Run tile-8 rebuilds the tile from synthesis with the flow of commit
``8e90ab9`` and the ECO plan of ``9828a51`` (``make np_tile-views
NUM_CORES=8``). The RTL, the outline and
the constraints of sign-off are those of tile-7e, and synthesis gave the
same netlist. It was made to bring the routed utilization back inside the
layout check's band of 60% +- 5, which tile-7e missed at 65.3%.

Where the area went
-------------------

``make cell-classes`` sorts the cells by what put them there. On tile-7e
the tree, the hold buffers and the repair together took 4 points of the
core between placement and routing:

.. code-block:: text

   cell classes: build/np_tile/eco/results/6_1_fill.odb      (tile-7e)
   class                            cells  area um2
   sequential                        5236    1912.3
   clock gates                         28       7.3
   clock tree                        1354     205.0
   hold buffers                      2146     156.4
   repair buffers                    1602     140.0
   port and scan-enable buffers       301      28.4
   logic                            28567    3474.1
   total                            39234    5923.6

The clock tree had 584 leaf buffers (BUFx8) for 5,236 flops, about nine
flops each, and 569 dummy loads that the tree builder added to balance it.
In a trial of the new tree on tile-7e's placement, 1,380 of the 1,838 hold
buffers that repair added at 15 ps fed scan inputs, because the chain was stitched by place
alone and 2,615 of its 5,235 links crossed from one clock branch to
another. Most of the rest sat on the 113 registers behind the data inputs.

Changes
-------

- Scan chain. The stitch still ranks the flops along the U from the south
  edge, but walks only the free flops along it and takes each of the 28
  gated branches whole, in U order, where the walk passes the branch's mean
  rank. 50 links now cross a branch. At so few crossings a lock-up latch
  was not used. On the routed tile at FF, the flop that captures a crossing
  is clocked between 21.1 ps before and 14.5 ps after the one that launches
  it (median 0.3 ps), and the worst crossing holds with +19.0 ps, so hold
  buffers cover them cheaply, while a latch would change the scan
  definitions and the shift simulation for no area gained.
- Clock tree. Leaf clusters of up to 30 flops within 30 um, and no dummy
  loads (``CTS_ARGS``). Trials at the tree of tile-7e's placement:

  .. list-table::
     :header-rows: 1

     * - tree
       - clock cells
       - area (um2)
       - hold buffers at 15 ps
       - setup before repair (ps)
     * - stock clusters, dummy loads (tile-7)
       - 1,354
       - 205.0
       - 1,960
       - -21.0
     * - stock clusters, no dummy loads
       - 780
       - 138.1
       - 1,866
       - -17.2
     * - clusters of 30 within 30 um, no dummy loads
       - 322
       - 58.0
       - 1,838
       - -9.0
     * - clusters of 40 within 40 um, no dummy loads
       - 283
       - 50.7
       - 1,896
       - -13.8

- Hold margins. The flow repaired every endpoint to 15 ps because flat
  timing was thought to read a few ps worse inside a tile. The new script
  ``flow/np_tile/hold_compare.tcl`` (``make hold-compare``) reads the hold
  slack of every endpoint of the tile alone and of the same endpoint in each
  of the 12 tiles of top-19's flat netlist, with sign-off's extractions, one
  corner a session:

  .. code-block:: text

     group              endpoints compared      min       1%   median      max    alone     flat
                                              diff     diff     diff     diff    worst    worst
     internal, SS           10381   124572    -0.02    -0.00     0.00     3.45     25.2     26.3
     internal, FF           10381   124572    -1.31    -0.83     0.00     1.04      8.0      7.2
     input to flop, FF        111     1332    16.58    52.85   106.25   221.46     19.5     39.6
     flop to output, FF         9      108   -62.65   -61.01    -2.52   134.56     51.7     11.8

  Inside the tile, flat timing is at most 1.3 ps worse than the tile alone
  (tile 10 at FF, whose clock pin sees a slower edge), so the flat hierarchy
  does not need the 15 ps. The flow's own estimate does: tile-7's flow held
  every endpoint at 15 ps or more at global route, and sign-off's
  extraction read +8.0 ps at FF, 7 ps less. The internal margin is now
  10 ps, the 7 ps of the flow's estimate and the 1.3 ps of the flat top
  with a little over. The output group compares the tile's own output
  budget with the top's capture flop, so its differences say nothing about
  the tile's margin; the top holds those paths itself. The 113 registers
  behind the data inputs keep 15 ps through a hold uncertainty of 17 ps on
  their clock pins in the flow's constraints (``HOLD_BOUNDARY_MARGIN``),
  since the top reads their paths from the tile's views, whose arcs are the
  max analysis's.
- Power. The ECO plan on the routed tile moves every cell with over 80 ps
  of setup slack at SS one Vt slower and undoes each swap whose path then
  falls under 20 ps or whose net breaks the slew limit. A swap keeps the
  footprint, so no wire is routed again. OpenROAD's own recovery
  (``repair_timing -recover_power 100``) was tried after the tree: 7,000
  iterations in 12 minutes resized 1,880 cells and recovered 0.1% of the
  area, so it was left out.

Placement to routing
--------------------

.. code-block:: text

   scan stitch: 5236 flops behind 28 clock gates and 2155 free, 50 links cross a branch
   [INFO RSZ-0046] Found 196 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 545 hold buffers.
   ...
   [INFO RSZ-0046] Found 17 endpoints with hold violations.    (global route)
   [INFO RSZ-0032] Inserted 17 hold buffers.

Global routing had no overflow, with M2 and M3 at 56% and 57%. Setup at
global route was -33.7 ps before repair and +0.3 ps after it.

Detailed routing took 1 h 18 min on 8 threads and ended with no violation.
The ECO's plan read -6.3 ps at SS on the routed tile, and its power round
stopped the ECO on its own check, since the plan had no setup repair. The
plan now mends setup by Vt swaps alone first (to +8.0 ps in its session),
then runs the power round, which kept 4,707 cells on a slower Vt at +3.3 ps;
power at SS with the default activity fell from 68.8 to 65.5 mW in that
session (leakage 0.41 to 0.28 mW).

Sign-off (tile-8)
-----------------

``make signoff-np_tile SIGNOFF_FLAGS=--record`` on the routed tile after its
ECO:

.. code-block:: text

   FAIL  clocks       8 of 10 items passed, 427 s
           fail slew/func/TT: 64.547 ps (at most 60), u_engine.g_lane[3].u_lane.operand_a[14]$_DFF_P_/CLK; 7 of 5236 pins over
   SIGNOFF FAIL np_tile (not signed off): 26 passed; failed: clocks

Every other check passed: setup +3.3 ps at SS, hold +6.4 ps at FF, power
12.96 mW at TT on the throughput run (14.6 mW on tile-7e), IR drop 0.47%,
and the layout check gave 62.5% routed with 2.89% SLVT. The seven pins hang
on two leaf nets, ``clkbuf_leaf_23_clk_regs`` (64.5 ps) and
``clkbuf_leaf_67_clk_regs`` (60.0 ps), whose clusters of 30 flops spread
over the lanes. In a session of the routed tile at TT, an SLVT leaf buffer
still read 61.2 ps and a BUFx12 56.7 ps, which would change the footprint
and route a clock net again. The cure was taken at the tree instead. At the
tree of tile-8's placement, the worst clock-pin slew in the flow's estimate
read:

.. list-table::
   :header-rows: 1

   * - leaf clusters
     - worst clock-pin slew (estimate)
     - clock cells, area
     - hold buffers
   * - 30 within 30 um (tile-8)
     - 73.0 ps
     - 321, 57.8 um2
     - 545
   * - 30 within 20 um
     - 68.7 ps
     - 352, 63.2 um2
     - 541
   * - 24 within 24 um
     - 53.7 ps
     - 364, 65.3 um2
     - 542
   * - 30 within 30 um, BUFx12 leaves
     - 58.9 ps
     - 323, 67.4 um2
     - 559

Run tile-9 takes tile-8's placement and rebuilds the tree and everything
after it with clusters of 24 within 24 um.

Tile-9
------

Run tile-9 (commit ``71f1615``, ``make np_tile-views NUM_CORES=8``
from tile-8's placement) built the tree with clusters of 24 within 24 um:
542 hold buffers at the tree and 17 at global route, no overflow, detailed
routing clean after 1 h 18 min. The ECO's plan read -48.0 ps at SS on the
routed tile, mended it by Vt swaps to +9.6 ps, and the power round kept
4,768 cells on a slower Vt at +1.6 ps.

``make signoff-np_tile SIGNOFF_FLAGS=--record NP_TILE_SIGNOFF_JOBS=6``:

.. code-block:: text

   SIGNOFF PASS np_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The project's own checks on tile-9: layout check PASS (62.5% routed, SLVT
2.79%), register-file read PASS (+268.9 ps to the read data, +12.2 ps from
it, +201.7 ps into the operand flops), scan shift PASS (5,236 flops, one
chain), four-state reset PASS, floorplan check PASS.

.. code-block:: text

   cell classes: build/np_tile/eco/results/6_final.odb      (tile-9)
   class                            cells  area um2
   sequential                        5236    1912.5
   clock gates                         28       7.3
   clock tree                         364      65.3
   hold buffers                       559      40.8
   repair buffers                    1633     146.8
   port and scan-enable buffers       301      28.4
   logic                            28567    3474.1
   total                            36688    5675.2

.. list-table::
   :header-rows: 1

   * - figure
     - tile-7e
     - tile-8
     - tile-9
   * - scan links across a clock branch
     - 2,615
     - 50
     - 50
   * - clock cells, area
     - 1,354, 205.0 um2
     - 321, 57.8 um2
     - 364, 65.3 um2
   * - hold buffers at the tree, at global route
     - 1,960, 186
     - 545, 17
     - 542, 17
   * - cell area routed, utilization (layout check)
     - 5,923.6 um2, 65.3%
     - 5,667.7 um2, 62.5%
     - 5,675.2 um2, 62.5%
   * - placed utilization
     - 61.3%
     - 61.4%
     - 61.4%
   * - setup at SS, hold at FF (sign-off)
     - +1.5, +8.0 ps
     - +3.3, +6.4 ps
     - +1.6, +6.9 ps
   * - clock-pin slew at TT, skew, latency at SS
     - 25.9, 48.0, 290 ps
     - 64.5 (fail), 45.5, 290 ps
     - 45.7, 48.9, 293 ps
   * - power at TT, throughput run
     - 14.6 mW
     - 12.96 mW
     - 13.05 mW
   * - clock power at TT
     -
     -
     - 1.73 mW
   * - SLVT share
     - 9.80%
     - 2.89%
     - 2.79%
   * - IR drop
     - 0.45%
     - 0.47%
     - 0.44%
   * - sign-off
     - SIGNOFF PASS
     - SIGNOFF FAIL (clocks)
     - SIGNOFF PASS

Weaknesses seen on the way, not mended: the register-file read's margins
fell (from +365.1 and +302.6 ps) as the power round slowed cells, and stay
positive; 8 flops of each tile have a constant input and no timed path
(``middle_carry[52]`` and ``middle_sum[52]`` of each lane's multiplier);
and the flat session of ``hold-compare`` times each tile's first scan input
from the top's ``scan_in`` port, since only the flat timing script cuts it.
Sign-off extracts once, so its SS, TT and FF extractions are the same file.

dugong_np clock tree and global routing
=======================================

The top's tree must balance the tiles' insertion delay against its own flops,
so it was first built with the tile's timing views. The runs below start from
the top's placement of commit ``687a097``.

Tree with the tile's views (top-6 and top-7)
--------------------------------------------

Run top-6 used views written from the tile's clock-tree database, and top-7
the views of the routed tile (``make np_tile-views``), whose insertion delay
is 277 to 317 ps at SS. The tree builder balanced the tiles' flops with the
top's: the tile clock pins arrive about 265 ps ahead of the top's flops, and
the top's flops sit about 700 ps from ``clk`` at SS. Hold repair then ran out
of buffers:

.. code-block:: text

   [INFO RSZ-0046] Found 4311 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7151 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Grouping the misses by endpoint showed that most were scan links between
gated and free branches of the tree (about 700 in the robot cache, 540 in the
pair queue, 370 in the pair port) and about 200 pair-port inputs. The clock
gates were RVT cells under an LVT tree, so the gated branches, balanced at SS,
ran about 90 ps ahead of the free ones at FF. The setup side showed two
causes as well: the tiles' ``scan_in`` arcs, which the tile's view times
without its scan enable, missed by up to 190 ps, and ``scan_en`` into the
``reg_clk`` chain took the one-period bound of the register-port crossing
(-441 ps in the flow's own mode).

Fixes: the top's clock gates are swapped to LVT before the tree
(``cts_pre.tcl``), the tiles' ``scan_in`` arcs are cut outside shift, the
flow's own mode gives ``scan_en`` ten core periods into ``reg_clk``, hold
repair may use the library's hold buffers and up to 40% more instances, and
the top's hold margin is 5 ps.

Tree and repair (top-8)
-----------------------

.. code-block:: text

   final |  0 | 187 | 4 | 2 | 9 | +0.0% | -2.773 | -4639.7 | -2.8 | 1 | u_verdict_queue.verdict_data[0]/D
   [INFO RSZ-0046] Found 3100 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 5510 hold buffers.
   final |  0 | 5510 | 0 | +0.3% | -10.369 | -154.756 | u_pair_port.in_data_q[35]/D

Setup ended at -2.8 ps and hold at -10.4 ps (TNS -155 ps) on the pair port's
input flops, with 38,139 instances.

Global routing (top-8)
----------------------

Global routing did not converge. Two rounds of 30 extra iterations left the
overflow, and a separate run of two iterations reported:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              225646        131587           58.32%             7 /  2 / 18664
   M3              315575        214703           68.04%             2 /  6 / 63318
   M4              243743        111955           45.93%            11 /  2 / 9072
   M5              280086         89211           31.85%             1 /  4 / 6411
   M6              215262        131733           61.20%             6 /  1 / 6770
   M7              220644          3829            1.74%             2 /  2 / 1338
   Total          1500956        683018           45.51%            29 / 17 / 105573

The resources count the whole die, but every layer below M7 is blocked over
the tiles, so the demand falls on the spine. The overflow lies between y =
185 and 275 um, the spine and the tile pin edges beside it, and between x =
80 and 200 um, where the transform lane, fetch, dispatcher and tracker sit in
the gaps between the vertex banks. Most of it is on M3, which carries the
short vertical hops of a dense logic area. Past each SRAM column the spine
left only a 2.7 um strip of rows above the macro (10 rows) for east-west
wires on M2 and M4.

The spine's logic strip was made a parameter of the outline
(``DN_STRIP_ROWS``) and two heights were tried. A 24-row strip, which would
have kept the outline at 1.600 : 1 and top logic at 49%, stopped in global
placement (``GPL-0305``, the placer diverged at an overflow of 0.98). A
48-row strip placed, and two iterations of global routing left 584 of
overflow in the spine against about 7,100 before (counted from the
congestion report's cells).

Tile pins and the global router (top-9)
---------------------------------------

Run top-9 is the 48-row strip with the M7 pins moved clear of the straps'
routing cells. It placed at 40.8% top-logic utilization, and its tree and
repair ended at +0.3 ps of setup and -15.5 ps of hold (5,824 hold buffers).
Global routing still reported some 70,000 of overflow, nearly all over the
tiles, on the wires of the north and south pins (``fill_data``,
``reg_wdata``, ``reg_rdata``, ``scan_in``, ``scan_out``). Their guides ran
on M3 across the tiles, where the abstract leaves no room, and not on M7,
which it leaves free.

The router's resources showed why. With the tiles in place, M7 had the same
resources as the spine alone, and with the tile instances removed it had
eight times as many:

.. code-block:: text

   tiles in place     M7  Vertical   398475   269676  32.32%
   tiles removed      M7  Vertical  3325992  2250798  32.33%
   tile as CORE       M7  Vertical  3325992  2250798  32.33%

Taking every obstruction off the tile's master left M7 as it was, while
typing the master as a core cell restored M7 and kept M1 to M6 blocked. The
global router blocks every layer over an instance of a BLOCK master. The
flow now types the tile as a core cell for the global route alone
(``grt_pre.tcl``) and gives it back its BLOCK type before the database is
written (``grt_post.tcl``). Five iterations then left 713 of overflow, 655
of it on M6:

.. code-block:: text

   M2   308031   123245   40.01%   1 / 0 /   8
   M3   418283   158817   37.97%   0 / 1 /   1
   M4   325704   108414   33.29%   2 / 0 /  47
   M5   354282   102094   28.82%   1 / 0 /   1
   M6   267038   122446   45.85%   2 / 0 / 655
   M7  2250798    73343    3.26%   1 / 0 /   1

Global routing (top-10)
-----------------------

With the tile typed as a core cell, the flow's global route ran its 30
iterations, took the non-default rule off the clock root and ran 30 more, and
stopped with 31 of overflow after 43 minutes:

.. code-block:: text

   M2   308031   126260   40.99%   1 / 0 /  2
   M3   418283   167420   40.03%   0 / 0 /  0
   M4   325704   109476   33.61%   1 / 0 /  1
   M5   354282   111333   31.42%   0 / 0 /  0
   M6   267038   117541   44.02%   1 / 0 / 28
   M7  2250798    77412    3.44%   0 / 0 /  0
   Total                              3 / 0 / 31
   [ERROR GRT-0116] Global routing finished with congestion.

The remaining overflow lies on M6 over the SRAM columns and on the wires of
the south pins, whose port buffers the placer put up to 30 um east or west of
their pins, so that their horizontal part has to find room in the spine. The
flow now lets global routing end with this overflow and leaves it to detailed
routing, and skips the repair after global routing, whose incremental routes
would repeat the rounds. The next run with these settings ended the rounds
the same way, 31 of overflow after 40 minutes, and then stopped on the same
``GRT-0116`` in the incremental route that follows power recovery, because
the flow passes ``-allow_congestion`` to the first route only. The step's
hook now sets it for every route of the step. Detailed routing has not been
started.

Port buffers under their pins (top-11)
--------------------------------------

Run top-11 places the buffer of every north and south pin at the spine's
edge straight under its pin after global placement
(``port_buffers.tcl``, 171 buffers), so that a pin's wire crosses the tile
on M7 alone. It was placed and its tree built in a scratch build from the
floorplan of top-9, and globally routed for five iterations with the tile
typed as a core cell, as top-9 was:

.. list-table::
   :header-rows: 1

   * - figure
     - top-9
     - top-11
   * - top-logic utilization, placed
     - 40.8%
     - 41.6%
   * - setup after the tree's repair
     - +0.3 ps
     - +0.0 ps
   * - hold after the tree's repair
     - -15.5 ps (5,824 buffers)
     - -11.7 ps (6,232 buffers)
   * - overflow after five iterations
     - 713 (M6 655, M4 47)
     - 493 (M6 404, M4 62, M2 26)

The flow places the port buffers so from top-11 on. What remains is on M6
over the SRAM columns, where the east-west wires have only M6 and the strip.
Neither run has been routed in detail.

Detailed route with pin and strap faults (top-12)
-------------------------------------------------

Run top-12 is the committed flow of ``efff85a`` from global placement on,
with the M6 adjustment of the global route lowered from the platform's 0.25
to 0.10, since the east-west wires cross the SRAM columns on M6 alone and
no pin is reached there. Global routing then ended with no overflow after
19 minutes:

.. code-block:: text

   M6              341906        138436           40.49%             0 /  0 /  0
   Total          3999062        684513           17.12%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 465716 um

Detailed routing fell from 15,044 violations to 405 in three iterations and
then stayed near 300 (303, 302, 301, 300 at iterations 10 to 15), so it was
stopped. The report of iteration 15 gave three causes:

.. list-table::
   :header-rows: 1

   * - violations
     - where
     - cause
   * - 225 ``Rect Only`` on M7
     - north and south pins
     - the pins were drawn 64 nm wide, twice the M7 wire, and M7 takes
       rectangles only, so every pin and its wire made an L-shape
   * - 39 spacing and end-of-line on M5, 8 shorts on M6
     - the spine's north edge
     - the tiles' M5 pins are reached only by an M5 wire from the spine,
       and the M5 straps ended 0.13 um from the tile edge, beside those
       wires, under an M6 strap that ran along the edge
   * - 14 spacing on M4
     - both tile edges
     - pin wires squeezed against the tiles' obstructions by the same
       straps

The pins are now drawn at the M7 wire width. The spine's three outermost rows
on each side are dropped, and a step after the power grid pulls every M5 strap
back to 0.71 um from the tile edges and removes the M6 straps, pads and vias
in that band (``pdn_post.tcl``). Run top-13 starts from the floorplan with
these changes.

First detailed route of the top (top-13)
----------------------------------------

Run top-13 is the flow from the floorplan on, with the pins at the M7 wire
width and the straps pulled back from the tile edges. It placed 31,765 cells
(4,775.8 um2, top-logic utilization 42.6%, SLVT 6.8%). The tree's repair
added 5,486 hold buffers and left the pair-port input flops 12.6 ps short of
the 5 ps hold margin. Global routing ended with no overflow after 14
iterations (472,203 um of wire). Detailed routing converged in about an
hour:

.. code-block:: text

   Number of violations = 13178.  2106.  1695.  106.  60.  30.  30.  10 ...
   Number of violations = 8.   (iteration 60)

The eight that remain are the same in each SRAM: its lowest read-data pin
(``rd_out[0]``, 48 nm above the macro's edge) lies 48 nm from the
obstruction of the south tile below it, since the banks stand on the tile
edge with no south keep-out.

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:g_tile\[8\].u_tile net:u_memories.g_bank\[0\].u_vertex.rdata\[0\]
     bbox = (127.8610, 207.3600) - (127.9500, 207.4080) on Layer M4

The fix is a south keep-out of one row under every bank, which moves the
macros and so needs a new floorplan. It is not in this run.

With the flow's own extraction the routed top misses setup by 110.2 ps
(TNS -8,355.7 ps) and hold by 15.3 ps. The worst setup paths start at the
transform lane's pose-row registers, whose outputs drive 20 fF of routed wire
at a 265 ps slew, where placement had estimated far less:

.. code-block:: text

   u_lane.g_pose[2].row_q[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)  3  20.6  264.7  173.7
   _30833_/Y (INVx1_ASAP7_75t_SL)                                11   8.3  130.7   90.2
   ...
   u_lane.g_row[2].u_row.kept_q[0][117]$_DFF_P_/D    slack -110.2 ps

The final report then stopped on the power grid's connectivity check
(``PSM-0069``): the step after the power grid had removed the M6 strap along
the north tile edge but left its two power pins at the die edges. That step
now removes such pins too.

Timing ECO on the routed top
----------------------------

The ECO (``eco.tcl``) reads the routed top and the flow's extraction, repairs
slew, setup and hold, legalises only the new and changed cells, and routes
their nets again. Three attempts were run:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - 1
     - stopped in repair with ``RSZ-0074`` (no tree from the global routes),
       since repair estimated the changed nets from the incremental global
       route
   * - 2
     - placement estimates set before the extraction is read, so that repair
       estimates only the nets that it changes; repair reached setup +0.0 ps
       and hold +0.1 ps (111 slew misses, 359 cells added, 207 resized or
       moved, 1,289 nets to route again); detailed routing went from 4,663
       to 562 violations and then stopped with ``DRT-1231`` on an untouched
       flop's scan input (``u_robot_cache.g_entry[1].g_slot[0].vertex_q[46]``)
   * - 3
     - the nets of every cell within half a micron in the same row as a
       changed one are routed again too (3,990 nets); repair gave the same
       figures, and detailed routing went from 10,789 violations to 932 in
       two iterations of about 17 minutes each and had not ended at this
       landing

Sign-off of the routed top before its ECO (top-13)
--------------------------------------------------

The routed top of run top-13, before its ECO, was judged by ``signoff run``
in three parts, each in its own folder, with ``-D
final=build/dugong_np/results -D tile_final=build/np_tile/results``:
``--only timing,layout``, ``--only logic`` (then ``structure,crossings``
again after two entries were added) and ``--only decks``. The function
checks were not run again, since the RTL and benches are those of the freeze,
which CI judges.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup at SS -110.2 ps (368 of 11,957 endpoints); hold -4.3 ps at SS,
       -5.7 ps at TT, -15.3 ps at FF (43 endpoints, the worst from a tile's
       ``result_slot`` into its capture flop); shift setup +5,396 ps
   * - electrical
     - 163 pins over the 320 ps slew limit at SS (worst 494 ps), and
       ``scan_in[15]`` has no port buffer
   * - clocks
     - clock-pin slew 84.5 ps at TT against 60 ps on 108 flops of the
       ``reg_clk`` domain; port-register skew 24.6 ps passes; latency 669 ps
       and skew 132 ps at SS
   * - ir
     - VSS 2.15% (15.1 mV at index bank 3) against 2.0%; VDD not judged,
       since the grid check fails
   * - grid
     - the two VDD power pins of the removed M6 strap are cut off
   * - routing
     - the eight M4 spacing faults at the SRAMs' ``rd_out[0]``
   * - power
     - 243.9 mW on the throughput run, 229.4 mW of it in the tiles and SRAMs
   * - placement, macros, parasitics, corners, sdc, constrained, exceptions
     - pass
   * - size, equiv, structure, crossings
     - pass (30,905 synthesized cells)
   * - rtl
     - 2,478 of 5,118 registers not proved equal to the RTL, 496 RTL
       registers with no partner in the netlist
   * - lvs
     - pass

Own checks on the routed top (top-13)
-------------------------------------

The project's own checks ran on the routed top of run top-13, before its
ECO, with the routed tile (tile-5) in all twelve tile instances:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation (``make scan-sim-dugong_np``)
     - pass, 16 chains and 5,111 top scan flops on the scan definition's
       chains (1,321 s, 1,304 of them building the simulation)
   * - four-state reset simulation (``make xreset-dugong_np``)
     - pass, no gated flop with a clear and no SRAM enable unknown after
       power-up or either reset alone
   * - SLVT share and utilization (``make layout-check-dugong_np``)
     - SLVT 6.48% of 38,429 logic cells passes; utilization 46.1% against
       53% +- 5 fails
   * - flat timing (``make flat-timing``, on sign-off's netlist and
       extraction of the top part run)
     - fails in every mode and corner: func SS setup -110.2 ps and hold
       -30.8 ps (``scan_in[15]`` into the first flop of the ``reg_clk``
       chain, which has no port buffer), func FF hold -14.2 ps with -11.5 ps
       out of the tiles, shift SS setup +5,427.8 ps and hold -2.9 ps, shift
       FF hold -11.5 ps

The clock report across the hierarchy (``make clock-report``, same inputs)
gives the arrivals that the tree builder balanced:

.. code-block:: text

   np_tile alone slow: insertion 335.2 to 367.0 ps (mean 352.9, 317.3 inside the tile), skew 31.8 ps
   flat slow: top registers 710.7 ps mean, skew 208.9; tiles 672.4 ps mean (316.2 to 337.9 inside), skew 106.6; tile offset -89.2 to -15.1; SRAMs -5.5
   flat fast: top registers 427.1 ps mean, skew 126.5; tiles 409.4 ps mean (181.7 to 192.3 inside), skew 59.3; tile offset -36.8 to -1.5; SRAMs -2.3

The tiles' registers are clocked 15 to 89 ps before the top's mean at SS,
which is where the hold misses out of the tiles come from.

Rebuild from synthesis (top-14)
-------------------------------

Run top-14 rebuilds the top from synthesis on the tile of run tile-6, with
the register arrays mapped to flops before synthesis (so that every flop keeps
its RTL name), the west and east M4 pins drawn 24 nm tall, the SRAMs one row
off the south tiles, and buffers on the scan ports that reached their flops
directly. The outline is 290.304 x 453.60 um, since the tile is one step of
its grid lower. Placement gave 31,064 cells (4,688.4 um2, top-logic
utilization 41.9%, SLVT 7.1%), and the tree's repair added 4,056 hold
buffers (5,486 in run top-13) and met setup.

Repair on the global routes was turned on for this run, so that the pose-row
wires would be buffered before detailed routing. The first route ended with
20 of overflow, all of it on M6 over the north tiles, where the wires of 19
``fill_data`` pins and ``scan_en`` jog by less than a micron between their
pin and its buffer in a GCell with no M6 capacity:

.. code-block:: text

   M6              343416        135270           39.39%             1 /  0 / 20
   violation type: Horizontal congestion
     srcs: net:fill_data[43]
     comment: capacity:0 usage:1 overflow:1

The incremental routes of the step then stopped in turn:

.. list-table::
   :header-rows: 1

   * - attempt
     - result
   * - repair on the global routes
     - ``GRT-0232`` (congestion too high) in the incremental route after the
       slew repair, 33 minutes in
   * - no repair, as in run top-13
     - ``GRT-0116`` in the incremental route after power recovery, because
       each call resets ``-allow_congestion``
   * - the flag added to each incremental route
     - the route ended with its overflow and kept no routes, so the
       parasitics estimate after it failed (``EST-0005``)
   * - incremental routes skipped where no repair runs
     - ``EST-0005`` again, after the antenna repair; this attempt also lost
       the M6 adjustment by an editing slip and ended with 48 of overflow
   * - antenna repair skipped, M6 adjustment back
     - global route passed with 20 of overflow; detailed routing stopped
       after 2.5 minutes with ``DRT-0255`` at the SRAM pins

The global route step now skips its incremental routes where neither repair
nor power recovery runs, since nothing changes between them, and adds the
flag where they do run (``grt_pre.tcl``). It also skips antenna repair, since
the platform has no diode cell and sign-off judges no antenna rule on ASAP7.

Detailed routing stopped in its first iteration on the pins of vertex bank 0:

.. code-block:: text

   Failed to find a path between pin u_memories.g_bank\[0\].u_vertex.u_macro/wd_in[3] and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net u_memories.g_bank\[0\].u_vertex.rdata\[31\] in
   worker of routeBox ( 127680 207480 ) ( 131670 211470 ).

The banks had been lifted one row (0.27 um) off the south tiles, to clear the
spacing faults of run top-13. The SRAMs' M4 pins are drawn on a 48 nm grid
that matches the M4 tracks (offset 12 nm, pitch 48 nm) when the macro stands
on a multiple of 48 nm, as the tile edge does. A lift of 0.27 um put every
pin 30 nm off its track. The lift is now 0.288 um, six M4 pitches, and the
top is being built again from its floorplan with it (run top-15).

Rebuild with the SRAM pins on their tracks (top-15)
---------------------------------------------------

Run top-15 is the flow of commit ``7eda61b`` from the floorplan on. It placed
31,059 cells (4,679.1 um2, top-logic utilization 41.8%, SLVT 7.1%). Global
routing ended with 28 of overflow, again M6 jogs over the north tiles, and
detailed routing found a path to every SRAM pin. It fell to 12 violations by
its 16th iteration and stayed there to its 40th, an hour in:

.. code-block:: text

   Number of violations = 12056. 1955. 1410. 116. 74. 25. 23. 23. 21. ...
   Number of violations = 14. 14. 14. 12. 12. 12 ... 12.   (iterations 14 to 40)

The route ended at iteration 64 with 8 violations, all shorts on M6 between
a north pin's wire and the tile it crosses:

.. code-block:: text

   violation type: Short
     srcs: inst:g_tile\[3\].u_tile net:fill_data[54]
     bbox = (155.2530, 383.3600) - (155.6910, 383.3920) on Layer M6

These are the global route's M6 jogs over the north tiles: each port buffer
stands up to a micron east or west of its pin, and the router made the jog
over the tile, where M6 has no capacity, and not in the spine. The buffer
must stand under its pin's track, or the jog must be kept in the spine.
The final report then ran with both supplies connected. Timing, the GDS and
sign-off of this run were not reached at this landing.

North pin wires on their tracks (top-16)
----------------------------------------

Run top-16 is the flow of commit ``cd9c809`` from global placement on, with
three changes:

- Each north and south port buffer is placed with its port-side pin under
  the pin's M7 track, in the first of six edge rows where it fits, and fixed
  there. Repair may resize it but not buffer the pin's wire, and the buffer
  is placed again after each repair. Of the 178 buffers, the 42 whose pins
  stand over an SRAM sit at the nearest free site beside it, up to 10.9 um
  off the track (``port_buffers.tcl``).
- ``scan_out[15]``, whose flop also drives logic, gets a port buffer of its
  own. A buffer that the placer had put on the shared net had counted as one.
- The tree's ``reg_clk`` leaf nets are cut in two until none is wider than
  20 um, and each leaf buffer stands at the centre of its flops
  (``cts_post.tcl``). The tree builder had left eight leaf nets up to 57 um
  across, and the cuts gave 16 more.

The run placed 31,003 cells (4,666.2 um2, top-logic utilization 41.7%, SLVT
7.1%), and the tree's repair added 5,230 hold buffers and left the pair-port
input flops 9.8 ps short of hold. Global routing still ended with 33 of
overflow, 30 of it on M6, where 14 north pin wires turned over the north
tiles although their buffers stood under their pins:

.. code-block:: text

   M6              343416        140603           40.94%             1 /  0 / 30
   Total          3921241        678694           17.31%             2 /  0 / 33

The global router moved each of these wires a routing cell or two east or
west over the tile and back, and the M7 columns that it left held no more
than three wires. Its reason is not known. Detailed routing now starts from
a step that gives such a wire its pin's M7 column down to its buffer, with
the lower layers only around the buffer in the spine (``drt_pre.tcl``). The
detailed route then took 50 minutes on 14 threads and ended with one
violation, where a south pin wire turns over a tile beside an SRAM:

.. code-block:: text

   Number of violations = 12273. 1865. 1264. 77. 10. 10. 2. 2. ... 2. 1. 1. 1.
   violation type: Short
     srcs: net:reg_rdata[25] inst:g_tile\[9\].u_tile
     bbox = (178.2930, 0.7040) - (178.4750, 0.7360) on Layer M6

The ECO routes that net again with the same kind of guide.

Timing ECO of run top-16
------------------------

Repair on the routed database crashed at its first Vt swap, inside the
global router's net update:

.. code-block:: text

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)

Plain ``swapMaster`` calls in the same session did not crash, and repair did
not crash once the signal wires were dropped. The ECO is therefore planned in
one session that drops the wires, keeps the SPEF as loaded, swaps Vt for
setup and adds buffers for hold, and writes its edits as a list
(``eco_plan.tcl``). A second session applies the list to the routed
database, builds the power grid from the strap plan, guides the touched nets
and the net that the flow's route left with a violation, and routes them
beside the others (``eco.tcl``).

.. list-table::
   :header-rows: 1

   * - step
     - setup (flow's extraction)
     - hold (flow's extraction)
     - edits
   * - routed top
     - -152.1 ps
     - -25.7 ps
     -
   * - Vt swaps for setup
     - -15.1 ps
     - -25.7 ps
     - 324 cells
   * - buffers for hold
     - -15.1 ps
     - -1.8 ps
     - 198 buffers, 592 pins on new nets
   * - detailed route of 389 nets
     -
     -
     - 788, 271, 260, 1, 0 violations, about 30 minutes on 14 threads

The M8 and M9 straps are now 2.0 um wide at a 6.4 um pitch, from 1.6 um at
12 um. Where the drop was measured at the index banks of run top-15, about
half of it lay between the bumps and M7, in the thin M9 and M8 mesh, where
each rail covered 13% of the area. The ECO builds the new mesh on the routed
top, and the floorplan builds it from now on.

Sign-off of run top-16
----------------------

Sign-off ran in parts on the ECO's database, then as a whole with
``--record`` on commit ``ef46cba``, which gave SIGNOFF OPEN: 25 checks
passed, and slack, clocks, electrical and mutants are open. The gate-level
runs first failed in every run from a random or all-ones start, because the
bench took a kill or verdict at the first two edges after power-up, before
the reset reached the core. The bench now takes no transfer before it has
seen the core in reset, and the check then passed 24 of 24 runs.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup at SS -20.6 ps (55 of 11,955 endpoints, TNS -319 ps, the worst
       from ``verdict_ready`` into the verdict queue); hold +2.5 ps at SS,
       +3.9 ps at TT, -3.7 ps at FF (31 endpoints, ``pair_data`` inputs);
       shift setup +5,364 ps
   * - electrical
     - 199 pins over the 320 ps slew limit at SS (worst 502 ps), 18 at TT,
       17 at FF
   * - clocks
     - clock-pin slew 73.6 ps at TT on 210 of 5,110 pins, the worst in the
       pair queue; one port register 68.2 ps from the mean arrival at SS;
       latency 690 ps and skew 121 ps at SS
   * - ir
     - VDD 1.39% (9.76 mV at index bank 2), VSS 1.51% (10.6 mV at index
       bank 3), against 2.0%
   * - power
     - 242.6 mW on the throughput run, 228.0 mW of it in the tiles and SRAMs
   * - drc, lvs, routing, grid
     - pass (DRC in 31 minutes)
   * - rtl, equiv, size, structure, crossings
     - pass
   * - placement, macros, parasitics, corners, sdc, constrained, exceptions
     - pass
   * - bench, coverage, gatesim
     - pass
   * - mutants
     - 25 of 30, as before

Hold at FF misses on the pair port's inputs. The ECO's repair, aimed at a
2 ps margin, left them 1.8 ps short on the flow's extraction, and sign-off
reads them at -3.7 ps. The setup misses are on paths that a Vt swap alone cannot
close. The next ECO should allow resizing for setup, repair slew, and repair
hold with a margin of about 8 ps.

The project's own checks on the same database:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift simulation
     - pass, 16 chains
   * - four-state reset
     - pass, 309 core and 56 ``reg_clk`` cycles checked
   * - layout check
     - SLVT 7.25% of 37,624 logic cells passes; utilization 45.3% fails
   * - flat timing, func
     - setup -47.1 ps at SS (``scan_in`` into a tile's first scan flop,
       which the functional constraints cut at the tile's pin), -20.5 ps
       into the tiles; hold -24.9 ps at SS and -33.5 ps at FF on fill and
       pair inputs
   * - flat timing, shift
     - setup +5,470 ps; hold -22.7 ps at SS and -28.6 ps at FF on the same
       inputs
   * - clock report, SS
     - the tile alone 320 to 375 ps of insertion, 55 ps of skew; flat, the
       top's registers at 732 ps mean and the tiles' at 675 ps, the tiles
       23 to 111 ps ahead of the top's mean

The flat port-input hold misses come from the reference. Flat timing counts
a port's budget from the mean clock arrival of all registers, 597.6 ps at SS
with the tiles' flops among them, and sign-off from the top's own, 689.5 ps.

Grouped SRAM spine on the narrow tile (top-17)
----------------------------------------------

Run top-17 is the flow of commit ``2de52ce`` on tile-7, with the spine of
study run top-17a and the verdict queue whose ready reaches five flops.

The first placement of this netlist, at the earlier density of 0.62, ended
at -174.8 ps with 32,562 cells: the start-data path from the pair queue's
read pointer to the load buses ran through a select of fanout 66 and a
19 fF wire. The placer's routing estimate counts the tiles' M1 to M6 as
blocked under every pin wire that crosses them on M7, so it reads 86% of its
bins as overflowed and stops with 20% overlap (GPL-0324). A run without the
routing estimate diverged in the same way. At a density of 0.70 the same
netlist placed at +2.3 ps with 31,068 cells and 52.2% top-logic
utilization, and that placement was kept.

.. code-block:: text

   cells 31068, cell area 4683.7 um2, spine rows 8965.4 um2, top-logic utilization 52.2%, SLVT 8.0%
   worst setup slack 2.3 ps, total negative slack 0.0 ps

The tree step's repair added 2,343 hold buffers (5,230 in top-16) and left
setup at +0.3 ps on its own estimate. Global routing ended with 28 of
overflow (M6 27), all over the north tiles. Detailed routing took 47 min 47 s
on 12 threads and ended with no violation.

Sign-off's timing group on the routed database before the ECO (``signoff run
signoff/dugong_np.toml -D final=build/dugong_np/results --only timing``):

.. code-block:: text

   fail slew/func/SS: 380 pins over; worst g_tile[11].u_tile/load_data[65] 0.5608 ns (at most 0.32)
   fail setup/func/SS: -0.13246 ns (at least 0), u_pair_queue.g_place[2].pair_q[144]$_DFF_P_/QN to u_dispatcher.g_bus[2].u_bus.data_q[5]$_DFF_P_/D; 111 of 11958 endpoints miss
   fail hold/func/SS: -0.024878 ns (at least 0), g_tile[11].u_tile/result_slot[1] to g_capture[2].u_capture.slot[7]$_DFF_P_/D; 22 of 11956 endpoints miss
   fail hold/func/FF: -0.043813 ns (at least 0), g_tile[9].u_tile/result_slot[1] to g_capture[1].u_capture.slot[7]$_DFF_P_/D; 52 of 11956 endpoints miss

The clock check passed port skew and failed clock-pin slew:

.. code-block:: text

   fail slew/func/TT: 167.13 ps (at most 60), u_dispatcher.g_bus[2].u_bus.issue_valid[3]$_SDFF_PN0_/CLK; 708 of 5111 pins over

The tree's leaves of the third load bus reach its flops over the SRAM
group, where no buffer can stand, so the 16-sink, 20 um clusters did not
keep their wires short there.

The slew misses are new to sign-off, not to the layout: the tile's views now
carry the 320 ps limit at their inputs, and the load-bus nets reach the tile
pins with up to 560.8 ps. The setup misses are the start data into the third
load bus, whose flops stand above the SRAM group, and the hold misses are
the tiles' result outputs into the result capture.

The timing ECO planned, on the flow's extraction:

.. code-block:: text

   worst slack max -132.5
   worst slack min -43.8
   [INFO RSZ-0034] Found 87 slew violations.
   [INFO RSZ-0038] Inserted 154 buffers in 87 nets.
   [INFO RSZ-0051] Resized 49 instances: 9 up, 0 up match, 0 down, 40 VT
   [INFO RSZ-0032] Inserted 531 hold buffers.
   worst slack max 0.0
   worst slack min 1.0
   eco plan: 60 cells swapped, 50 moved, 685 buffers, 2199 pins connected

Its detailed route on the routed top started from 73,740 violations, where
run top-16's had started from 788, and stopped four times with
``DRT-1231`` on the SE or SI pin of a scan flop whose net it had not
touched. The ECO now destroys that net's wire and routes again, but each
restart repeats the whole route. The fourth stop came on a load-bus flop's
SE pin, and the ECO was then stopped. The ECO's route is the next work: the cause of
the 73,740 first-pass violations, and routing the pins that lose their
access without restarting.

A whole sign-off run of the same database (``-D final=build/dugong_np/results
-j 6``, without ``--record``) passed lock, placement, size, design,
structure, grid, equivalence, crossings, parasitics, corners, macros,
routing, the 16 bench runs, power, LVS, the constraint checks, coverage, RTL
and the 24 gate-level runs, with slack, electrical and clocks open as above.
Its IR check failed:

.. code-block:: text

   fail drop/VDD: 2.1887 % (at most 2), 15.3 mV at u_memories.g_bank[2].u_index.u_macro (263.326, 220.176)
   error drop/VSS: power.sources: ['M9', 65.6, 445.3] lies on no wire of VSS

The bump points were still those of the 453.60 um outline, and one VSS
point now lies beyond the mesh. They were generated again for the new
outline (351 VDD and 312 VSS points). The VDD drop sits at the index banks,
which now draw their current together at the east end of the spine.

With the new points (``signoff run signoff/dugong_np.toml -D
final=build/dugong_np/results --only ir`` on commit ``e0c0848``):

.. code-block:: text

   fail drop/VDD: 2.3493 % (at most 2), 16.4 mV at u_memories.g_bank[2].u_index.u_macro (263.326, 220.176)
   pass drop/VSS: 1.2699 % (at most 2), 8.89 mV at u_memories.g_bank[3].u_index.u_macro (272.722, 219.792)

Run top-16, with the banks spread over the spine, read 1.39% and 1.51%.
Below M7 each index bank is fed by one M5 strap of each rail, and the group
puts four of them within 40 um; more M5 and M6 straps over the group, or
bump pads centred on it, are the next fix.

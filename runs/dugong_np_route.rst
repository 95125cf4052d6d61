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

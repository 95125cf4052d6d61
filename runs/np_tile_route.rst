np_tile clock tree, routing and sign-off
=======================================

The tile is built by ``make np_tile-views`` into ``build/np_tile``: the same
placement as tile-4, then the clock tree, global and detailed routing, fill,
the final report and the GDS, and a timing view for each corner. Run tile-5
was made on commit ``588fe09`` with the clock-tree and route settings of
``687a097``, and judged by ``signoff run signoff/np_tile.toml``.

Clock tree
----------

The tree is built on LVT buffers of 4, 8 and 12 drive, with clock wires
estimated on M5. Repair after the tree reads the flow's constraints again and
keeps 15 ps of hold margin, because flat timing reads a few ps worse inside a
tile. Most hold misses were on scan links between the register file's gated
slots and the free flops:

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 1640 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2242 hold buffers.

Routing
-------

Global routing had no overflow, with M2 and M3 at 53% and 55% and M6 at 5%.
Setup at global route was -16.0 ps into ``u_regfile.read_select`` and repair
took it to +2.2 ps. Detailed routing started from 19,138 violations and
ended clean after 1 h 16 min on 8 threads:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19138.
   [INFO DRT-0199]   Number of violations = 4921.
   [INFO DRT-0199]   Number of violations = 338.
   [INFO DRT-0199]   Number of violations = 0.

The final report wrote the netlist with 182 instances that carried their
nets' names (the scan-enable buffers), which no Verilog reader accepts. The
final stage now renames them (``flow/common/rename_clashes.tcl``) before it
writes the netlist, the DEF and the SPEF.

Sign-off (tile-5)
-----------------

The first whole run gave 23 checks passed and failed ``structure``,
``electrical``, ``rtl`` and ``record``:

.. code-block:: text

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": load_addr[0]
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out
   fail registers: 604 of 5185 registers' next states differ from the RTL
   note: 356 registers of the RTL have no partner
   error run: runs/signoff.csv has no row for np_tile

``load_addr[0]`` is always 0 because a load writes an even entry and the next
one, so it is listed under ``[[allow]]`` with that reason. ``scan_out`` is
driven by the last scan flop, which the stitch joins to the port after global
placement, so no port buffer was put in. In the RTL check, 356 registers of
the RTL and 348 of the netlist found no partner by name, most of them the
lanes' ``difference_select`` and job registers, and the 604 registers that
read them could not be proved equal. Synthesis has renamed or re-encoded
those registers, and which of the two it did has not been worked out. Both
stay open.

.. list-table::
   :header-rows: 1

   * - figure
     - tile-5
   * - setup slack, SS, functional
     - +4.4 ps
   * - hold slack, FF
     - +7.9 ps
   * - clock latency and skew, SS
     - 330 ps, 29.9 ps
   * - placed cells, cell area
     - 40,271, 6,007.6 um2
   * - utilization (cells, taps and macros over the core)
     - 61.7%
   * - SLVT share of the routed netlist
     - 15.9%
   * - power at TT on the throughput run
     - 15.1 mW
   * - static IR drop
     - 0.43% (limit 0.5%)
   * - router violations, DRC
     - 0, 0 judged

The DRC deck ran on 36 of the die's 105 windows, as sign-off draws them. LVS
on ASAP7 traces the GDS's metal and vias to the cells' pins and extracts no
device.

Rebuild with the RTL's encoding and scan port buffers (tile-6)
--------------------------------------------------------------

Run tile-6 rebuilds the tile from synthesis with the fsm pass turned off
(``-nofsm``), so that every lane register keeps the RTL's encoding and name,
and with a buffer put on any scan port that reaches its flop directly once
the chain is stitched (``flow/common/scan_port_buffer.tcl``). Both
``scan_in`` and ``scan_out`` got one:

.. code-block:: text

   scan port buffer: scan_in buffered by scan_in_port_buffer
   scan port buffer: scan_out buffered by scan_out_port_buffer
   scan stitch: 5281 flops in one chain, bands of 1.91 um, enable tree 3 levels

Synthesis gave 37,916 cells (278 fewer), so the outline, which follows the
cell area at 60% utilization, became 48.384 x 198.72 um (9,614.9 um2, from
10,032.9). Global routing had no overflow, and detailed routing went from
17,707 violations to none in 1 h 17 min on 8 threads. The whole sign-off
run, then run again with ``--record`` to take the new outline into
``runs/signoff.csv``, gave:

.. code-block:: text

   PASS  rtl          6 of 6 items passed, 286 s
   PASS  electrical   13 of 13 items passed, 94 s
   SIGNOFF PASS np_tile: 26 passed; not applicable: frozen, macros, antenna,
   rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile-5
     - tile-6
   * - setup slack, SS, functional
     - +4.4 ps
     - +10.7 ps
   * - hold slack, SS, TT, FF
     - +7.9 ps (FF)
     - +30.6, +19.6, +12.0 ps
   * - clock latency and skew, SS
     - 330 ps, 29.9 ps
     - 324 ps, 53.5 ps
   * - clock-pin slew, TT
     -
     - 35.5 ps
   * - synthesized cells, placed cells
     - 38,194, 40,271
     - 37,916, 40,278
   * - cell area, utilization (project's check, routed)
     - 6,007.6 um2, 61.1%
     - 6,017.0 um2, 63.9%
   * - SLVT share of the routed netlist
     - 15.9%
     - 10.7%
   * - power at TT on the throughput run
     - 15.1 mW
     - 15.0 mW
   * - static IR drop
     - 0.43%
     - 0.48% (limit 0.5%)
   * - router violations, DRC
     - 0, 0 judged
     - 0, 0 judged
   * - mutants caught
     - 
     - 90% (two survivors in control logic)

The project's own checks on this run passed: the scan shift simulation
(5,281 flops, ``scan_out`` repeats ``scan_in`` after exactly 5,281 shifts),
the four-state reset simulation, the layout check (SLVT and utilization) and
the register-file read report (select to read data +376.6 ps, read data to
its flop +10.7 ps, into the lane operand flops +305.9 ps, at SS with OCV).
The outline moved after the RTL freeze, because the tile's floorplan sizes
the core from the synthesized area. The frozen outline is not held by a
check.

Narrow tile with LVT clock gates (tile-7)
-----------------------------------------

Run tile-7 is the tile of commit ``fa29dbe``: the coplanar touch terms are
gone (45 flops fewer), the clock-gate wrapper names the LVT gate, and the
outline is 46.656 x 198.72 um, one step of the tile grid narrower, for the
1.6:1 die. The core sits at 62.2% at synthesis and 61.3% placed (density
0.68). Global routing had no overflow. Detailed routing took 1 h 30 min on 8
threads, from 12,250 violations through 3,544, 2,933, 176 and 23 to 17 that
three guide and stubborn iterations held, all but one in a cluster of clock
gates of the engine's product registers, and then to none.

The tree's hold repair still added 1,960 buffers (2,242 in tile-6), and
global routing 186 more. The LVT gates took out the gated branches' lead at
FF, but most of the buffers serve the tile's hold margin of 15 ps.

The whole sign-off run on the routed tile (``signoff run
signoff/np_tile.toml -j 6 --record``, 870 s) failed on one check:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 143 s
           fail slew/func/SS: 14 pins over; worst place3699/A 0.3576 ns (at most 0.32), _39132_/B 0.3494 ns (at most 0.32)
   SIGNOFF FAIL np_tile (not signed off): 26 passed; failed: electrical

The 14 pins hang on three nets. The flow's repair before the tree met the
limit with the placement estimate, and the routed wires came out longer.
Every other check passed: setup +1.5 ps at SS, hold +8.0 ps, port skew 17.0
ps (limit 46.9), clock-pin slew 25.9 ps at TT, IR drop 0.45% (VSS), power
14.6 mW, DRC, LVS and the 12 bench runs.

The tile now has an electrical ECO of its own (``make np_tile-eco``), built
as the top's: a planning session on the routed tile's extraction repairs
slew and capacitance with a 15% margin and writes the edits, and a second
session applies them to the routed database and routes the touched nets
again. On tile-7 it buffered the three nets with six buffers. Detailed
routing in the ECO stopped twice with ``DRT-1231`` on the SE pin of a scan
flop that the edits did not touch; the ECO now destroys that net's wire too
and routes again, up to five times.

Vt-swap ECO (tile-7e)
---------------------

The buffered ECO did not converge in routing (300, then 230 violations a pass
of 18 minutes). The 14 pins lie on two nets, not three: ``_09013_``, driven by
``_37231_`` (AND3x1, RVT), and ``_08955_``, driven by ``_37138_`` (NOR2x1,
RVT). Each runs about 70 um from the engine's datapath up to a buffer at
``place3699`` or ``place3703``. On the routed tile, with sign-off's SS
extraction loaded in a session of its own, a swap of the two drivers to LVT
brought the worst pin from 357.6 ps to 295.2 ps, and to SLVT 259.8 ps. A swap
of Vt keeps the cell's footprint and pins, so the routed wires stand.

The tile's ECO plan now swaps the driver of each net over the slew limit one
Vt faster, round by round, and the ECO routes nothing when no net is touched:

.. code-block:: text

   eco plan: round 1, 2 drivers of nets over the slew limit
   eco plan: _37231_ from AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_L
   eco plan: _37138_ from NOR2x1_ASAP7_75t_R to NOR2x1_ASAP7_75t_L
   eco plan: round 2, 0 drivers of nets over the slew limit
   eco: 2 cells swapped in Vt, 0 resized, 0 buffers added, 0 nets to route again
   eco: no net touched, the routed wires stand

The ECO's results are the tile's final ones. Its whole sign-off run
(``signoff run signoff/np_tile.toml -j 4 --record`` on commit ``74dfcca``)
passed:

.. code-block:: text

   SIGNOFF PASS np_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - tile-7
     - tile-7e
   * - worst slew at SS
     - 357.6 ps (14 pins over)
     - within 320 ps
   * - setup slack at SS
     - +1.5 ps
     - +1.5 ps
   * - hold slack
     - +8.0 ps
     - +8.0 ps
   * - power at TT
     - 14.6 mW
     - 14.6 mW
   * - verdict
     - SIGNOFF FAIL (electrical)
     - SIGNOFF PASS

The project's own checks on tile-7e: scan shift PASS (one chain of 5,236
flops), four-state reset PASS, register-file read PASS (+365.1, +13.3 and
+302.6 ps), SLVT share 9.80% PASS, and utilization 65.3% routed against the
starting 60% +- 5, which fails.

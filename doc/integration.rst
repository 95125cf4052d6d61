dugong-np integration notes
===========================

``dugong_np`` is the narrow-phase collision unit that you place between the
broad-phase block and the planner. It is one hard macro, 12 instances of the
hardened tile ``np_tile`` under a control top that holds the pair queue, the
transform lane, the tracker, the register port and eight SRAMs. You place
``dugong_np`` alone. The tile's views come with it because the top's netlist
and GDS instantiate the tile. What is seen at the ports and registers is given
in *dugong-np interface*, and the design itself in *dugong-np specification*.

Release 1.1 is signed off: both levels pass the sign-off command's whole
run, the tile as run tile-9 and the top as run top-27 after its ECOs, and
flat timing across the hierarchy, the clock report, the scan shift runs, the
four-state reset runs and the layout checks pass on the same netlists. Its
views are built from the commit tagged ``1.1``. This tree builds release
1.2 (section `Release 1.2`_), whose top was laid out again as run top-29,
with its timing, Vt and hold ECOs, and passes the sign-off command at both
levels. It has no tag, since no clean clone of one commit has rebuilt it.
The figures below are release 1.1's where a table names top-27, and release
1.2's where it names top-29.
What stays open is listed under `Known misses`_.
Figures in this document carry the name of the run that measured them, as
listed in *Runs*.

Outline and pins
----------------

The block is a rectangle of two rows of six tiles, the north row as drawn and
the south row mirrored, with a spine of top logic and SRAMs between the rows.
Every pin sits within the spine's height on the west and east edges, or near
the middle of the north and south edges. The abstract obstructs
every layer from M1 to M9 over the whole outline, so you route nothing across
the block. You reach its signals at the edges and its supply at the bumps.

The table holds every figure that the outline sets, as measured in run
top-27, whose floorplan is that of run top-17.

.. list-table:: Outline, run top-27
   :header-rows: 1

   * - item
     - value
   * - die
     - 279.936 x 447.66 um, 125,316 um2, 1.599 : 1
   * - tile
     - 46.656 x 198.72 um
   * - spine, between the tile rows
     - 50.22 um high, from y = 198.72 to 248.94 um
   * - SRAM group
     - the spine's east end, from x = 156.3 um to the east edge
   * - pair stream and kill, west edge
     - y = 199.3 to 248.4 um, on M4 and M6
   * - verdict, east edge
     - y = 207.1 to 240.6 um, on M4 and M6
   * - fill, north edge
     - x = 106.2 to 130.6 um, on M7
   * - scan, clocks, resets and register port, south edge
     - x = 79.2 to 140.0 um, on M7

Each pin is a rectangle at the die edge on the layer given. The north and
south pins are on M7 at its wire width, and their wires cross the tiles on M7,
which the tiles leave free. The west and east pins alternate between M4 and
M6. The exact shapes are in the LEF abstract.

The keep-outs that the floorplan needs lie inside the outline, around each
SRAM and along the spine's edges, so the block needs none outside it. Leave
room at the four pin spans for your wires to reach the pins.

Power
-----

The tiles carry their power on M6 straps, which the top's M7 straps cross and
join. The top brings M5 to M7 straps down to the tiles and the SRAMs, and its
M8 and M9 straps form a mesh over the whole block. Both are 2.0 um wide at a
6.4 um pitch with VDD and VSS alternating, M8 running east to west and M9 north
to south.

Power enters at a bump array over the block. Each rail's pads of 16 um stand
on a 50 um grid, and the VSS grid is offset from the VDD grid by 25 um in each
direction. Every pad whose centre lies on the block feeds it, 54 for VDD and
40 for VSS, including the VDD column at x = 275 um whose pads reach 3 um past
the east edge over the index banks. The static drop was analysed with every pad modelled
as three points on each M9 strap of its net that passes under it. The points
are listed under ``power.sources`` in the top's sign-off configuration, and
your bump plan must feed at least those straps. Each SRAM counts 3 mW in the
analysis.

The specification's static drop limit of 2.5% per rail is shared between the
two levels, since their drops add. The analysis holds the bump points at the
nominal voltage, so the whole 2.5% lies between the bumps and the cells, and
any drop ahead of the bumps (package, bumps and your own grid) is outside it.
Your supply budget must bring the nominal voltage to the bump points.

.. list-table:: Static drop
   :header-rows: 1

   * - part of the path
     - share of 2.5%
     - measured
     - run
   * - inside the tile, from its M6 pins
     - 0.5%
     - 0.44%
     - tile-9
   * - the top, from the bumps to the tiles' pins and its own cells
     - 2.0%
     - VDD 1.74%, VSS 1.27%
     - top-27
   * - ahead of the bumps
     - none
     -
     -

The LEF abstract lists VDD and VSS with the shapes where the top's grid meets
the die edge (M8 strap ends on the west and east edges, and M1, M2 and M6
rails). It does not list the M9 straps that the bumps land on.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - uncertainty (hold, setup)
     - relation
   * - ``clk``
     - 937.5 ps
     - 10 ns
     - 8 ps, 28 ps
     - taken from the LPDDR5X interface at 1:8
   * - ``reg_clk``
     - 5 ns
     - 10 ns
     - 8 ps, 28 ps
     - asynchronous to ``clk``

``rst_n`` and ``reg_rst_n`` are asynchronous and active low, and each enters a
two-flop synchronizer in its own domain, so you need not synchronize them. You
may assert and release them in any order. Keep both clocks running while a
reset is low, and hold each reset low for at least 16 cycles of its own clock
(*dugong-np interface*, section Resets). A core reset alone clears every query,
counter and the pose while the register port keeps running, and a
``reg_clk`` reset alone idles the register port while the core keeps its
state. The outcome of each reset in each phase of a register access is given
in the same document, section Reset during a register access. The minimum
length holds at power-up too.

The block's constraints bound the path from each reset pin to its
synchronizer to one period of its clock, so you only need to bring the resets
to the pins.

Port budgets
------------

Every functional input enters a flop and every functional output leaves one.
A budget is the time that your side of a path may take, counted from the
clock edge at the block's registers. The block assumes that a
``BUFx4_ASAP7_75t_R`` drives every input, the clocks included, and that every
output drives 10 fF. Every minimum delay is 0.

.. list-table:: Port budgets (ps, input and output alike)
   :header-rows: 1

   * - ports
     - clock
     - func
     - shift
   * - ``pair_valid``, ``pair_ready``, ``pair_data``, ``kill_valid``, ``kill_query``
     - ``clk``
     - 609
     - 4,000
   * - ``fill_valid``, ``fill_ready``, ``fill_data``
     - ``clk``
     - 420
     - 4,000
   * - ``verdict_valid``, ``verdict_ready``, ``verdict_data``
     - ``clk``
     - 375
     - 4,000
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``clk``
     - 375
     - 4,000
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2,000
     - 4,000
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``reg_clk``
     - 2,000
     - 4,000
   * - ``rst_n``, ``reg_rst_n``
     - none
     - no input delay
     - no input delay

In the functional mode, the pair stream and kill take 65% of the period
outside, which leaves 328.5 ps inside, and the register port takes 40% of its
period. In the shift mode every port takes 40% of the 10 ns period. The
functional constraints cut the path from ``scan_in[11:0]`` into each tile's
first scan flop, whose scan input is deselected while ``scan_en`` is low.

The budgets count from the mean clock arrival at the block's registers,
measured from the edge at the clock pin. Sign-off puts it at 587.5 ps for
``clk`` at SS (run top-27). Your flops on these paths must see their clock
about as late, or you take the difference from the budget. The standalone
constraints give the arrival as the early and late arrival at the register
nearest the mean, as below.

.. list-table:: Clock arrival at the reference register, ``dugong_np``, run top-27 (ps, early and late)
   :header-rows: 1

   * - corner
     - ``clk``
     - ``reg_clk``
   * - slow
     - 549.6, 623.9
     - 190.9, 218.8
   * - typical
     - 407.8, 461.5
     - 143.2, 164.3
   * - fast
     - 328.8, 371.5
     - 119.6, 136.9

The tile's own constraints give every port 60% of the period outside, since
every tile port is registered at the tile's edge. You need them only if you
time the tile alone.

Scan
----

The block has 16 chains, which shift at 100 MHz in the shift mode with both
clocks at 10 ns and ``scan_en`` held at 1. The rule on ``scan_en`` is given in
*dugong-np interface*, section Scan. In short, you stop both clocks while
``scan_en`` changes, and hold both resets low across a fall of ``scan_en``
that meets running clocks. Chains 0 to 11 run from
``scan_in[i]`` through tile ``i`` to ``scan_out[i]``. Chains 12 to 14 hold the
top's ``clk`` flops and chain 15 its ``reg_clk`` flops, so no chain mixes
clocks. Every chain captures on the rising edge.

The library's scan flop has only an inverted output, so a chain inverts at
each flop. The hand-off's scan table gives for each chain its ports, length,
clock, edge, mode and whether data arrives at ``scan_out`` inverted. It is
generated from the scan definitions and the routed netlists, which it checks
link by link.

.. list-table:: Scan chains, runs tile-9 and top-27
   :header-rows: 1

   * - chains
     - flops each
     - clock
     - inverts end to end
   * - 0 to 11
     - 5,236
     - ``clk``
     - no
   * - 12 to 14
     - 1,678
     - ``clk``
     - no
   * - 15
     - 86
     - ``reg_clk``
     - no

Views
-----

``make`` builds both levels and writes their views to ``build/handoff/NAME``
(``make handoff-np_tile`` and ``make handoff-dugong_np`` for one level). The
hand-off target then loads the views of each level together and fails on any
error, as described under `Loading the views`_.

.. list-table:: Views of each level (NAME is ``np_tile`` or ``dugong_np``)
   :header-rows: 1

   * - file
     - content
   * - ``NAME.gds``
     - the routed layout
   * - ``NAME.lef``
     - abstract with signal pins on their layers, supply pins and obstructions
   * - ``NAME_slow.lib``, ``NAME_fast.lib``, ``NAME_typical.lib``
     - timing models from the routed database, one corner a session
   * - ``NAME.v``
     - routed netlist
   * - ``NAME.spef``
     - parasitics of the routed netlist
   * - ``NAME_func_CORNER.sdc``, ``NAME_shift_CORNER.sdc``
     - standalone constraints of each mode at each corner
   * - ``NAME.scandef``, ``NAME_scan.txt``
     - scan definitions and the scan table
   * - ``NAME_corners.txt``
     - corner table
   * - ``np_tile_regfile_read.rpt``
     - the tile's register-file read at SS, copied in by ``make signoff``

The top's GDS holds the tile's own layout as the cell ``np_tile``, placed 12
times, and the loader checks that it matches the tile's GDS. The kit gives the
SRAMs as abstracts without layout, so ``fakeram_256x64`` and
``fakeram7_256x32`` are empty cells in the GDS, placed four times each. You
merge their layout, if you have one, by cell name. The top's netlist
instantiates the 12 tiles and the 8 SRAMs.

.. list-table:: Corners
   :header-rows: 1

   * - corner
     - process
     - voltage
     - temperature
     - used for
   * - slow
     - SS
     - 0.63 V
     - 100 C
     - setup and hold
   * - fast
     - FF
     - 0.77 V
     - 0 C
     - hold
   * - typical
     - TT
     - 0.70 V
     - 25 C
     - power

ASAP7 has one set of extraction rules, so the flow writes one extraction, and
the same SPEF serves every corner. Each standalone constraint file counts its
port budgets from the clock arrival at its own corner, which is why the
constraints come by corner as well as by mode. The files are generated from
the project's constraints on the routed design. Every value in them is a
number, and a comment gives the source of each budget and arrival.

Two details of the views need care:

- The Liberty views list the supply pins VDD and VSS as plain inputs without
  arcs. Leave them unconnected in a timing netlist.
- The kit's clock gate conditions its clock arc on ``ENA + !ENA & SE``. With
  ``scan_en`` held at 1 in the shift mode, OpenSTA then passes no rising edge
  through the gate and leaves every gated register unclocked. The hand-off's
  scripts read the kit's register views with that condition removed, and you
  must do the same to time the shift mode in OpenSTA.
- Each Liberty view holds one table for each arc, the delay of the max
  analysis. Within one corner the min analysis is about 3% faster, because
  the kit gives each input pin a capacitance range and the min analysis
  takes its low end. Hold that a level above reads from a view's outputs is
  therefore optimistic by about 3% of the clock-to-output arc: 6.2 ps on the
  worst path out of a tile at FF in run top-18. Time hold into your
  registers from the block's outputs flat, or keep that much margin there.

Estimates
~~~~~~~~~

The SRAMs have typical views only (218 ps clock to output). Every corner uses
them, and the constraints derate their cells by 10% early and late in place
of the 5% that every other cell gets, as sign-off requires for any instance
that has only a typical view. Every slack on a path into or out of an
SRAM is therefore an estimate, as is every power and drop figure that counts
the SRAMs at 3 mW each.

Loading the views
~~~~~~~~~~~~~~~~~

For each level, mode and corner, the hand-off target reads in OpenSTA the
kit's cells, the tile's abstract and Liberty view where the level holds tiles,
the level's netlist, SPEF and constraints. It fails on any warning or error in
reading them, on a constraint that matches no object, on an unconstrained
endpoint or an input without a delay other than the two resets, which must be
bounded by ``set_max_delay``, and on a net without parasitics. It then matches
the level's abstract and Liberty view to its netlist port by port. KLayout
reads the GDS, checks its single top cell against the abstract's size, and for
the top checks the 12 tiles against the tile's GDS. ``make handoff-bad`` shows
the loader failing on a broken copy of the tile's views.

On run top-27 after its ECOs, the loader, which times the top with the
tile's Liberty views and the flow's SPEF, reads a setup slack of +15.0 ps at
SS and a hold slack of +2.4 ps at FF. Sign-off reads +12.0 ps and +2.4 ps
with its own extraction.

Register-file read and Vt share
-------------------------------

The specification fixes the tile's read from a registered index through the
register file to one cycle. At SS with 5% OCV and extracted parasitics, its
worst path runs from ``u_regfile.read_select[67]`` to
``u_regfile.read_data[122]`` with +268.9 ps of slack, and the multiplier
operand flops that the read data feed a cycle later have +201.7 ps (run
tile-9, ``make regfile-read``). The report, which ``make signoff`` copies into
the tile's hand-off, gives the read as follows.

::

   Startpoint: u_regfile.read_select[67]$_DFF_P_
   Endpoint: u_regfile.read_data[122]$_DFF_P_
                     309.8  309.8   clock network delay (propagated)
                            906.5   data arrival time
                     264.3 1201.8   clock network delay (propagated)
                            1175.5   data required time
                             268.9   slack (MET)

.. list-table:: SLVT share of the routed netlists
   :header-rows: 1

   * - level
     - SLVT share
     - limit
     - run
   * - ``np_tile``
     - 2.79% of 36,688 logic cells
     - 28%
     - tile-9
   * - ``dugong_np``, own cells
     - 6.85% of 34,176 logic cells
     - 28%
     - top-27

Release 1.2
-----------

Release 1.2 changes the register map, the fetch's order against the fill
port, and ``fill_ready``, which can now fall after reset. The ports, pins,
outline, port budgets and timing modes stay those of release 1.1, and so
does the tile. The top is laid out again from the new RTL by the same
scripts, so its netlist, GDS, Liberty views and SPEF are new, and its pins
are placed by the same rules.

A pair now waits only for the fill words transferred before it. You can
stream the next pose's vertices into entries that no outstanding query uses
while the current queries run, and a pair whose robot triangle is cached is
not delayed by the stream. A fetch read that waits for a fill write takes
``fill_ready`` low for a cycle, 4 cycles in a row at most, so that no stream
delays a read by more than 4 cycles. While uncached pairs meet a stream,
the port can therefore take as few as one word in three cycles (one in two
with vertex words alone), and your fill source must hold its words through
those cycles. *dugong-np interface* (section Where requests meet) gives the
bounds. Release 1.1 took one word in every cycle and stopped every pair
fetch for as long as a stream lasted.

For software, the map changes as follows. *dugong-np interface* (section
Registers) gives the exact rules.

.. list-table::
   :header-rows: 1

   * - register
     - release 1.1
     - release 1.2
   * - ``ID``
     - 0x4E50_0100
     - 0x4E50_0101
   * - ``CONTROL[1]``
     - ignored, reads 0
     - ``FREEZE``: while 1, no counter counts
   * - counters 0x010 to 0x02C
     - read-only, wrap at 2^32
     - writable, saturate at 0xFFFF_FFFF

The figures of release 1.2's top that you integrate against, from the
sign-off command's run on top-29 after its ECOs, beside release 1.1's:

.. list-table::
   :header-rows: 1

   * - figure
     - top-29 (release 1.2)
     - top-27 (release 1.1)
   * - clock insertion at SS, skew, port skew
     - 588.1 ps, 88.6 ps, 29.0 ps
     - 587.5 ps, 141.3 ps, 25.7 ps
   * - static IR drop on VDD
     - 1.74%
     - 1.74%
   * - power, TT, workload run
     - 215.1 mW
     - 217.3 mW
   * - worst setup and hold inside the block
     - +1.8 ps at SS; +5.3 ps at FF
     - +12.0 ps; +2.4 ps at FF

Read ``ID`` to tell the releases apart. A driver written for release 1.1
that clears the counters with 0xFFFF_FFFF, or with any value whose bit 1 is
set, freezes them on release 1.2, and they stay frozen until a ``CONTROL``
write with bit 1 at 0. Clear with 0x1. To sample the counters in traffic,
write 0x2, read the eight counters, then write 0x0 to go on counting, or 0x3
to start again from 0 and stay frozen. The event in the cycle of each such
write is lost, so the counters of one sampling window add up exactly only
over windows that you freeze while no pair is in flight.

Known misses
------------

No check fails on release 1.1 or on release 1.2 as laid out in run top-29.
Release 1.2's setup at SS inside that block is +1.8 ps, on a path of the
fetch. Release 1.2 with the eight-pair queue is laid out again as run
top-30, which fails one sign-off item, so the figures in this document are
top-29's unless they name top-30. The table gives the
weaknesses that touch integration, each with the run that measured it.

.. list-table::
   :header-rows: 1

   * - item
     - figure
     - cause
     - run
   * - hold out of the tiles, views against flat
     - the tile's views read hold from a result output into the capture 9.6 ps better than the flat netlist
     - the views' clock-to-output arcs are the max analysis's delays, which within one corner lie about 3% above the min analysis's (the kit's pin capacitance ranges), and a view holds one table for each arc; the top's ECO holds the capture's flops to 12 ps more margin, and flat hold reads +15.9 ps at SS and +2.4 ps at FF on top-27, where the worst hold paths out of the tiles have +33.9 and +11.6 ps
     - top-18, top-27
   * - mutants
     - 26 of 30 caught over all modules, 16 of 20 in control logic (release
       1.1); 26 of 30 and 15 of 20 (release 1.2)
     - the survivors change no output that the interface defines; release
       1.2's four are proved so at the smallest scope that holds each
       (``make survivors``), one of them partly by a tile simulation
     - top-27, top-29
   * - port skew on top-30
     - one port register, ``u_robot_cache.g_entry[0].g_slot[1].vertex_q[13]``,
       clocked 52.6 ps after the port registers' mean at SS, 46.9 ps
       allowed; flat hold at FF out of the tiles 0.0 ps
     - the register sits late behind its vertex slot's clock gate, and the
       Vt ECO mends early port registers only
     - top-30 sign-off on ``bc2b695``
   * - sustained rate with misses on triangles whose vertices share a bank
     - 0.711 G full tests/s with a miss every two pairs and every triangle's
       three vertices in one bank, 0.649 to 0.676 with 512-word fill bursts;
       0.802 at worst with two vertices in one bank
     - a miss reads one vertex of a bank in a cycle
     - a variant of the bench's sustained sessions on the RTL of
       ``0aee7db``, not in the bench; design review row H2
   * - fill words skipped in a stream in index order
     - 57 of 573 cycles of the workload's 516-word burst
     - a read that waits one cycle still takes ``fill_ready`` low
     - bench of ``9eb46fe``, design review row G3

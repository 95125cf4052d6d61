dugong-np specification
=======================

dugong-np is the narrow-phase collision unit of a robot motion-planning
accelerator. It sits between the broad-phase block, which sends it candidate
pairs of triangles grouped into queries, and the planner, which takes one
verdict for each query. A query is one candidate arm pose checked against the
obstacle mesh, and it collides if any of its pairs collides.

The unit is built in ASAP7 at 1.0667 GHz (period 937.5 ps) as two levels. The
test tile ``np_tile`` is hardened once and placed 12 times. The control top
``dugong_np`` holds the eight SRAMs, the transform lane, the pair queue, the
dispatcher, the query tracker and the register port. What is seen at the ports
and registers is given in *dugong-np interface*, and the faults found in
reviews of this plan are listed in *Design review*.

Normal operation
----------------

You first fill the unit through the fill port. A pose header and three pose
rows load the rigid transform of one robot link. Each vertex word that follows
is transformed into the world frame and written to a vertex bank, and each
triangle word writes one index triple to an index bank. Obstacle triangles are
not stored: each pair carries its obstacle triangle in world coordinates.

Pairs then arrive on the pair port, one a cycle at most. Each names its query,
its robot triangle by index, and carries the obstacle triangle. The pair queue
reads the robot triangle's index triple and then its three vertices, and the
dispatcher loads the six vertices into a free slot of a tile and starts the
slot. The tile tests the pair and returns one result. The query tracker collects
the results of each query and sends a verdict when the query is decided.

A query collides as soon as one of its pairs collides. The tracker then sends a
kill to the broad-phase block, which stops sending pairs of that query, cancels
the query's tests in flight in every tile, and drops its queued pairs.

Data flow
---------

Fill
~~~~

The fill port takes one 64-bit word a cycle, except in a cycle after a
fetch read has waited for a lane write (section Pair intake and fetch). The
transform lane keeps one current pose, so a link's pose must come ahead of
its vertices. It computes ``R x v + t`` with nine 16 x 16 multipliers in a
pipeline, rounds to nearest with ties away from zero, saturates to 16 bits
and writes the vertex bank.
Vertex ``v`` lives in bank ``v[1:0]``, row ``v[9:2]``, and triangle ``t`` in
index bank ``t[1:0]``, row ``t[9:2]``.

Pair intake and fetch
~~~~~~~~~~~~~~~~~~~~~

The 168-bit pair bus is registered at the west edge. ``pair_ready`` leaves a
flop, so the port has a two-entry skid buffer behind its input flops. The
fetch unit reads the index triple, then the three vertices, one request queue
to each vertex bank, so three vertices in three banks are read in one cycle. A
small cache of fetched robot triangles serves consecutive pairs that share a
robot triangle, which is how the broad phase emits them.

A fill word is written to its SRAM in the fourth cycle after its transfer,
from the last of the transform lane's three stages. For the pair at its head,
the pair port marks the lane stages that hold fill words transferred before
that pair, and the fetch makes the pair see each of those writes. A pair that
misses the cache does not wait. Its index read keeps clear of a write to its
bank in either of the two stages nearest the SRAM, and its vertex reads come
three cycles after the lookup at the earliest, when every older write has
reached the SRAM. A pair that hits waits only while an older write will still
change a word that the entry has already read: the triangle's index word, or
one of its vertices once the entry has captured the index word. Such a wait is
3 cycles at most. Fill words transferred with the pair or after it never hold
its lookup, but their writes still take their banks ahead of its reads.

A cache entry is invalidated when a write reaches the SRAM that changes its
index word, or one of its vertices once the entry has captured the index
word. A write that lands before the entry reads a word is seen by that read.
In the cycle of the index capture, a vertex read goes only if the lane's
first stage is not writing that vertex, since that write lands after the
read, and the bank's arbitration then holds the read until the write has
landed. A pair therefore sees every fill word transferred before it.

A lane write takes its bank ahead of a fetch read. The fetch sends no read
into a cycle in which the lane writes the same bank, and the read waits. In
each cycle in which a fetch read waits for a lane write, the fetch takes
``fill_ready`` low for the next cycle, so the port skips a word there and
the lane has a cycle with no write. That cycle reaches the stage nearest the
SRAMs 3 cycles later, and the read is sent then, so a fetch read waits 4
cycles at most under any stream. An index read, which keeps clear of two
stages, still waits 4 at most, since it waits in the next cycle as well and
skips the word after. While no read waits, the port takes one word a
cycle.

For a pair that finds the fetch idle, a stream therefore adds at most 4
cycles through the index read and 4 through the vertex reads. The vertex
reads of one triangle need at most 4 cycles of waiting in all, even with
its three vertices in one bank, because each skipped word also clears the
bank for the reads after the one that waited. A stream of vertex words
alone or of triangle words alone adds 4 at most, and a stream of both kinds
8 at most. Fill words in index order write each bank at most once in any
four consecutive cycles, and add 4 at most (two for the index read, and
two for the vertex reads when an older word rewrites one of its vertices,
one otherwise). A pair whose triangle is cached, fetched and unchanged is
not delayed. Misses that follow each other during a stream in index order
are fetched at about one every two cycles instead of two every three,
because the word queue reads one triangle's vertices at a time.

The pair queue holds eight pairs and is sized for such waits. A pair takes
its place at the lookup and leaves at its issue, 5 cycles later for a miss
on an idle unit. With a miss every two pairs and a stream that writes one
vertex bank for many cycles, three misses in four have a vertex in that
bank and wait 4 cycles for it, so their pairs stay about 9 cycles. At 0.75
pairs a cycle that takes 7 places, and a queue of six stops the lookups
behind a waiting miss. Four cache entries hold the triangles of eight
places when the pairs come two to a triangle. A stream of pairs that each
miss is fetched more slowly than the tiles test, so the required rate
counts on at least two pairs to a fetched triangle.

Dispatch
~~~~~~~~

The dispatcher keeps a 4-bit free-slot mask for each tile. Three load buses
each serve a group of four tiles (bus ``g`` serves tiles ``2g``, ``2g+1``,
``2g+6`` and ``2g+7``) and carry two vertices a cycle, so a pair loads in three
beats. An issue command then starts the slot with the slot number and the tag
of the query's tracker entry. A slot is freed only by its own result.

Test
~~~~

The tile's register file holds 24 vertices of 48 bits, four slots of six, with
three read ports and two write ports. The engine runs slots in issue order. The
pair test is exact integer arithmetic with no division, defined in
`Pair test`_.

Retire
~~~~~~

The query tracker holds four entries in arrival order. Each result updates its
entry. On the first hit of a query the tracker queues a kill, broadcasts a
cancel with the entry's tag to every tile, and sets the entry's killed flag,
which makes the pair queue and the dispatcher drop the query's pairs and free
any slot loaded but not issued for it.

Verdicts leave in arrival order through a verdict queue. The oldest verdict not
yet sent enters the queue as soon as it is decided. A hit is decided once its
kill and cancel are on their ports, without waiting for the query to end at
intake or for its canceled results, so a broad phase that stops after a kill
and waits for the verdict gets it. A miss is decided once its query has ended
at intake and every one of its pairs has returned its result.

The verdict queue holds three verdicts, one in a staging register and two in
an output buffer, and a verdict reaches ``verdict_valid`` two cycles after it
enters. ``verdict_valid`` and the buffer's read pointer are flops, and
``verdict_data`` is the entry that the pointer selects. Because
``verdict_ready`` arrives late in the cycle, it updates only the pointer, the
buffer count and the valid and accepted flops.

An entry is freed, oldest first, when its verdict has been sent, its query has
ended at intake, its queued pairs are dropped or issued and every issued slot
has returned its result. Until then a killed entry keeps its flag and its tag,
so late pairs of the query are still dropped and a tag is never reused while a
result or a cancel for it can still arrive.

Pair test
---------

Let the robot triangle be ``T1 = (p1, q1, r1)`` and the obstacle triangle
``T2 = (p2, q2, r2)``. Coordinate differences are 17 bits, cross-product
terms 34 bits and distances and orientation values 53 bits, all signed and
exact.

1. The normals are ``N2 = (p2 - r2) x (q2 - r2)`` and
   ``N1 = (q1 - p1) x (r1 - p1)``. The distances are
   ``dp1 = (p1 - r2) . N2``, ``dq1``, ``dr1`` alike, and
   ``dp2 = (p2 - r1) . N1``, ``dq2``, ``dr2`` alike.
2. A triangle whose normal is the zero vector is degenerate. A pair with a
   degenerate triangle is a miss and does not count as a full test. A closed
   mesh covers the area of such a sliver with its neighbours.
3. If the three distances of either triangle are all positive or all
   negative, the pair is rejected on signs. It is a miss and does not count as
   a full test. Every other pair is a full test.
4. If ``dp1``, ``dq1`` and ``dr1`` are all zero, the triangles are coplanar
   and the 2D test decides.
5. Otherwise the vertices are permuted as the table below gives, so that
   ``p1`` and ``p2`` are each alone on their side of the other plane, and the
   two orientation values decide:
   ``o1 = (q2' - q1') . ((p2' - q1') x (p1' - q1'))`` and
   ``o2 = (r2' - p1') . ((p2' - p1') x (r1' - p1'))``. The pair collides when
   both are at most zero.
6. The coplanar test drops the axis of the largest component of ``|N1|``
   (x wins a tie with y or z, y wins a tie with z) and keeps the other two as
   ``(u, v)``: ``(y, z)``, ``(z, x)`` or ``(x, y)``. With
   ``orient(a, b, c) = (b.u - a.u)(c.v - a.v) - (b.v - a.v)(c.u - a.u)``, the
   18 orientations of each triangle's vertices against the other's edges
   decide. The pair collides when an edge of one triangle crosses an edge of
   the other at a point inside both, which is when the two ends of each edge
   have orientations of opposite sign against the other edge, or when a vertex
   of one triangle lies inside or on the other, which is when none of its three
   orientations is negative or none is positive. A vertex on an edge of the
   other triangle needs no separate touch test. Each of its three orientations
   is zero or a fraction between 0 and 1 of the orientation of that triangle's
   own vertices, so no two have opposite signs and the vertex counts as
   contained. Closed edges that meet in any other way, collinear overlaps
   included, put an end vertex of one edge on the other, so the two tests find
   every touching pair.
7. Touching counts as a hit.

A full test is 48 multiplier passes: 12 for the normals, 18 for the distances
and 18 for the two orientation values. Every pass is one s17 x s17 or
s34 x s17 product, so a 36 x 18 signed multiplier serves them all. A coplanar
pair adds 36 passes of s17 x s17.

.. include:: pair_test_table.rst

Throughput and latency
----------------------

Twelve tiles at one full test every 16 cycles give 12 x 1.0667 GHz / 16 =
0.800 G full tests/s, the required rate. Every stage ahead of the tiles must
therefore sustain 0.75 pairs a cycle: intake runs at 1.0, fetch at 1.0 on a
cache hit, each load bus at 0.33 against 0.25 needed, and the tracker takes a
result a cycle from each tile. A schedule shorter than 16 cycles is the only
margin.

A miss reads one vertex of a bank in a cycle, so the rate with misses counts
on the three vertices of a fetched triangle lying in different banks. The
pair queue covers a miss that waits for a fill stream (section Pair intake
and fetch), so a miss every two pairs still keeps the tiles busy with a
fill burst written in index order, bank by bank, or in blocks of 8 or 32
words to one bank, the orders that the workload run tries.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - functional period
     - shift period
     - uncertainty (hold, setup)
   * - ``clk``
     - ``clk``
     - 937.5 ps
     - 10 ns
     - 8 ps, 28 ps
   * - ``reg_clk``
     - ``reg_clk``
     - 5 ns
     - 10 ns
     - 8 ps, 28 ps

The core clock is taken from the LPDDR5X interface's 8,533 MT/s at 1:8, so the
fill stream needs no clock crossing. ``reg_clk`` is asynchronous to ``clk``.
The register port crosses as a request level and an acknowledge level, each
through a two-flop synchronizer and each returning to zero, with address and
data held stable while the request is high.

``rst_n`` and ``reg_rst_n`` are asynchronous inputs. Each enters a two-flop
synchronizer in its own domain, and all other flops reset synchronously,
because the library's scan flops have no asynchronous reset. Each reset alone
leaves the other domain running and returns only its own half of the register
handshake to idle.

Clock gates sit behind a wrapper whose enable is the functional enable, with
the synchronized reset added to it where the gated flops have a reset, and
with the cell's test enable on ``scan_en``. The flops that drive an enable are on
the ungated clock. The modes are ``func`` (``scan_en`` = 0) and ``shift``
(``scan_en`` = 1, both clocks at 10 ns). Chains never mix clocks.

Port budgets
~~~~~~~~~~~~

The broad-phase block drives the pair bus from its comparators across the
die, so the bus arrives 609 ps into the 937.5 ps period and leaves 328 ps for
the input flop's setup, wire and uncertainty. ``pair_ready`` and the kill port
must leave a flop and reach the pin within 328 ps. The fill port has 517 ps
and the verdict port 562 ps. The register port has 3 ns of its 5 ns period.

Memories
--------

.. list-table::
   :header-rows: 1

   * - banks
     - macro
     - size
     - holds
   * - 4 vertex banks
     - ``fakeram_256x64``
     - 16.72 x 42 um
     - 1,024 world-frame vertices, 48 of 64 bits
   * - 4 index banks
     - ``fakeram7_256x32``
     - 8.36 x 42 um
     - 1,024 index triples, 30 of 32 bits

Both macros are single-port, so each bank takes either a lane write or a fetch
read in a cycle, and the fetch keeps its reads out of the lane's write cycles. The Liberty views are typical only (218 ps clock to
output), so paths through them carry a 10% derate and figures that rest on
them are estimates. Each input pin needs about 50 ps of hold, so the pin side
of every SRAM leaves a lane for hold buffers. Every SRAM is placed upright,
because a FinFET process allows no 90-degree rotation of a macro.

Engine schedule
---------------

The engine shares its multipliers between three job streams, oldest slot
first: the tail of the current pair (orientation or coplanar rounds), the
normals of the next slot, and the distances. The normals and the distance
vectors have two banks each, so the next slot's normals are formed while the
current slot's distances run, and the next slot's sign test overlaps the
current pair's tail.

The table gives, for each value of the parameter ``MULTS``, the interval
between results in steady state with all four slots kept busy, in cycles of
``clk``. It was measured with the tile bench's throughput run at each value,
and at ``MULTS`` = 4 the coplanar interval with its schedule run, which
issues 48 coplanar pairs back to back.

.. list-table::
   :header-rows: 1

   * - ``MULTS``
     - rejection interval
     - full-test interval
     - coplanar interval
   * - 3
     - 9.9
     - 15.9
     - 28.6
   * - 4
     - 7.5
     - 12.9
     - 28.0
   * - 5
     - 7.4
     - 12.1
     - 27.7
   * - 6
     - 6.0
     - 10.9
     - 25.9

On an idle unit at ``MULTS`` = 4 the latencies are fixed. They count in cycles
from the pair's transfer cycle, or from the cycle of the issue at the tile's
port, to the cycle of the issue or to the cycle in which the result is on the
tile's result port.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - pair accepted to issue, robot triangle in the cache
     - 6
   * - pair accepted to issue, not cached, three vertices in three banks
     - 10
   * - pair accepted to issue, not cached, two vertices in one bank
     - 11
   * - pair accepted to issue, not cached, three vertices in one bank
     - 12
   * - issue to result, sign rejection or degenerate pair
     - 22
   * - issue to result, full test
     - 40
   * - issue to result, coplanar test
     - 47
   * - tile result to ``kill_valid``
     - 2, and up to 5 when four first hits arrive together
   * - last result of a miss to ``verdict_valid``
     - 4

One newer slot on the same tile can delay the result of an older pair by up to
4 cycles at ``MULTS`` = 4, coplanar pairs included, because a newer slot's
multiplier load that is already under way is not interrupted. Two or three
newer slots can delay a full or coplanar test further. In a random sample of
about 180,000 cases with one to three newer slots at random gaps, the worst
delays were 4 cycles for a rejection, 7 for a full test and 11 for a coplanar
pair. That sample is not exhaustive.

The required bounds are 16 cycles between full tests and 9 between
rejections at ``MULTS`` = 4 (21 and 9 at 3, 11 and 9 at 6). ``MULTS`` = 4 is
built. At 3 the rejection interval misses its bound, because a sign test is 30
passes, and a full-test interval of 15.9 cycles leaves no margin on the
required rate. At 6 the full-test interval is set by the four slots rather
than by the multipliers, and any extra reload delay in the top would push it
over 11.

A decided hit is on the tile's result port in the cycle after the engine
decides it, ahead of any miss or canceled result that waits.

Register-file read
~~~~~~~~~~~~~~~~~~

The read index is decoded one-hot and registered, and the read passes one
AND-OR level for each of the 24 entries into a read-data flop in one cycle.
The multiplier operands are differences of two vertices, so they are formed
from the read data in the next cycle and reach an operand flop one cycle
later. The read itself is one cycle, as the requirements fix it, but the
operand flop is not the read's own endpoint. The placed slack of the read at
SS with 5% OCV is +392.9 ps, and its worst path is reported with every
placement of the tile.

Cancel
~~~~~~

A cancel carries a tag and applies to the slots issued with that tag that the
engine has not yet decided, in the cycles given in *dugong-np interface*,
section Tile ports. A queued slot is skipped when it reaches the head of the
queue, and a slot waiting for its tail is skipped when it reaches the head of
the tail queue. A slot in progress runs to its decision and is then returned
as canceled. Every slot returns exactly one result.

Floorplan
---------

The die holds two rows of six tiles that abut, with a spine of top logic and
SRAMs between the rows. The north row is placed as drawn, with the tile's pins
on its south edge, and the south row is mirrored about the x axis, so every
tile's pins face the spine. There are no channels between tiles.

The eight SRAMs stand upright in one group at the east end of the spine, on
the south tile row. A macro turned by 90 degrees would put its fins and gates
across the rest of the die, which a FinFET process cannot make, so the
floorplan script allows only R0, R180, MX and MY and fails on any other
orientation. West of the group the spine is one region of logic over its full
height. The SRAMs block M1 to M4 only, so the wires to the east tile columns
and to the SRAM pins cross the group on M5 and M6, and 22 rows of logic run
above the SRAMs.

Outline
~~~~~~~

The die is six tiles wide and two tiles plus the spine high, and 1.6 times as
tall as it is wide. The spine must hold the 42 um SRAMs with their keep-outs
and edge rows, so its height is fixed near 50 um, and the tile's width follows
from its area. With ``w`` the tile width, ``A`` its area and ``s`` the spine
height, ``9.6 w^2 - s w - 2 A = 0``. For ``A`` = 9,413 um2 (the cells at 60%)
and ``s`` = 50.22 um this gives 46.98 um, which is rounded down to the tile's
grid (1.728 um), so that the die stays within its area goal. The tile's height
is then taken from the aspect ratio and rounded to its grid (8.64 um), and the
spine is the rest of the die's height, rounded to an even row count.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - tile cells after synthesis and scan
     - 5,648 um2
   * - tile outline, on the row, site and track grid
     - 46.656 x 198.720 um, 62.2% at synthesis
   * - die width, six tiles
     - 279.936 um
   * - spine height, 186 rows of 0.27 um
     - 50.22 um (42 um SRAM, 0.288 um and 1 um keep-outs, 22 rows above)
   * - die height, two tiles and the spine
     - 447.66 um
   * - outline
     - 279.936 x 447.66 um, 125,316 um2, 1.599 : 1 (goal at most 129,000 um2)
   * - SRAMs with keep-outs and their lanes
     - 156.3 um to 279.936 um of the spine
   * - rows left for top logic
     - 8,965 um2, with the spine's three outermost rows on each side dropped
   * - top-logic cells placed, with scan and repair
     - 4,700 um2, 52.4% against the 53% target (run top-17a)

The outline frozen with the RTL was 290.304 x 470.88 um (136,698 um2, 1.622 :
1). Sign-off now holds the die to the outline goal of 129,000 um2, and the
floorplan check holds the aspect ratio to 1.6 within 1% and the top-logic
utilization to 53% within 3 points.

The west end of the spine holds the pair and kill flops, with their pins on
the spine's west edge on M4 and M6. The verdict pins are on the east edge, in
the last SRAM's lane. The fill pins are on the north edge, and the register
port, scan, ``clk`` and ``rst_n`` pins on the south edge, all west of the die's
centre, where the spine holds logic. Their wires cross the tiles on M7, which
the tiles leave free, to port buffers in the spine.

The first vertex bank faces the logic region with its pins. The other seven
stand in mirrored pairs whose pin edges face one lane of 2.5 to 5 um, which
holds the hold buffers of both banks, about five for each input. The vertex
banks stand next to the logic, since their read data is the widest bus, and
the index banks east of them.

Layers and power
~~~~~~~~~~~~~~~~

The tiles route on M1 to M6 and bring their power to M6 straps every 8.64 um.
The top routes on M1 to M7 and over the tiles on M7 alone. M8 and M9 carry the
top's power, fed at a bump array with each rail's bumps 50 um apart, modelled
as points on the straps under each pad. Every pad whose centre lies on the die
feeds it, so the VDD column at x = 275 um, whose pads overhang the east edge
by 3 um, feeds the index banks from above. The static drop limit of 2.5% per rail
is shared as 0.5% inside the tile and 2.0% at the top, because the drops of the
two levels add. Every SRAM counts 3 mW in the drop analysis.

M9 is thin, so the mesh above M7 sets much of the top's drop. Its straps are
2.0 um wide, the widest that the rules allow, at a 6.4 um pitch with VDD and
VSS alternating, so each rail covers 31% of the area. With straps of 1.6 um
at 12 um the worst drop read 2.2% to 2.8% at the index banks, by bump array,
and about half of it lay between the bumps and M7.
The index banks draw the largest local current, and below M7 each is fed by
one M5 strap of each rail. Without the VDD column over them their drop read
2.35% (run top-17), and 1.69% with it.

The tiles' pins lie on M5 at their spine edge, under the tiles' own
obstructions, so each pin is reached by an M5 wire from the spine alone. The
spine's M5 straps therefore stop 0.71 um short of the tile edges and no M6
strap runs in that band. The spine's three outermost rows on each side hold
no cells, because their rails would reach no strap. The north and south pins
are drawn at the M7 wire width, since M7 takes rectangles only.

Clock tree
----------

The tile's tree is built on LVT buffers from its clock pin on the south edge.
In the routed tile (run tile-5) the registers see 330 ps of insertion delay at
SS with 30 ps of skew, and the timing views carry 277 to 317 ps at SS and 165
to 191 ps at FF as the tile's insertion delay.

The top's tree starts at ``clk`` on the south edge below the centre of the
spine and runs east and west along the spine to the tiles' clock pins, the
SRAMs and the top's flops. The tile's insertion delay, taken from its timing
views, is balanced against the top's flops, so the tile clock pins are
clocked about 265 ps ahead of the top's registers. The SRAM clock pins are
taken off the net before the tree is built and hung on the register tree
after it, because the tree builder would otherwise put them on a separate
macro tree that is clocked early. Each SRAM's clock pin loads 25 fF, so it
gets a BUFx12 of its own beside it, at the depth of the leaf buffers, and a
tile clock pin that shares a net gets the same.

The tree builder runs without its obstruction awareness. With it, the
builder moved 504 of 513 clock buffers into the spine's top rows, 22 um from
their loads on average, and 708 clock pins exceeded the 60 ps slew limit
(run top-17). Leaf clusters hold at most 16 sinks within 20 um, and after the
tree every leaf net wider than 20 um is cut in two with a copy of its buffer.

The clock-gate wrapper names the LVT gate, the Vt of the tree's buffers. An
RVT gate under LVT buffers, balanced at SS, ran about 90 ps ahead of the free
branches at FF, and the tile that was built with it took 2,242 hold buffers
at its tree. Scan links between gated and free branches also need hold
buffers, about 5,000 at the top when its chains were stitched by location
alone, so the top's chains now take the flops behind each clock gate
together (see Scan).

Scan
----

Scan flops replace the plain ones after floorplan, by the project's own
script, and chains are stitched by location after global placement. The
library's scan flop has only an inverted output, so each chain inverts at
every stage. Each tile has one chain of 5,285 flops. The top's core-domain
flops form chains 12 to 14, each no longer than a tile's, and the ``reg_clk``
domain has chain 15 to itself. Chains 0 to 11 are the tiles' chains, wired from
``scan_in[i]`` through tile ``i`` to ``scan_out[i]``.

The top cuts its core-domain flops west to east into three chains, and orders
each chain branch by branch: the flops behind each clock gate together, the
gates' groups from west to east, then the flops on the ungated tree. Within a
branch the scan links see almost no skew, so only the links between branches
can need a hold buffer.

Size
----

.. list-table::
   :header-rows: 1

   * - level
     - cells after synthesis
     - estimate
     - locked ceiling
   * - ``np_tile``, ``MULTS`` = 4
     - 38,194 (5,285 flops)
     - 27,000
     - 54,000
   * - ``dugong_np`` own logic
     - 30,771 placed (5,105 flops)
     - 16,000
     - 32,000

The tile came out at 38,194 cells with ``MULTS`` = 4 (32,563 at 3, 45,850 at 5
and 51,756 at 6). ``MULTS`` = 3 comes nearest the estimate, but it misses the
rejection bound, so 4 is built. The excess over the estimate is in the engine's
context registers: the tile holds 5,285 flops, 4.6 times the register file's
1,152. At the top, the nine 16 x 16 multipliers of the transform lane take
about 1,000 cells each.

RTL freeze
----------

The RTL is frozen at the state of commit ``76d977d``, from which both levels
are built and judged, with the outline above. A later change to the RTL
needs a reason from a report, a review or a failing test, and is made as an
ECO on the frozen design.

Verification
------------

The Python reference model in ``model/`` is the reference for every bench. It
computes the transform, the pair test and the query rules, and writes the
vectors in ``tests/cases/``. Its own tests compare the pair test with an exact
separating-axis test and check the committed vectors against a fresh
generation.

The top bench plays the model's scenarios through the pins and compares every
verdict bit for bit, counts kills, and checks the port protocols and the
source rules. It checks the cycle in which each hit verdict reaches
``verdict_valid`` against section Retire, exactly where ``verdict_ready`` let
the verdicts ahead of it leave on time, and elsewhere as at least two cycles
after its kill.

The workload run measures the full-test rate in windows of 1,024 cycles with
the pair source busy. One window has no fill word. Two others each hold a burst
of the next pose's 512 vertices to entries 512 to 1023, the first in index
order and the second in bank order (entries 512, 516 and so on to 1020, then
513). Most runs of pairs in these windows start on a robot triangle that is
not among the eight used last, so a cache of eight triangles or fewer misses
them and their vertex reads meet the burst's writes. Each burst word is offered in every cycle until it is taken,
and the cycles in which ``fill_ready`` is low must not exceed 4 for each vertex
read that can wait for the burst. After the workload the bench reads back the
512 vertices of the bank-order burst, with an obstacle plane through each
vertex in each axis, which touches its triangle and hits, and one a unit
beyond it, which is rejected. The bench builds these expected verdicts from its
own transform of the burst words.

The workload run then measures five sustained sessions, each after a core
reset. The fill port writes 32 robot triangles whose three vertices lie in
three banks, and the pair port then offers a pair in every cycle, in
queries of 16 pairs. Every pair needs a full test and none hits, and the
pairs come two to a triangle, each pair of pairs on a triangle that is not
among the eight used last, so every second pair misses the cache. Every
2,000 cycles a burst of 512 vertex words to entries 512 to 1023 is offered
in every cycle until it is taken. The sessions write the bursts in index
order, bank by bank, in blocks of 32 words to one bank and in blocks of 8,
and one session sends no burst. The rate is measured over 12,000 cycles,
which hold six bursts, after 1,000 cycles from the first pair. Each of the
six windows with a fill burst, the workload's two and the sustained
sessions' four, must give at least 0.8 G full tests/s, and the run reports
the lowest as its figure.

The rewrite run sends a one-pair query of an uncached triangle into fill
streams that write one bank in every cycle: vertex words to each of the four
vertex banks, triangle words to the pair's index bank, and the two kinds in
turn. Its latency from transfer to ``verdict_valid`` may exceed that of the
same layout on an idle unit, measured in the same run, by 4 cycles, or by 8
for the mixed stream. The run repeats the measurement in three streams in
index order, of vertex words, of triangle words and of the two kinds in turn,
each to entries that no query in flight reads. There the uncached pair may
take 4 cycles more than on an idle unit, and a pair whose triangle is cached
must take as long as on an idle unit. In every stream ``fill_ready`` must stay
high before the uncached pair and after its verdict, and be low in at most 4
cycles for each read of the pair that the stream meets. Where no pair is being
fetched, as in the mesh fill ahead of the workload's first pair, the fill port
must take one word a cycle.

Every run checks two rules of ``fill_ready`` outside the cycles in which a core
reset holds it low. It is never low for more than 4 cycles in a row. In each
run of cycles in which the bench offers a fill word in every cycle, it is low
in at most twice as many cycles as words are transferred, or in at most as
many when vertex words are the only words that write a bank. A low cycle comes
3 or 4 cycles after the word that caused it, so the words transferred in the
four cycles before the run are counted with it.

The tile bench plays the 3,000 tile vectors and measures the schedule. The
in-order retirement, kill and cancel rules are model-checked in Murphi
(``make model``).

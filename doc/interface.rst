dugong-np interface
===================

``dugong_np`` takes triangle pairs from the broad-phase block, tests each pair
in one of its 12 tiles and returns one verdict for each query to the planner.
A query is one candidate arm pose, sent as a run of pairs that share a query
ID, and it collides if any of its pairs collides. Before you send pairs, you
fill the unit's memories with the robot's triangles, transformed by each
link's pose. When a query's first hit is found, the unit sends you a kill for
that query on the kill port, so that you can stop sending its pairs.

This document gives everything that can be seen at the ports and registers.
The arithmetic of the pair test is given in the specification (section Pair
test).

Ports
-----

Every functional input enters a flop and every functional output leaves one.
``verdict_data`` leaves one of two buffer flops through a 2:1 multiplexer whose
select is a flop. All ports except the register port and the scan ports are in
the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 8 54

   * - port
     - dir
     - width
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     - south
     - core clock, 937.5 ps
   * - ``rst_n``
     - in
     - 1
     - south
     - core reset, asynchronous, active low
   * - ``pair_valid``
     - in
     - 1
     - west
     - a pair is offered
   * - ``pair_ready``
     - out
     - 1
     - west
     - the unit can take a pair
   * - ``pair_data``
     - in
     - 168
     - west
     - pair word
   * - ``kill_valid``
     - out
     - 1
     - west
     - one kill, for one cycle, no ready
   * - ``kill_query``
     - out
     - 13
     - west
     - query ID of the kill
   * - ``fill_valid``
     - in
     - 1
     - north
     - a fill word is offered
   * - ``fill_ready``
     - out
     - 1
     - north
     - the unit can take a fill word. Low for one cycle after each cycle in
       which a fetch read waits for a lane write, 4 cycles in a row at most
       (section Where requests meet)
   * - ``fill_data``
     - in
     - 64
     - north
     - fill word
   * - ``verdict_valid``
     - out
     - 1
     - east
     - a verdict is offered
   * - ``verdict_ready``
     - in
     - 1
     - east
     - you can take a verdict
   * - ``verdict_data``
     - out
     - 40
     - east
     - verdict word
   * - ``reg_clk``
     - in
     - 1
     - south
     - register port clock, 5 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - south
     - register port reset, asynchronous, active low
   * - ``reg_req``
     - in
     - 1
     - south
     - access request
   * - ``reg_write``
     - in
     - 1
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - south
     - byte address, ``reg_addr[1:0]`` ignored
   * - ``reg_wdata``
     - in
     - 32
     - south
     - write data
   * - ``reg_ack``
     - out
     - 1
     - south
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - south
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable
   * - ``scan_in``
     - in
     - 16
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - south
     - chain outputs

On the pair, fill and verdict ports, a word is transferred at a rising edge of
``clk`` at which valid and ready are both high. Valid and data may change in
any cycle without a transfer, and ready may fall in any cycle. The verdict port
holds ``verdict_valid`` and ``verdict_data`` until the verdict is taken. The
kill port has no ready, so you must take a kill in every cycle in which
``kill_valid`` is high.

Scan chains 0 to 11 run through tiles 0 to 11. Chains 12 to 14 hold the core
domain flops of the top and chain 15 the ``reg_clk`` flops. Tile ``i`` sits in
column ``i % 6`` from west to east and in row ``i / 6`` (row 0 north). In the
RTL, ``scan_out[15:12]`` are tied low and ``scan_in[15:12]`` are not read. The
modes are functional (``scan_en`` = 0) and shift (``scan_en`` = 1, both clocks
at 10 ns).

Formats
-------

Coordinates are 16-bit two's complement with an LSB of 1/16 mm. A vertex is
48 bits: ``{z[47:32], y[31:16], x[15:0]}``. Rotation entries are signed Q1.14
and translations are 16-bit coordinates.

A vertex ``v`` in link coordinates is transformed by the pose ``(R, t)`` row by
row. For row ``k``, ``acc = R[k][0]*x + R[k][1]*y + R[k][2]*z + (t_k << 14)``,
exactly. It is rounded to nearest with ties away from zero,
``q = (acc + 2^13) >> 14`` for ``acc >= 0`` and
``q = -((-acc + 2^13) >> 14)`` for ``acc < 0``, and saturated to
``[-32768, 32767]``. Rows 0, 1 and 2 give the world ``x``, ``y`` and ``z``.
After reset the pose is the identity (0x4000 on the diagonal) with ``t = 0``.

Fill word
~~~~~~~~~

Bits ``[63:60]`` of a fill word hold the opcode. Bits that the table does not
name are ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - opcode
     - word
     - fields and effect
   * - 0x0
     - no operation
     - none
   * - 0x1
     - pose header
     - ``[3:0]`` link number, which has no effect. The next three fill words
       you transfer are pose rows 0, 1 and 2 and carry no opcode. Row ``k``
       is ``{t_k [63:48], R[k][2] [47:32], R[k][1] [31:16], R[k][0] [15:0]}``.
   * - 0x2
     - vertex
     - ``[57:48]`` vertex index ``v``, ``[47:0]`` vertex in link coordinates.
       The vertex is transformed by the current pose and written to vertex
       bank ``v[1:0]``, row ``v[9:2]`` (bits ``[63:48]`` written 0).
   * - 0x3
     - triangle
     - ``[49:40]`` triangle index ``t``, ``[29:0]`` vertex indices
       ``{v2 [29:20], v1 [19:10], v0 [9:0]}``, written unchanged to index bank
       ``t[1:0]``, row ``t[9:2]`` (bits ``[31:30]`` written 0).
   * - other
     - reserved
     - The word is taken and has no effect except that ``FILL_ERRORS``
       counts it.

Pair word
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``[167:155]``
     - query ID
   * - ``[154:145]``
     - robot triangle index
   * - ``[144]``
     - last-pair flag
   * - ``[143:0]``
     - obstacle triangle ``{B2 [143:96], B1 [95:48], B0 [47:0]}``, world
       vertices

The robot triangle is ``(A0, A1, A2)``, the vertices ``(v0, v1, v2)`` of the
index entry that the pair names, read from the vertex banks.

Verdict word and kill
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - ``[39:27]``
     - query ID
   * - ``[26]``
     - hit
   * - ``[25:13]``
     - pair count
   * - ``[12:0]``
     - full-test count

On a miss the pair count is the number of pairs of the query and the
full-test count the number of those that passed the sign test, coplanar pairs
included and degenerate pairs excluded. Both saturate at 8191. On a hit both
counts are 0. A kill carries only the query ID on ``kill_query``.

Queries
-------

The pairs of one query are contiguous. A query ends at its last-pair flag or at
the first pair of another ID, and the pair after a flagged pair always starts a
new query. Each query gets exactly one verdict, and verdicts leave in the
order in which the queries' first pairs were taken.

A query collides as soon as one of its pairs collides. The unit then sends one
kill for the query, cancels its tests in the tiles and drops its pairs that
are still queued. Pairs of the query that you send after that are taken and
dropped until the query ends. Later hits of the same query have no effect.

Verdicts enter the verdict queue in arrival order. A hit verdict enters at the
earliest in the cycle in which its kill is on the kill port, so it always
leaves after its kill, and it waits neither for the query to end nor for its
canceled tests. A miss verdict waits until the query has ended and each of its
pairs has returned its result.

The tracker holds at most four queries, from the cycle in which it takes a
query's first pair from the pair port until the query is released. The pair
port holds up to two more pairs, so while four queries are held the first
pairs of up to two more queries can be transferred and wait there, and
``pair_ready`` falls once the port is full. A query is released when its
verdict has entered the verdict queue, it has ended, each of its pairs has
been dropped or has returned its result, and every older query has been
released. A killed query whose verdict you have taken is therefore held until
your next query's first pair ends it.

Source rules
~~~~~~~~~~~~

You must keep these rules. The unit does not detect a breach.

#. Consecutive queries carry different IDs.
#. You do not reuse a query ID until you have taken the verdict of the earlier
   query with that ID. A first pair with that ID may be transferred at the
   edge that takes the verdict.
#. You do not rewrite a vertex or index entry by fill until you have taken the
   verdicts of every query whose pairs use it.
#. You end every query that has not been killed, with its flagged pair or
   with the next query's first pair, before you wait for its verdict. After a
   kill you may stop sending the query's pairs and wait for its verdict.
#. You take a kill in every cycle in which ``kill_valid`` is high.

Kill timing
~~~~~~~~~~~

The hit cycle is the cycle in which a tile's result port shows the hit
(cycle 0). The top registers it in cycle 1 and the kill is on the kill port in
cycle 2 when no other kill waits. Kills of several queries whose first hits
reach the top in one cycle leave on consecutive cycles, oldest query first, and
kills that already wait leave ahead of them. Four queries with first hits in
one cycle give kills on cycles 2, 3, 4 and 5. No kill leaves later than cycle
5.

Registers
---------

Every register is in the ``clk`` domain. Byte addresses are word aligned, and
an address that the table does not list reads 0 and ignores writes. A write to
a read-only register is ignored. The map is that of release 1.2. Where it
differs from release 1.1, the row says so, and the differences are listed
after the table.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4E50_0101 (release 1.1: 0x4E50_0100)
   * - 0x004
     - ``CONFIG``
     - RO
     - ``[3:0]`` multipliers per tile (``MULTS``), ``[11:8]`` tiles (12),
       ``[18:16]`` query entries (4)
   * - 0x008
     - ``STATUS``
     - RO
     - ``[2:0]`` queries held in the tracker, ``[3]`` pair intake empty,
       ``[4]`` transform lane idle, ``[5]`` verdict queue empty
   * - 0x00C
     - ``CONTROL``
     - RW
     - ``[0]`` write 1 to clear every counter, reads 0. ``[1]`` ``FREEZE``,
       reset 0: while it is 1, no counter takes an event. A write sets
       ``FREEZE`` to bit 1 of its data. Bits ``[31:2]`` read 0. (Release 1.1:
       bit 1 was ignored and read 0.)
   * - 0x010
     - ``PAIR_COUNT``
     - RW
     - pairs transferred on the pair port, dropped pairs included
   * - 0x014
     - ``FULL_COUNT``
     - RW
     - tile results with full = 1, up to 12 in a cycle
   * - 0x018
     - ``REJECT_COUNT``
     - RW
     - tile results with full = 0 and canceled = 0, up to 12 in a cycle
   * - 0x01C
     - ``KILL_COUNT``
     - RW
     - kills sent
   * - 0x020
     - ``VERDICT_COUNT``
     - RW
     - verdicts transferred on the verdict port
   * - 0x024
     - ``FILL_COUNT``
     - RW
     - fill words transferred, pose rows included
   * - 0x028
     - ``FILL_ERRORS``
     - RW
     - fill words with a reserved opcode
   * - 0x02C
     - ``CANCEL_COUNT``
     - RW
     - canceled tile results, up to 12 in a cycle
   * - 0x030
     - ``SCRATCH``
     - RW
     - 32 bits, reset 0

Counters are 32 bits wide. A write to a counter loads the written value. A
counter saturates at 0xFFFF_FFFF: when its value and the events of one cycle
add up to more, it takes 0xFFFF_FFFF and holds it until a clear or a write.
``FULL_COUNT``, ``REJECT_COUNT`` and ``CANCEL_COUNT`` take the results of all
12 tiles, so each can take up to 12 events in one cycle. The other counters
take at most one event a cycle.

While ``FREEZE`` is 1 the counters hold, so that you can read all eight over
the slow register port and get the values of one moment. Set it, read the
counters, then clear it, or clear and freeze again in one write. A write of
0x3 clears every counter and leaves them frozen at 0. A write to a counter
while ``FREEZE`` is 1 loads it, and it stays at the written value. A core
reset sets ``FREEZE`` to 0 and clears every counter.

Every issued pair returns exactly one result, so ``FULL_COUNT + REJECT_COUNT +
CANCEL_COUNT`` equals the pairs issued to the tiles, which is ``PAIR_COUNT``
less the pairs dropped for killed queries. This holds only while no counter
has saturated or been written since the last clear or reset, and only if no
freeze began or ended while a pair was in flight between its issue and its
result.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - item
     - release 1.1
     - release 1.2
   * - ``ID``
     - 0x4E50_0100
     - 0x4E50_0101
   * - ``CONTROL[1]``
     - ignored, reads 0
     - ``FREEZE``, RW, reset 0
   * - counters
     - read-only, wrap at 2^32
     - RW, saturate at 0xFFFF_FFFF

Software written for release 1.1 that clears the counters with a write of
0xFFFF_FFFF, or with any value whose bit 1 is set, now also freezes them, and
they stop counting until a write with bit 1 at 0. Write 0x1 to clear.

Counter control and traffic
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register access is performed in one ``clk`` cycle, the access cycle, which
you cannot choose. The cycle of an event is the cycle of its transfer at the
port, the cycle in which ``kill_valid`` is high, or the cycle in which the
result is on the tile's result port.

A clear, a freeze, an unfreeze and a write to a counter all take effect at
the same boundary, for every counter alike. An event before the access cycle
counts under the old state, an event in the access cycle is not counted, and
an event after it counts under the new state. So after a clear the counter
holds the events after the access cycle, after a write it holds the written
value plus the events after the access cycle, after a freeze it holds the
events up to the cycle before the access cycle, and after an unfreeze it
counts the events from the cycle after the access cycle. A clear and a freeze
in one write act at the same boundary.

A write to a counter sets the boundary of that counter alone. A write to
``CONTROL`` sets it for every counter when bit 0 is 1 or bit 1 differs from
``FREEZE``. A write to ``CONTROL`` with bit 0 at 0 and bit 1 equal to
``FREEZE`` changes nothing.

Register port
~~~~~~~~~~~~~

The register port is a four-phase handshake in the ``reg_clk`` domain:

#. You raise ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``
   valid, and hold them until ``reg_ack`` rises.
#. The port performs the access in the core and raises ``reg_ack``. For a read,
   ``reg_rdata`` holds the value while ``reg_ack`` is high. For a write it is 0.
#. You drop ``reg_req``.
#. The port drops ``reg_ack``. You can raise ``reg_req`` for the next access in
   the cycle after.

You may stop ``reg_clk`` between accesses, with ``reg_req`` and ``reg_ack``
low. The core keeps running.

Inside, the ``reg_clk`` side holds the address, data and direction and raises
a request level, which crosses into ``clk`` through a two-flop synchronizer.
The core performs the access when it sees the request high and its own
acknowledge low, and raises the acknowledge, which crosses back the same way.
The ``reg_clk`` side captures the read data when it first sees the
acknowledge, drops the request, waits for the acknowledge to fall and only then
raises ``reg_ack``. Each access therefore completes one whole internal
handshake before ``reg_ack`` rises, and an access takes about eight
``reg_clk`` cycles.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous and active low. Each enters a
two-flop synchronizer in its own domain, and every other flop resets
synchronously. The resets may be asserted and released in any order and may
overlap in any way.

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - reset
     - minimum low time
     - what you see
   * - ``rst_n``
     - 16 ``clk`` cycles
     - From the third rising edge of ``clk`` after ``rst_n`` falls until the
       third or fourth edge after it rises: ``pair_ready``, ``fill_ready``,
       ``verdict_valid`` and ``kill_valid`` are 0. Words transferred on the
       pair and fill ports at the first three edges after ``rst_n`` falls are
       discarded. Every query, queued pair, verdict, counter and ``SCRATCH``
       is cleared, ``FREEZE`` returns to 0, and the pose returns to the
       identity. The SRAMs are not cleared, but a fill word transferred
       shortly before the reset may or may not have been written, so you fill
       such entries again. The ``reg_clk`` side keeps running.
   * - ``reg_rst_n``
     - 16 ``reg_clk`` cycles
     - From the third rising edge of ``reg_clk`` after ``reg_rst_n`` falls
       until it is released: ``reg_ack`` is 0 and ``reg_req`` is ignored. The
       core keeps running and its registers keep their values.
   * - both
     - each its own
     - As each alone. The outcome of an access in flight is one of those of
       the two resets alone.

The core reset outlasts three ``reg_clk`` periods (15 ns), which is what the
``reg_clk`` side needs to see an acknowledge caught before the reset and to drop
its request before the core leaves reset. A shorter core reset could let the
core repeat an access while the ``reg_clk`` side captures the first one's read
data. The ``reg_clk`` reset of 80 ns covers the core's view of a dropped request
many times over.

A transfer in the first cycle after a reset ends is taken normally. That is,
the first pair or fill word is taken at the first edge with ``pair_ready`` or
``fill_ready`` high, and a ``reg_req`` raised in the first ``reg_clk`` cycle after
the synchronizer releases starts an access.

Reset during a register access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An access passes through the phases in the first column. The other columns
give the outcome of each reset alone in that phase.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - phase
     - ``rst_n`` alone
     - ``reg_rst_n`` alone
   * - idle
     - registers cleared
     - nothing happens in the core
   * - request raised, core has not performed the access
     - The access is performed after the core reset ends, against the
       cleared registers, and ``reg_ack`` rises after that.
     - The port goes idle with ``reg_ack`` at 0. The access may or may not be
       performed.
   * - core has performed the access, ``reg_clk`` side has not seen the
       acknowledge
     - Either the access stands and the reset then clears the registers, or
       the access is performed again after the reset. A write leaves either
       the written value or the reset value, and a read returns the value
       before or after the reset. ``reg_ack`` rises in both cases.
     - The port goes idle with ``reg_ack`` at 0. The access was performed.
   * - ``reg_clk`` side has seen the acknowledge, ``reg_ack`` not yet high
     - The access stands and the reset then clears the registers. A read
       returns the value before the reset. ``reg_ack`` rises.
     - The port goes idle with ``reg_ack`` at 0. The access was performed.
   * - ``reg_ack`` high
     - The reset clears the registers. ``reg_ack`` and ``reg_rdata`` are
       unchanged.
     - ``reg_ack`` falls. The access was performed.

After a ``reg_clk`` reset, a ``reg_req`` that you still hold high starts a new
access, so the same access can be performed twice. Write accesses to
``SCRATCH`` and ``CONTROL`` give the same result when repeated, and no read has
a side effect.

Scan
----

``scan_en`` selects the mode and is not meant to change at speed. Sign-off
times the functional mode with ``scan_en`` held at 0 and the shift mode with
it held at 1. The implementation bounds the path from ``scan_en`` to every
flop and clock gate at ten core cycles (9.375 ns), and a flop that is clocked
sooner after ``scan_en`` changes may take either its scan input or its
functional input. You must keep these rules:

#. Every rising edge of ``clk`` or ``reg_clk`` that shifts a chain or captures
   into it comes at least 9.375 ns after the last change of ``scan_en``.
   ``reg_clk`` is asynchronous to ``clk``, so no moment of a running shift
   leaves that time before the next edge of both clocks. Stop both clocks
   before you change ``scan_en`` and keep them stopped for 9.375 ns after it.
#. If ``scan_en`` falls while the clocks run, for example at power-up, hold
   ``rst_n`` and ``reg_rst_n`` low across the fall and count their minimum low
   times from 9.375 ns after it. The state that the flops take while
   ``scan_en`` settles is then cleared.

Where requests meet
-------------------

Fill write and fetch read on one SRAM word
   The fetch of a pair reads each word after the writes of fill words
   transferred before it, and the robot-triangle cache drops any triangle
   whose word a write changes after the cache has read it. A pair that you
   transfer after a fill word therefore sees that word. A fill word
   transferred in the same cycle as the pair or later does not hold the pair.
   Under source rule 3 no pair depends on such a word. If you break the rule,
   each vertex read of such a pair may return the old or the new value.

Fill stream and pair latency
   Fill words transferred with a pair or after it do not hold the pair's
   lookup, but a lane write takes its bank ahead of a fetch read, and the
   read waits. In the cycle after a fetch read waits, ``fill_ready`` is low,
   so the port takes no word in that cycle. While no fetch read waits, the
   port takes one word a cycle. A skipped word gives the lane a cycle in
   which it writes no bank, and the waiting read takes that cycle, so a
   fetch read waits 4 cycles at most, whatever the order and length of the
   stream, and ``fill_ready`` is low for 4 consecutive cycles at most. A
   pair whose robot triangle is cached, fully fetched and not changed by
   earlier fill words is looked up and issued as with no fill words, unless
   pairs ahead of it are delayed. For a pair that finds the fetch idle, a
   stream adds at most 4 cycles to the verdict through the index read and at
   most 4 through the vertex reads, so 8 at most. A stream of vertex words
   alone, of triangle words alone, or one that writes each bank at most once
   in any four consecutive cycles, as fill words in index order do, adds 4 at
   most. These bounds hold while you keep the source rules. A word sent after
   the pair that rewrites one of its vertices can add a cycle. Misses that
   follow each other during a stream in index order are fetched at about one
   every two cycles instead of two every three.

Fill stream rate
   Each low cycle of ``fill_ready`` follows a transferred word whose write
   made a read wait, 3 or 4 cycles after its transfer, and one word can
   cause two low cycles at most (one with vertex words alone). A source that
   offers a word in every cycle therefore has at least a third of its
   offers taken over a long stream, and at least half with vertex words
   alone, however many pairs miss the cache. With no uncached pair being
   fetched, every offer is taken. A stream in index order also loses a word
   for each read that waits, although that read would go in the next cycle,
   so you should size the fill source's buffer for the low cycles and not
   count on one word a cycle while pairs miss the cache.

Fill and pairs side by side
   The two ports run side by side, with no order between them beyond the one
   above. To make a pair see a fill word, transfer the fill word first.

A register write meeting traffic
   A counter read returns the count at the access cycle, and because you
   cannot choose that cycle, events in the few cycles around it may or may
   not be included. A clear, a freeze, an unfreeze or a counter write
   splits the events at the access cycle as given in section Counter
   control and traffic, and the event in the access cycle itself is lost.
   To read a consistent set of counters in traffic, freeze them first. To
   get exact counts, clear or write while the counted ports are quiet.
   ``SCRATCH`` and ``STATUS`` have no interaction with traffic.

Two hits of one query in one cycle
   One kill and one hit verdict, and the second hit has no effect.

Hits of four queries in one cycle
   Four kills on consecutive cycles 2 to 5, oldest query first, each with its
   cancel, and four hit verdicts in arrival order, each after its own kill.

A kill in the cycle of a query's last pair
   The flagged pair is transferred and counted in ``PAIR_COUNT``, ends the
   query and is then dropped. The verdict is a hit and leaves after the kill.

A cancel meeting a result
   A result that a tile decided before the cancel took effect in it (section
   Tile ports) is returned as decided, so a late hit or miss of a killed query
   can still arrive. It has no effect on the verdict but is counted in
   ``FULL_COUNT`` or ``REJECT_COUNT``.
   Every other slot of the query, including one issued in the cycle of the
   cancel, returns a canceled result, counted in ``CANCEL_COUNT``.

Verdicts held back
   While ``verdict_ready`` is low, verdicts wait in the verdict queue. When the
   queue is full no further verdict enters it and no query is released, and
   once four queries are held and the pair port is full, ``pair_ready``
   falls. Kills still leave.

Latency
-------

Where a row says "given by the specification's schedule", the figure is set
by the RTL and is stated in the specification.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - cycles
   * - pair transfer to issue at the tile's port, idle unit
     - given by the specification's schedule
   * - issue at the tile's port to result at the tile's port (rejection, full
       test, coplanar)
     - given by the specification's schedule (section Engine schedule)
   * - hit cycle to ``kill_valid``
     - 2 with no other kill waiting, at most 5
   * - last result of a query to ``verdict_valid``
     - given by the specification's schedule
   * - fill word transfer to SRAM write
     - given by the specification's schedule
   * - register access, ``reg_req`` to ``reg_ack``
     - given by the specification's schedule (about 8 ``reg_clk`` cycles)

On an idle unit the hit cycle of a single pair is its transfer cycle plus the
first two rows.

Tile ports
----------

The tile ``np_tile`` registers every input at its edge and drives every output
from a flop. All ports are in the ``clk`` domain.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst``
     - in
     - 1
     - synchronous reset, active high, from the top's synchronizer, high for
       one cycle or more
   * - ``load_valid``
     - in
     - 1
     - write two register-file entries
   * - ``load_addr``
     - in
     - 5
     - even entry number ``e``, writes entries ``e`` and ``e+1``
   * - ``load_data``
     - in
     - 96
     - ``{entry e+1 [95:48], entry e [47:0]}``, each a vertex
   * - ``issue_valid``
     - in
     - 1
     - start a loaded slot
   * - ``issue_slot``
     - in
     - 2
     - slot number
   * - ``issue_tag``
     - in
     - 2
     - tag of the slot's query (its tracker entry)
   * - ``cancel_valid``
     - in
     - 1
     - cancel the slots of one tag
   * - ``cancel_tag``
     - in
     - 2
     - the tag
   * - ``result_valid``
     - out
     - 1
     - one result
   * - ``result_slot``
     - out
     - 2
     - slot of the result
   * - ``result_tag``
     - out
     - 2
     - tag that the slot was issued with
   * - ``result_hit``
     - out
     - 1
     - the pair collides
   * - ``result_full``
     - out
     - 1
     - the pair passed the sign test
   * - ``result_canceled``
     - out
     - 1
     - the slot was canceled (hit and full are 0)
   * - ``scan_en``
     - in
     - 1
     - scan shift enable
   * - ``scan_in``
     - in
     - 1
     - chain input
   * - ``scan_out``
     - out
     - 1
     - chain output, tied low in the RTL

The register file has 24 entries of 48 bits. Slot ``s`` owns entries ``6s`` to
``6s+5``: ``A0``, ``A1``, ``A2`` of the robot triangle, then ``B0``, ``B1``,
``B2`` of the obstacle. A slot loads in three beats at ``e = 6s``, ``6s+2`` and
``6s+4``. The beats may come in any order, and beats of different slots may
interleave. The top loads a slot only when the result of its previous use has
been returned, and issues it no earlier than the cycle after its last load
beat. The engine runs slots in the order issued, and a slot returns exactly one
result.

A cancel on the port in cycle c applies to every slot of its tag that the
engine decides in cycle c+1 or later, including one issued in cycle c, and
each such slot returns a canceled result. Every other slot is returned as
decided, and so is a hit on the result port in cycle c+1 or earlier.
The result port sends one result a cycle. A decided hit always goes ahead of
misses and canceled results and is on the port in the cycle after the engine
decides it. The top never issues a tag again before every result of its
previous use has returned and its cancel, if any, was on the tile's cancel
port in an earlier cycle.

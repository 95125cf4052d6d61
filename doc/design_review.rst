Design review
=============

The plan of dugong-np was reviewed against the requirements alone, by working
concrete cases through it: area and pins against the floorplan, timing budgets
across the boundaries and corners, the clock and power plans, and the design's
own hazards. Each row below is a fault that was shown with a failing case. The
plan was then fixed, and the last column names the test or run that covers
the fix. Top bench runs are ``workload``, ``kill``, ``resets``, ``regs``,
``rewrite``, ``mixed``, ``extreme``, ``short`` and ``backpressure``. Tile bench
runs are ``vectors``, ``throughput``, ``cancel`` and ``reset``.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - An engine that tests one pair at a time ends a rejection in about 12
       cycles and a full test in about 20, so 12 tiles reach 0.64 G full
       tests/s instead of 0.8 G.
     - serious
     - The next slot's sign test overlaps the current pair's tail. The
       specification gives interval and latency apart.
     - tile ``throughput``, top ``workload``
   * - R2
     - Deciding the interval overlap from explicit endpoints needs s69 x s53
       products, about 88 passes of a 36 x 18 multiplier per full test, which
       gives 0.49 G at four multipliers.
     - serious
     - Two orientation determinants of vertex differences decide the overlap,
       so every one of the 48 passes is a single s17 x s17 or s34 x s17
       product.
     - tile ``vectors`` (exhaustive small and random extreme coordinates),
       top ``extreme``
   * - R3
     - At 16 cycles the rate is exactly 0.800 G, so a single hit or fill word
       in the measuring window reads below the target.
     - serious
     - The rate is measured in steady state over whole 16-cycle windows with
       no hit, and kill latency is measured in a run of its own. Since the
       fetch change (row F6), the window holds a full-rate burst of the next
       pose's vertices, and the longest window with no fill word is printed
       too.
     - top ``workload`` (``FIGURE full_tests_per_ns``), top ``kill``
       (``FIGURE kill_latency_cycles``)
   * - R4
     - A killed query ended only at its last-pair flag. The broad phase stops
       sending after a kill, so the flag never came, the tracker filled and
       ``pair_ready`` stayed low.
     - serious
     - A query also ends at the first pair of another ID, and consecutive
       queries carry different IDs.
     - top ``kill``, ``make model``
   * - R5
     - A verdict that named the first hitting pair to finish differed between
       runs from different start states when two pairs of a query hit.
     - moderate
     - A verdict holds the query ID, the hit bit, the pair count and the
       full-test count, with both counts 0 on a hit.
     - top ``mixed`` and ``kill`` (bit-exact against the model, random starts)
   * - R6
     - Four queries in flight with about 28 cycles from pin to result sustain
       0.57 pairs a cycle at four pairs a query.
     - moderate
     - Only queries with pairs still to test hold an entry, and the
       specification states the minimum average query length for 0.8 G. Row
       E1 later made an entry wait for its outstanding results.
     - top ``workload`` at that length, top ``short`` (rate recorded)
   * - R7
     - With a slot count instead of a mask, a cancel freed slots out of order
       and a new pair was loaded over a slot still in test. Pairs of a killed
       query that had just left the queue were still tested.
     - serious
     - A free-slot mask per tile, slot numbers on issue and result, and a
       killed flag per entry that drops the query's queued pairs and frees
       its loaded slots.
     - top ``kill`` (hit while the tile holds pairs of the killed query and of
       another), ``make model``
   * - R8
     - A register crossing built on toggles replayed the last write after a
       core reset that followed an odd number of accesses, lost a write
       acknowledged during a core reset, and started a phantom access after a
       ``reg_clk`` reset.
     - serious
     - Request and acknowledge cross as levels that return to zero, each reset
       idles only its own half, and a request that reaches a core in reset
       completes after it.
     - top ``resets`` (each reset alone in each phase, minimum length, random
       start, access in the first cycle after release), top ``regs``
   * - R9
     - The robot-triangle cache was flushed when a fill word arrived, but the
       lane wrote about five cycles later, so a pair fetched in between put the
       old vertex back into the cache for good.
     - serious
     - A write invalidates the entries that hold its word when it reaches the
       SRAM, and a pair's fetch waits for the writes of fill words transferred
       before it (rows F1 to F5 give the present form).
     - top ``rewrite`` (pose rewrite among pairs of the same robot triangle)
   * - R10
     - A clock gate closed at the first reset edge, so gated flops with a
       synchronous reset stayed unknown, and the gate's test enable was left
       open, which broke the chains in shift mode.
     - moderate
     - The gate's enable includes the synchronized reset, its test enable is
       ``scan_en``, and the flops that drive an enable run on the ungated
       clock.
     - four-state reset simulation, scan shift simulation, tile ``reset``
   * - R11
     - A 350 x 216 um outline left 31.6 um for a west column whose SRAM
       stacks need 31 um with halos, with no room for the pin channel or the
       hold buffers at the SRAM pins.
     - serious
     - The SRAMs move into the spine between the tile rows with a logic lane
       on their pin side, the tiles abut, and the outline is derived from the
       drawn floorplan. Row E2 later kept the SRAMs upright.
     - floorplan check, placed top run with hold repair
   * - R12
     - Spine and column together left about 14,900 um2 for about 2,400 um2 of
       top cells, 16% against the 53% target.
     - serious
     - No plain channels, top logic only in the spine, north and south wires
       over the tiles on M7, and a spine height set by its SRAMs and wires.
     - floorplan check (placed top utilization)
   * - R13
     - The SRAMs draw about 3.5 W/mm2 locally, so the top's static drop read
       2.5 to 3% against a 1.5% share, while the tile's 1.0% share was far more
       than a block of its size needs.
     - moderate
     - The 2.5% is shared as 0.5% in the tile and 2.0% at the top, bumps are
       modelled as points under each pad, and straps reach the SRAM power
       pins.
     - signoff runs (IR drop at each level)

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - An entry freed at the first hit while results of its query were still
       outstanding was taken by the next query, and a late result with the
       same tag was counted for that query.
     - serious
     - An entry is kept until its query has ended at intake, its queued pairs
       are dropped or issued, every issued slot has returned, its verdict is
       decided and it is the oldest.
     - ``make model``, top ``kill``
   * - S2
     - The SRAMs were turned R90, which a FinFET process does not allow.
     - serious
     - SRAMs are placed R0, R180, MX or MY only, and the floorplan is redrawn
       with upright SRAMs.
     - floorplan check (macro orientation)
   * - S3
     - A fill word rewrote a vertex while a pair that uses it was still on
       its way, so the pair was tested with a vertex of a later pose.
     - moderate
     - A source rule: no vertex or index entry is rewritten until the verdicts
       of every query that uses it have been accepted. If it is broken, each
       vertex read may return either value.
     - top ``rewrite``
   * - S4
     - A query ID reused while an earlier query with that ID was live made its
       kill and its verdict ambiguous.
     - moderate
     - A source rule: an ID is reused only after the earlier query's verdict
       has been accepted, and a hit verdict leaves only after its kill.
     - top ``kill`` and ``mixed``, ``make model``
   * - S5
     - A cancel returns up to four canceled results on one tile. A hit
       decided behind them waited up to four cycles for the result port, so
       its kill left up to six cycles after the hit.
     - serious
     - A decided hit takes the result port ahead of misses and canceled
       results, the hit cycle is the cycle in which the tile's result port
       shows it, and an assertion at each tile's capture checks every hit.
     - tile ``cancel``, top ``kill``, ``make model``

Interface review
----------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - I1
     - Query A is the last of a batch. Its first pair hits, the broad phase
       stops sending its pairs before the flagged one, and waits for A's
       verdict before it sends the next batch. A has not ended at intake, so
       its entry never retires and neither side moves. A testbench barrier
       after such a query hangs in the same way.
     - moderate
     - A hit verdict enters the verdict queue, in arrival order, as soon as
       its kill and cancel are on their ports, without waiting for the query's
       end or its canceled results. The entry keeps its killed flag and tag
       until the query has ended, its pairs are dropped and every issued slot
       has returned. Only a query that has not been killed must be ended
       before you wait for its verdict.
     - ``make model`` (broad phase that waits for its verdicts after a
       kill). No top bench run has a source that waits yet.
   * - I2
     - Queries in entries 0 and 1 show their first hits on two tiles in one
       cycle. Both need a cancel, but a tile's cancel port carries one tag a
       cycle.
     - moderate
     - Each cancel leaves with its kill from the kill queue, one a cycle. The
       killed flags are set at once, so no further slot of either query is
       issued.
     - ``make model``, top ``kill``
   * - I3
     - Query A's only issued pair hits, A retires as soon as its verdict is
       decided, query C takes A's tag and issues on another tile before A's
       cancel reaches that tile. C's pair is canceled and C gets a wrong
       verdict.
     - serious
     - An entry retires at the earliest in the cycle in which its kill and
       cancel are on their ports. The RTL's latency from a first pair to its
       issue adds margin, but the rule does not rely on it.
     - ``make model`` (message model trace), top ``kill``
   * - I4
     - A core reset asserted just after the core performed a register read,
       before the ``reg_clk`` side saw the acknowledge: the core reset clears
       the acknowledge, the ``reg_clk`` side sees the short pulse two cycles
       later and captures the read data, which a reset of the core's read
       register has turned to 0. A write in the same window is either
       performed again after the reset or cleared by it, and the plan gave
       neither outcome.
     - moderate
     - The core's read register has no reset, the ``reg_clk`` side captures
       the read data when it first sees the acknowledge, and the interface
       document lists both outcomes of that window.
     - top ``resets`` (core reset in each phase of a transfer)
   * - I5
     - ``rst_n`` falls. The synchronizer needs two clock edges and the port
       registers a third, so ``pair_ready`` and ``fill_ready`` can stay high
       for three edges, and a pair taken then is lost with the reset. A bench
       that expects the ports idle from the edge of ``rst_n`` fails.
     - minor
     - The interface document gives the ports' idle time relative to the
       reset edges and says that transfers in the first three edges may be
       lost.
     - top ``resets``

Counter-control ECO review
--------------------------

The counter change of release 1.2 (counter freeze, writable saturating
counters and the new ``ID``) was reviewed in the same way before its patch was
written, with the released design, its ECO plan and its checks. The change was
first made as an ECO of release 1.1's top, and then laid out with the fetch
change below in a new run of the top, so rows E1 and E4 apply only to the
ECO's runs, which its run record gives.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - E1
     - Rerouting only the nets whose pins change, with repair on the new
       nets alone, fails on this top. A detailed route started on the routed
       database ends with 74,787 violations (DRT-1231), so the ECO must
       destroy and route again every signal wire, as 1.1's ECOs do. Wires of
       untouched nets then move, and a hold miss on one of them cannot be
       repaired (1.1's Vt ECO planned +4.4 ps of hold in its first round and
       routed at -22.7 ps at FF).
     - serious
     - The ECO routes as 1.1's ECOs do, repair may touch any net whose wiring
       changed, and a second planning round runs on the first round's routed
       extraction. ``nets_rerouted`` is recorded without a bound.
     - ECO run record (hold and setup at SS and FF after each round),
       sign-off timing and flat timing of ``dugong_np_eco1``
   * - E2
     - ``FULL_COUNT``, ``REJECT_COUNT`` and ``CANCEL_COUNT`` take the results
       of three captures of four tiles, up to 12 events a cycle. Written to
       0xFFFF_FFF8, ``CANCEL_COUNT`` wraps to 0x0000_0001 after nine canceled
       results in one cycle in a design tested with 1 to 4.
     - serious
     - The register map states up to 12 events a cycle on those counters,
       and saturation is tested with 1 to 12 events in one cycle.
     - top bench saturation tests, mutants of the saturation logic
   * - E3
     - The base bench writes ``CONTROL`` with random upper bits (the clear in
       traffic and the read-only loop), so about half its clears would also
       freeze the counters and its checks would fail. Software written for
       1.1 that clears with 0xFFFF_FFFF would freeze the counters without
       notice.
     - moderate
     - The bench patch writes bit 1 as 0 in those tests and names each
       change. The register table and the integration notes say that 1.1
       ignored bit 1.
     - every run of the patched bench, *dugong-np integration notes*
   * - E4
     - Synthesized flop names carry the inferred type, so a counter that
       gains an enable is renamed. The ECO would then add and remove its 32
       flops, which breaks the frozen placement and clock tree and three scan
       chains.
     - moderate
     - The ECO compares the register names of both syntheses and stops on any
       difference but the FREEZE flop, except names that differ only in the
       type suffix, which keep 1.1's instance.
     - ECO run record (register comparison), the ``frozen`` check with only
       the removed cells and the FREEZE flop as exceptions, scan shift
       simulation of the ECO's netlist
   * - E5
     - The access cycle lies behind a two-flop synchronizer, and tile results
       show at no port, so a bench at the ports cannot tell on which side of
       a clear a result fell. A mutant of an event stage, or of the freeze or
       saturation logic of the three result counters, would survive.
     - moderate
     - The five port counters get port-level boundary tests, and an
       assertion inside the register file compares each result counter with
       its own count of the captures' totals.
     - top bench boundary tests, the result-counter assertion in every run,
       the mutant list of the new logic in the ECO's run record

Review of the fetch change
--------------------------

Release 1.2 also changes the fetch. Before it, every pair's fetch waited
while any lane write was in flight, so a full-rate fill stream stopped every
fetch for as long as it lasted. Now a pair waits only for the writes of fill
words transferred before it (*dugong-np specification*, section Pair intake
and fetch). The change was reviewed in the same way, with its RTL, before it
was laid out. No case was found in which a pair reads stale data of an
earlier fill word or a fetch read is lost to a lane write.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - F1
     - Six consecutive pairs on six uncached triangles during a vertex stream
       in index order were delayed by 4, 5, 5, 6, 6 and 7 cycles against the
       same pairs with no fill (worked by hand on the first form, in which a
       miss waited for every older write), so a bound on every pair was
       false. The word queue reads one triangle's vertices at a time, and a
       busy bank holds the whole word.
     - moderate
     - A miss no longer waits (row F6). The documents state the bound, now
       4 cycles, for a pair that finds the fetch idle, and that consecutive
       misses during such a stream are fetched at about one every two
       cycles. The required rate rests on cache hits.
     - top ``rewrite`` (a pair of an uncached triangle in a stream), the
       workload with a fill burst in its window
   * - F2
     - Three vertices of one triangle in bank 0, with a stream that writes
       bank 0 every other cycle, are read 6 cycles later than on an idle
       unit, so "no bank written in two consecutive cycles" does not give the
       bound.
     - minor
     - The condition reads "each bank at most once in any four consecutive
       cycles", which fill words in index order keep.
     - by reasoning on the bank arbitration
   * - F3
     - A cached pair behind a delayed miss, a pair that hits an entry still
       being fetched, and a pair whose read meets a newer write on its bank
       are all delayed, so "not delayed at all" and "never held" were too
       broad.
     - minor
     - The documents say that only the lookup ignores newer fill words, that
       a lane write always takes its bank first, and that a cached pair is
       undelayed only when the pairs ahead of it are.
     - top ``rewrite`` (a cached pair in a stream)
   * - F4
     - The invalidation compared a newly allocated entry's vertex indices
       before its index word was captured, so it used the previous
       triangle's indices, unknown after power-up. A four-state run then
       turned the entry's valid bit and ``pair_ready`` unknown, and a legal
       write to an old vertex dropped the new entry.
     - minor
     - Each entry has a flag set at its index capture and cleared at
       allocation, and only an entry with the flag compares vertex indices.
       A write that lands before the capture is seen by the vertex reads.
     - by reasoning; no four-state run drives fill and pairs together
   * - F5
     - The first form compared every lane stage with every entry (48
       comparators) and selected the hit entry's result with a multiplexer
       behind the hit, one or two gates more on the path from the pair port
       to ``pair_ready`` and the tracker, which had -3.9 ps at placement on
       release 1.1. A later form also compared the index word being captured
       with the lane's first stage for the lookup, and its placement gave
       -33.8 ps from an index SRAM's output through that compare to the
       tracker's pair counts.
     - moderate
     - The lane's first stage is compared once with each entry, and its
       marks move down the lane in flops. The lookup is a sum of products of
       the hit and miss cases, with the depth that it had before, and reads
       no SRAM output. The captured word's compare only holds a vertex read
       in the capture cycle.
     - top placement and routed timing of release 1.2
   * - F6
     - The workload with a burst of 512 vertex words in its measuring window
       gave 0.659 full tests/ns on the first form (0.854 without the burst).
       The workload changes robot triangle every four pairs, every miss
       waited for all older writes, and every pair that hit an entry still
       being fetched did too, so intake fell below 0.75 pairs a cycle during
       the burst.
     - serious
     - A miss does not wait, since its vertex reads come three cycles after
       the lookup at the earliest and its index read keeps clear of writes to
       its bank for two stages. A hit waits only while an older write will
       change a word that the entry has already read, which is known once
       its index word is captured. An entry is invalidated only by a write
       that lands after it has read the word.
     - top ``workload`` (its figure comes from the window with the burst),
       top ``rewrite`` (stream tests)

Review of the fill stop
-----------------------

A fetch read that waits for a fill write now takes ``fill_ready`` low for
the next cycle, so that a stream that writes one bank in every cycle no
longer holds the read until the stream ends (*dugong-np specification*,
section Pair intake and fetch). The change was reviewed with its RTL and
documents before its layout, by hand, with the top bench and a variant of
its workload, and with a cycle-accurate simulation of the lane, the cache
and the banks that is not kept in the project.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - G1
     - The workload with its 516-word burst reordered in blocks of 32 words
       to one vertex bank gave 0.798 full tests/ns (0.803 with the whole
       bank order, 0.851 in index order). A miss whose vertex meets the
       stream waits 4 cycles, and the word queue reads one triangle's
       vertices at a time, so consecutive misses fall behind.
     - serious
     - Mended by a pair queue of eight pairs (rows H1 to H4). A miss whose
       read waits 4 cycles kept its pairs queued longer than six places
       could cover, so the lookups stopped behind it.
     - top ``workload``: its sustain windows write the burst in bank order
       and in blocks of 32 words to one bank
   * - G2
     - The bench still required that ``fill_ready`` never fall after reset,
       so ``workload`` and ``rewrite`` failed.
     - moderate
     - The bench checks the interface's new rule: low only while uncached
       pairs are fetched, 4 cycles a read at most.
     - top ``workload``, ``rewrite``
   * - G3
     - A stream in index order loses a word for each read that waits,
       although the read would go in the next cycle: 57 skipped words in
       the workload's 516-word burst, with no latency gained. Dropping
       ``fill_ready`` only when the next lane stage also writes the bank
       kept index order at full rate, but raised the bound to 7 cycles for
       vertex words alone and 9 for both kinds.
     - moderate
     - None. The interface gives the stream rate that a source can count
       on.
     - top ``workload`` (skipped words of each burst)
   * - G4
     - The documents gave no bound on how long or how often ``fill_ready``
       is low, and the integration notes still said that you can stream at
       full rate.
     - moderate
     - The interface gives 4 low cycles in a row at most and at least one
       word taken in three cycles of a stream offered in every cycle, and
       the integration notes tell you to buffer the fill source for it.
     - top bench monitors of ``fill_ready``
   * - G5
     - A word sent after the pair that rewrites one of its vertices meets
       the read in its index capture cycle, where the read is held without
       taking ``fill_ready`` low, and the read then waits 5 cycles.
     - minor
     - The case breaks source rule 3. The interface states the bounds under
       the source rules and names the extra cycle.
     - by reasoning

Review of the pair queue depth
------------------------------

With a cache miss every two pairs and a fill burst that writes one vertex
bank for many cycles, the sustained rate fell to 0.789 G full tests/s
(bank order) and 0.794 (blocks of 32 words to one bank). The pair queue now
holds eight pairs instead of six (*dugong-np specification*, section Pair
intake and fetch). A first form also sent each cache entry's vertex reads
on its own and had eight cache entries. Both forms were reviewed with their
RTL by hand, by simulation and by a quick synthesis.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 30 20

   * - row
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - H1
     - The first form put the index SRAM's output through a 24-way read
       select, about 100 ps later than the path signed off with +1.8 ps. Its
       bound on a read's wait for lane writes held only for the oldest read
       of a bank, so eight misses with every vertex in one bank were delayed
       by up to 24 cycles. Its synthesized top had 41,422 cells, and its
       placement reached 69.1% utilization against 53% and -155.2 ps of
       setup.
     - serious
     - The first form was dropped. The deeper pair queue alone gives the
       rate (0.833 in bank order), keeps the fetch and its bounds as they
       were, and placed at 55.5%.
     - runs top-30a (the first form, stopped) and top-30
   * - H2
     - A sustain run in which every robot triangle has its three vertices in
       one bank gives 0.711 G full tests/s with no burst and 0.649 to 0.676
       with bursts (0.802 at worst with two vertices in one bank). A miss
       then reads one vertex a cycle, so a miss every two pairs is fetched
       too slowly. Release 1.2 before the change gave about the same.
     - moderate
     - None. The specification states that the rate with misses counts on
       the vertices of a fetched triangle lying in different banks.
     - a variant of the sustain scenario, not in the bench
   * - H3
     - The reference counts were widened to 4 bits for eight places, but 3
       bits also work: a count of 8 reads 0 only when all eight places hold
       one entry, the queue is then full and no lookup allocates, and the
       next issue brings the count to 7. No bench can tell the widths apart.
     - minor
     - The 4-bit count stays, since it counts what it names. A mutant of its
       top bit can survive the bench.
     - by reasoning, and the bench with 3-bit counts
   * - H4
     - Each read pointer of the queue now selects among eight places, on
       the queue-to-load-bus path that needed the timing ECO before.
     - minor
     - None in the RTL. The layout's repair and ECO stages cover it.
     - run top-30

Reset rules
-----------

The requirements ask for the resets to be tested in the ways listed below. The
table names the top bench runs and the other runs that cover each way.
``resets`` is in the bench's sign-off list. ``reset_random`` is not, because the
list already holds the bench's twelve runs, so you run it by hand
(``+test=reset_random``).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - rule
     - covered by
   * - ``rst_n`` alone
     - ``resets``: a core reset in traffic with the pair and fill sources
       presenting through it, one followed by accesses in its first cycle, one
       after a finished write, and one in each ``clk`` cycle of a register
       write and of a read. ``reset_random``.
   * - ``reg_rst_n`` alone
     - ``resets``: a register reset in core traffic with a write request that it
       must ignore, and one in each ``reg_clk`` cycle of a register write and
       of a read. ``reset_random``.
   * - in mid-traffic
     - ``resets`` and ``reset_random``: every reset lands in a running session
       of the ``mixed`` scenario with fill noise and random gaps, and the
       session that follows is compared bit for bit.
   * - at the minimum length, 16 ``clk`` and 16 ``reg_clk`` cycles
     - The power-up reset of every run and the resets of ``resets`` are held
       for exactly the minimum, except the 40-cycle core resets of the cases
       in which a register reset cuts a write that waits at the core, and the
       random cases. The random cases hold each reset for 16 to 24 cycles, and
       about half of them for exactly 16.
   * - both together
     - ``resets``: both released together and overlapping either way, and both
       in each ``reg_clk`` cycle of a register write and of a read.
       ``reset_random``.
   * - from a random start state
     - Sign-off's gate simulation, which repeats every bench run, power-up
       reset included, from three random starts and from all ones on the
       synthesized and the final netlist. The four-state reset runs
       (``make xreset-np_tile`` and ``make xreset-dugong_np``) start from
       unknown values. On RTL only ``reset_random`` run with
       ``+verilator+rand+reset+2`` starts from a random state, and the runs in
       the sign-off list start from zeros.
   * - in each cycle of a transfer between the clocks
     - ``resets``: the core reset in each ``clk`` cycle from 3 cycles before a
       register write or read until 2 after it ends, and the register reset
       alone and both resets in each ``reg_clk`` cycle of a write and of a
       read. The phase of ``reg_clk`` to ``clk`` is fixed in these sweeps. It
       is random in the 8 random cases of ``resets`` and the 40 of
       ``reset_random``.
   * - an access in the first cycle after each reset ends
     - ``resets``: a pair, a fill word and a register write presented from the
       first cycle after ``rst_n`` rises, and a register read raised in the
       first ``reg_clk`` cycle after ``reg_rst_n`` rises, alone and with
       ``rst_n``. ``reset_random`` reads ``SCRATCH`` in the first ``reg_clk``
       cycle after each reset.
   * - no port accepts a transfer while the logic behind it is in reset
     - Every run checks that ``pair_ready``, ``fill_ready``, ``verdict_valid``
       and ``kill_valid`` are low from the third ``clk`` edge after ``rst_n``
       falls until the third after it rises, and that ``reg_ack`` is low from
       the third ``reg_clk`` edge after ``reg_rst_n`` falls. In ``resets`` the
       pair and fill sources present through a core reset, and a register
       request is raised during a register reset.
   * - a register access that reaches a core in reset completes after it
     - ``resets``: every access of the core reset sweep must complete, with
       the outcome that the interface document gives for its phase.
       ``reset_random`` holds every access across a core reset alone to the
       same rule.

In the register reset sweep every write was performed, so the outcome in
which a register reset stops a write before the core performs it has not been
seen.

Release 1.2: fetch beside a fill stream, and a new layout of the top (top-28)
============================================================================

Release 1.1's fetch waited while any transform-lane write was in flight. The
lane's ``write_in_flight`` is high in every cycle of a full-rate fill stream,
and the robot cache took it as ``hold`` on the lookup, the index read and the
vertex reads, so no pair was fetched for as long as a stream lasted. A pair
sent 20 cycles into a stream of 3,000 vertex words got its verdict 3,033
cycles after its transfer. The same hold kept fetch reads off the banks that
the lane wrote, since ``dn_memories`` gives the write the bank and drops the
read.

The fix went through four forms, each judged by the patched top bench
(``signoff run signoff/dugong_np.toml --only design,bench``) and the last two
by the top's placement.

.. list-table::
   :header-rows: 1

   * - commit
     - form
     - workload, 512-word burst in the window
     - pair in a stream, cached / not cached, over idle
     - top placement, SS
   * - ``3d2f8bc``
     - release 1.1's hold
     - 0.431 full tests/ns
     - +2,983 / +2,803 cycles
     -
   * - ``dad3cb7``
     - a pair waits only for older writes: a hit for those to its entry, a
       miss and a hit on an entry being fetched for all of them; reads keep
       off a bank that the lane writes
     - 0.659
     - 0 / +3
     -
   * - ``83a8463``
     - a miss does not wait; a hit waits for older writes to words that its
       entry has read, the lookup comparing the index word being captured
     - 0.853
     - 0 / +1
     - -33.8 ps, TNS -3.29 ns
   * - ``9fde53f``
     - as above, with the captured word's compare moved off the lookup: it
       holds a vertex read in its capture cycle instead
     - 0.853
     - 0 / +1
     - +17.1 ps, TNS 0

The bench's own lines on ``9fde53f``:

.. code-block:: text

   fill stream: idle latency 50 cycles cached, 54 not cached
   fill stream: latency in the stream 50 cycles cached (0 over idle), 55 not cached (1 over idle)
   workload: window of FULL_COUNT reads 24 to 40 holds the fill burst, 516 fill words in it
   workload: window 960.0 ns, 1024.00 cycles (64.00 groups of 16), 819 full tests
   workload: verdicts in the window give 0.850 full tests per ns
   workload: longest window with no fill word, reads 34 to 192, 10112.00 cycles, 8134 full tests, 0.858 full tests per ns

Second form
-----------

The workload changes robot triangle every four pairs. In the second form
every miss waited for all older writes, up to 3 cycles at the head of the
pair port, and so did every pair that hit an entry still being fetched.
During the burst the intake fell to about four pairs in seven cycles, under
the 0.75 pairs a cycle that the tiles need, and the run ended about 270
cycles later than without the burst. A miss needs no wait: its index read is
held off a write to its bank in either of the lane's last two stages, and its
vertex reads come three cycles after the lookup at the earliest, when every
older write has landed. A hit needs to wait only while an older write will
change a word that its entry has already read, which is known once the entry
has captured its index word. The review of the change (rows F1 to F6 of
*Design review*) gives the other cases.

An intermediate form between the second and third let a miss go without
waiting but invalidated an entry on any write to its triangle's index word,
even one that landed before the entry read it. The ``rewrite`` run then
measured the cached pair's idle latency at 54 cycles instead of 50, because
the pair right after its triangle's fill word dropped the entry it had just
fetched. An index-sent flag for each entry, set when its index read goes,
limits that invalidation to writes that land after the read.

Third form
----------

The third form marked an entry in the cycle of its index capture by
comparing the word being captured with the lane's first stage. Its
placement's worst path ran from an index SRAM through that compare and the
lookup to the tracker:

.. code-block:: text

   Startpoint: u_memories.g_bank[3].u_index.u_macro
   Endpoint: u_tracker.pairs_q[2][2]$_SDFFCE_PN0P_
     1    1.0    7.2  239.8  239.8 ^ u_memories.g_bank[3].u_index.u_macro/rd_out[8] (fakeram7_256x32)
     ...
                             915.0   data arrival time
                             -33.8   slack (VIOLATED)

The fourth form uses the compare only to hold that vertex read for the
cycle. The write then lands while the bank's arbitration holds the read, so
the read sees it, and the lookup reads flops alone.

Layout of the top (top-28)
--------------------------

Run top-28 lays out the top of commit ``9fde53f`` by ``make signoff
SIGNOFF_FLAGS=--record`` in the project's tree, with the top's flow and its
ECO stages on 12 threads and an empty ``build/`` at the start of the session.
The tile is tile-10, release 1.1's tile rebuilt by the same command on 8
threads, whose sign-off gave SIGNOFF PASS with tile-9's figures (setup
+1.6 ps, hold +6.9 ps at FF, cell area 5,675.2 um2, 13.05 mW).

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 32,058 cells, 32,038 of them the top's own (30,831 in release 1.1)
   * - placement
     - setup +17.1 ps at SS, TNS 0; top-logic utilization 53.4%, SLVT 12.1%
       of cells, 4,790.1 um2
   * - clock tree and its repair
     - setup +11.8 ps after repair, from -206.7 ps at the skid buffer's
       clock-gate enable; 1,379 hold buffers
   * - global route
     - overflow 39 (2 horizontal, 2 vertical at most in one cell)
   * - detailed route
     - 0 violations; setup -34.1 ps, TNS -795.0 ps, hold -26.5 ps
       (the timing ECO's reading of the routed extraction)
   * - timing ECO
     - 21 swaps, 8 moved, 458 buffers (46 for slew, the rest for hold, 147
       result-capture flops held to 12 ps more); routed again: setup
       -3.6 ps, hold +6.0 ps
   * - Vt ECO, first round
     - 12 clock buffers for 9 clock nets over 62 ps of slew (the skid
       buffer's and the pair queue's gated branches), 49 swaps, 29 cells
       added; planned setup +15.1 ps, hold +3.3 ps
   * - Vt ECO, first round, routed
     - setup +7.4 ps, hold -11.8 ps on the skid buffer's entry flops
       (``u_pair_port.g_skid[0].word_q``)
   * - Vt ECO, second round
     - 46 swaps, 37 cells added (hold buffers and sizing), planned setup
       +15.4 ps, hold +3.2 ps
   * - Vt ECO, second round, routed (sign-off)
     - setup +9.9 ps at SS (``pair_data[46]`` into the pair port's input
       flop), hold +15.7 ps at SS, +9.5 ps at TT, -0.145 ps at FF on two
       endpoints; 0 routing violations

Sign-off of top-28
------------------

The sign-off command's whole run on the final database, within ``make
signoff``:

.. code-block:: text

   FAIL  slack        34 of 36 items passed, 80 s
           fail hold/func/FF: -0.000145 ns (at least 0), u_pair_port.in_data_q[91]$_DFF_P_/QN to u_pair_port.g_skid[0].word_q[91]$_DFF_P_/D; 2 of 12016 endpoints miss, by 0.000184 ns in all
           fail hold/shift/FF: -0.000145 ns (at least 0), u_pair_port.in_data_q[91]$_DFF_P_/QN to u_pair_port.g_skid[0].word_q[91]$_DFF_P_/D; 2 of 12028 endpoints miss, by 0.000184 ns in all
   OPEN  mutants      1 of 2 items passed, 1971 s
   PASS  drc          3 of 3 items passed, 2176 s
   SIGNOFF FAIL dugong_np (not signed off): 27 passed; failed: slack; open: mutants; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: lock, placement, size, structure, grid, design,
crossings, equivalence, parasitics, electrical, corners, clocks,
constrained, exceptions, sdc, LVS, macros, bench, coverage, routing, power,
IR, RTL, gate-level runs and goals. The hold row of ``signoff/pending`` was
written after the run had started, so the run counts the slack as failed.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (top-28)
     - release 1.1 (top-27)
   * - setup, SS
     - +9.9 ps
     - +12.0 ps
   * - hold, SS and FF
     - +15.7 ps, -0.1 ps
     - +15.9 ps, +2.4 ps
   * - clock-pin slew at TT, skew, port skew, insertion at SS
     - 50.3 ps, 79.2 ps, 44.0 ps, 576.4 ps
     - 53.0 ps, 141.3 ps, 25.7 ps, 587.5 ps
   * - static IR drop
     - 1.75%
     - 1.74%
   * - power, TT, workload
     - 217.8 mW
     - 217.3 mW
   * - synthesized and routed cells of the top's own
     - 32,027 and 35,187
     - 30,831 and 34,176
   * - cell area
     - 5,102.4 um2
     - 4,995.2 um2
   * - SLVT share, routed utilization
     - 11.87%, 54.5%
     - 6.85%, 53.3%
   * - coverage, lines and branches
     - 99.86%, 99.81%
     - 99.86%, 99.81%
   * - mutants
     - 24 of 30 in this run; 25 of 30 with the bench of ``3224383``
     - 26 of 30

The project's own checks on the same database passed: scan shift through
all 16 chains (chains 12 to 14 of 1,685 flops, chain 15 of 86 on
``reg_clk``), the four-state reset run, the layout check (SLVT 4,176 of
35,187 logic cells, utilization 54.5% against 53% +- 5) and the hand-off
load in every mode and corner; every bad case failed as it must.

Flat timing across the hierarchy (``make flat-timing``) gave the same
picture: setup +1.6 ps (func, SS, inside a tile), hold +15.7 ps at SS and
-0.1 ps at FF in both modes on the same two endpoints, with +12.4 ps on hold
paths out of the tiles and +35.5 ps into them, so it fails on the top's own
miss alone:

.. code-block:: text

   flat timing: PASS: func slow: setup 1.6 ps (into tiles 196.8, out of tiles 169.4), hold 15.7 ps (into tiles 153.1, out of tiles 35.5) PASS
   flat timing: FAIL: func fast: hold -0.1 ps (into tiles 35.5, out of tiles 12.4) FAIL

The clock report across the hierarchy passed:

.. code-block:: text

   clock report: PASS: flat slow: top registers 612.8 ps mean, skew 100.9; tiles 575.2 ps mean (270.2 to 273.3 inside), skew 130.4; tile offset -74.1 to +4.0; SRAMs -15.0
   clock report: PASS: flat fast: top registers 363.9 ps mean, skew 81.9; tiles 357.3 ps mean (158.3 to 159.9 inside), skew 107.6; tile offset -38.3 to +30.6; SRAMs -5.6

``make signoff`` ran from 14:37 to 18:57 (4 h 20 min, the tile's flow
before it excluded) and ended with a failure: the top's sign-off command
(slack) and flat timing (the same hold miss) failed, every other step
passed.

The hold miss is on the skid buffer's first entry, whose flops the Vt ECO's
second round had already swapped for hold (44 flops within 3 ps of a miss).
The launch flop ``in_data_q[91]`` is LVT, and the path is one hold buffer
and one inverter long.

Hold ECO
--------

The hold ECO (``make dugong_np-eco-hold``, commit ``a1bb39d``) is a stage of
its own after the Vt ECO's second round, in ``build/dugong_np/eco_hold``. Its
plan reads the second round's database with its extraction at SS and FF and
takes every path within 5 ps of a hold miss. Each launching flop of such a
path, then each capturing flop that still ends one, takes the Vt that gives
the most hold slack on the paths through its pins, as long as setup on those
paths keeps 15 ps, or what it had if that was less. A Vt swap keeps the
cell's footprint and pins, so the ECO step applies the swaps to the routed
database and routes nothing, and the flow's final report extracts it again.
The stage took 3 min 51 s.

.. code-block:: text

   eco hold plan: 37 launching and 38 capturing flops on paths within 5 ps of a hold miss
   eco hold plan: worst setup 14.90 ps, worst hold -0.14 ps, from the paths
   eco hold plan: u_pair_port.in_data_q[91]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -0.14 -> 7.85 ps, setup 23.65 -> 20.71 ps
   eco hold plan: u_pair_port.in_data_q[166]$_DFF_P_ from SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R, hold -0.04 -> 9.98 ps, setup 24.17 -> 19.87 ps
   eco hold plan: u_pair_port.in_data_q[139]$_DFF_P_ stays SDFHx1_ASAP7_75t_L, hold 0.54 ps, setup 16.69 ps
   eco hold plan: u_pair_port.g_skid[0].word_q[139]$_DFF_P_ stays SDFHx1_ASAP7_75t_R, hold 0.43 ps, setup 584.70 ps
   eco hold plan: worst setup 14.90 ps, worst hold 0.43 ps, from the paths
   eco hold plan: 36 flops swapped in Vt, in build/dugong_np/eco_hold/results/eco_changes.tcl
   eco: 36 cells swapped in Vt, 0 resized, 0 buffers added, 0 nets to route again
   eco: no net touched, the routed wires stand

All 36 swaps go from LVT to RVT: 32 launch flops of the pair port's input
register, one capture flop of the skid buffer, two pair-queue flops and one
verdict-queue flop. ``in_data_q[139]`` keeps LVT, since RVT would take its
setup under 15 ps, and its path into the skid buffer keeps +0.43 ps of hold.
OpenSTA's worst slack after ``replace_cell`` read -1,412.1 ps of setup where
no path had negative slack, so the plan reads the worst slack from the paths
themselves.

A first form of the plan tried every flop on such a path, capture flops too,
and kept swapping flops whose paths already had their margin: 55 swaps. Its
closing report showed the false -1,412.1 ps, which a debug session traced to
the worst slack after ``replace_cell``. The stage was rewritten to take the
launching flops first and to skip a flop whose paths already have 5 ps, and
run again. A first sign-off timing run on the result still judged the second
Vt round, since the configuration's final folder had not been changed; it
was stopped and repeated on the hold ECO (hold +0.434 ps at FF, setup
+9.925 ps at SS). The layout picture drawn from the hold ECO's DEF is
byte for byte the one committed from top-28, since Vt swaps move nothing.

Sign-off after the hold ECO
---------------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit ``a1bb39d`` in the
project's tree, with every flow stage up to date and the hold ECO already
built, ran from 20:12 to 22:20 (2 h 8 min) and passed. The tile's sign-off
gave SIGNOFF PASS (27 checks). The top's gave SIGNOFF OPEN: 28 checks
passed, slack among them (setup +9.925 ps at SS, hold +15.5 ps at SS,
+12.1 ps at TT and +0.434 ps at FF), and only the mutants open, 25 of 30 as
before. Flat timing passed (hold +0.4 ps at FF in both modes, +12.4 ps out
of the tiles and +35.5 ps into them), as did the clock report (the same
figures as above), the scan shift through 16 chains, the four-state reset
runs, the layout checks, the hand-off load and every bad case.

.. code-block:: text

   flat timing: PASS: func slow: setup 1.6 ps (into tiles 196.8, out of tiles 169.4), hold 15.5 ps (into tiles 153.1, out of tiles 35.5) PASS
   flat timing: PASS: func fast: hold 0.4 ps (into tiles 35.5, out of tiles 12.4) PASS
   flat timing: PASS: shift slow: setup 5438.2 ps (into tiles 9259.3, out of tiles 9231.9), hold 15.5 ps (into tiles 153.1, out of tiles 35.5) PASS
   flat timing: PASS: shift fast: hold 0.4 ps (into tiles 35.5, out of tiles 12.4) PASS

The top bench of commit ``fd079d5`` checks the cycle of each hit verdict
(section Mutants). The top's sign-off again with that bench (``signoff run
signoff/dugong_np.toml --record``, 10 jobs, 53 min) gave SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 97 s
   PASS  bench        16 of 16 items passed, 1616 s
   PASS  coverage     3 of 3 items passed, 1769 s
   PASS  mutants      2 of 2 items passed, 2736 s
   PASS  drc          3 of 3 items passed, 3178 s
   SIGNOFF PASS dugong_np: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure but the mutants' equals the run before: 26 of 30 over all
modules (86.7%) and 15 of 20 in control logic (75%), coverage 99.86% of
lines and 99.81% of branches, 0.853 full tests/ns and a kill latency of 4
cycles.

With ``signoff/pending`` empty, ``signoff run signoff/NAME.toml --release``
on the same databases (commit ``901747b``, the tile on 4 jobs and the top on
10, side by side) gave SIGNOFF PASS at both levels, the record check
comparing the figures that the two runs above wrote to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS np_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dugong_np: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The bench of ``e2642d7`` also reads back the workload's fill burst after its
measuring window: each of the 512 burst entries (128 in each bank) is a
corner of its own robot triangle, whose index words go through the fill port
after the burst, and in each axis one obstacle plane passes through the
corner (a hit) and one a unit beyond it (a miss). The run checks 2,048
verdicts (1,536 hits, 512 misses), all correct, and the measured 0.853 full
tests/ns is unchanged. A copy of the RTL that flips one coordinate bit of
entry 701 passed the earlier bench and fails this one. The expected verdicts
are the bench's own; one dump of the burst's words and pairs, replayed
through the reference model, gave the same 2,048. The top's ``--release``
run with this bench (commit ``e2642d7``, 10 jobs, 61 min) gave SIGNOFF PASS
with 30 checks and the same figures, 26 of 30 mutants among them, and
24.4 s of bench simulation in all.

Mutants
-------

The mutant draw on release 1.2's RTL differs from release 1.1's. The bench
of ``3224383`` adds a run of 30 queries of full-test misses in two obstacle
branches of the permute rule, which kills the survivor at
``np_permute.sv`` line 139 (tile 3) at the sign-off seed and at seeds 1 to
6, and the mutant run then catches 25 of 30.

The sign-off command did not try the five survivors for equivalence ("the
design is too large"), so each was proved at the smallest scope that holds
it (``formal/survivors``). Four change no output: a load-bus slot bit on its
hold path, an axis rule of tile 3 that drops another axis whose normal
component is not zero, and the enables of two SRAMs stuck at 1, whose extra
reads nothing takes. The fifth, in the query tracker, was read as the
kill-wait flag's reset value, but Yosys builds the flag as two multiplexers
and the mutant inverts the value that feeds the reset multiplexer, so the
flag's next value is inverted in every cycle. Its proof fails on every
entry: a hit verdict enters the verdict queue one cycle late when its kill
leaves at once, and one cycle before its kill is on the port when the kill
waits. The bench checked only that a hit verdict leaves after its kill.

The bench of ``fd079d5`` checks each hit verdict's cycle at
``verdict_valid`` against the specification's section Retire: at least two
cycles after its kill, and exactly two cycles after the later of its kill and
the cycle after the verdict ahead entered, wherever the verdict ahead left on
time. The twelve runs check 2,940 hit verdicts exactly and 194 against the
bound alone. On the tracker's mutant ten runs fail on each of the four
entries (``workload`` and ``backpressure`` have no kills), and before the
check it passed every run. The top's mutant run then catches 26 of 30.

What was not run
----------------

- No clean clone of one commit has rebuilt release 1.2. The top was laid out
  in the project's tree by ``make signoff`` on ``9fde53f``, and its hold ECO
  and the sign-off runs above were made in the same tree on ``a1bb39d`` and
  ``fd079d5``. The changes after ``9fde53f`` touch the bench patch, the
  documents, the hold ECO stage and the sign-off configuration's final
  folder.
- The tracker mutant's failures come from Verilator runs of the sign-off
  command's bench build with the mutant in a scratch copy, not from the
  command's own mutant run, which draws the mutant and catches it.
- No four-state run drives fill and pairs together (design review row F4).

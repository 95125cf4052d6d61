Fill stop for waiting fetch reads, and a new layout of the top (top-29)
=======================================================================

A lane write takes its bank ahead of a fetch read, and until this change
``fill_ready`` never fell after reset. A fill stream that wrote one bank in
every cycle therefore held each fetch read of that bank, and every pair
behind it, until the stream ended. In the bench below, on commit
``5ced246``, an uncached pair sent into a vertex stream to one bank got its
verdict 354 cycles after its transfer, when the stream ended, against 54 on
an idle unit, and the workload with a burst written bank by bank gave 0.458
full tests/ns.

In ``dn_robot_cache`` the vertex read of a bank waited while the lane's
middle stage held a vertex write to that bank (``vertex_busy``), and the
index read while either of the last two stages held a triangle write to its
bank (``index_busy``). ``dn_transform_lane`` loaded ``ready_q`` with 1 in
every cycle, so the lane never left a cycle free.

The fetch now drives ``fetch_waiting`` in each cycle in which a read that
it wants to send is held by a lane write, and the lane loads ``ready_q``
with its inverse. The port takes no word in the next cycle, that gap
reaches the lane's middle stage 3 cycles later, and the read goes then. A
read waits 4 cycles at most, and ``fill_ready`` is low for 4 cycles in a
row at most (*dugong-np interface*, section Where requests meet). The
skipped word costs nothing when no read waits, so a fill with no uncached
pair in flight still takes one word a cycle.

Bench and model
---------------

The top bench of commit ``6171ed0`` adds eight one-bank streams to the
``rewrite`` run and a window with a bank-order burst to the ``workload``
run. On the new RTL (commit ``e463faa``) each stream adds exactly 4 cycles
to the uncached pair's verdict and takes ``fill_ready`` low in 4 cycles; on
``5ced246`` every case fails:

.. code-block:: text

   ERROR bank stream case 0, vertex words to bank 0, which holds 1 of the triangle's vertices: uncached pair took 354 cycles, over its idle 54 + 4
   ERROR workload: 0.4583 full tests per ns with the bank-order burst, below 0.8

.. list-table::
   :header-rows: 1

   * - case
     - ``5ced246``
     - ``e463faa``
   * - uncached pair in a vertex stream to bank 0, 1, 2 or 3
     - 354 cycles, idle 54
     - 58, idle 54
   * - uncached pair in a triangle stream to its index bank
     - 356, idle 54
     - 58, idle 54
   * - both kinds alternating
     - 356, idle 54
     - 58, idle 54
   * - workload, bank-order burst in the window
     - 0.458 full tests/ns
     - 0.804
   * - workload, index-order burst in the window
     - 0.853
     - 0.851
   * - workload, no fill in the window
     - 0.856
     - 0.860

A search over every stream of up to 22 cycles, in a cycle model of the
index read and the vertex reads of one pair, gave the worst cases that the
interface states: 4 cycles through the index read, 4 through the vertex
reads with up to three vertices in one bank, and 8 with both kinds of word.
The model is not kept in the project. A review of the change (rows G1 to G5
of *Design review*) found that the workload with its burst written in
blocks of 32 words to one bank gives 0.798 full tests/ns, under the
specification's 0.8, and that a stream in index order loses a word for each
read that waits. Neither is mended in this layout.

A second bench change (commit ``9eb46fe``) measures streams in index order
of triangle words and of both kinds in turn, and checks the interface's
rules on ``fill_ready`` in every run. The uncached pair is 1 cycle over its
idle latency with vertex words, triangle words or both in turn, and the
cached pair is at its idle latency. ``fill_ready`` is low 4 cycles in a row
at most, and in the workload's bank-order burst it is low in 171 of 687
cycles (516 words). Four one-line faults in the RTL, each kept out of the
project, fail the new checks.

Layout of the top (top-29)
--------------------------

Run top-29 lays out the top from the RTL of ``e463faa`` by ``make
dugong_np-views`` in the project's tree, with the flow and its ECO stages
unchanged and on 12 threads, in 3 h 52 min. The tile is tile-10's.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 32,187 cells, 32,167 of them the top's own (32,058 and 32,038 on
       top-28)
   * - placement
     - setup +12.6 ps at SS, TNS 0; top-logic utilization 53.8%, SLVT 11.3%
       of cells, 4,821.7 um2
   * - clock tree and its repair
     - setup +10.9 ps after repair, from -185.8 ps at the skid buffer's
       clock-gate enable; 1,305 hold buffers
   * - global route
     - overflow 49 (2 horizontal at most in one cell)
   * - detailed route
     - 0 violations; setup -31.7 ps, TNS -783.7 ps, hold -12.1 ps (the
       timing ECO's reading of the routed extraction)
   * - timing ECO
     - 23 swaps, 7 moved, 471 buffers (55 for slew, 416 for hold, 147
       result-capture flops held to 12 ps more); routed again: setup
       -26.7 ps, hold +3.2 ps
   * - Vt ECO, first round
     - 13 clock buffers, 112 swaps, 13 hold buffers; planned setup +0.6 ps,
       hold +3.2 ps; routed: setup +1.4 ps, hold -4.9 ps
   * - Vt ECO, second round
     - 4 clock buffers for two clock nets of the pair queue over 62 ps of
       slew, 20 swaps, 12 hold buffers; planned setup +2.7 ps, hold
       +3.4 ps; routed: setup +1.8 ps, hold +3.9 ps
   * - hold ECO
     - 9 flops swapped from LVT to RVT, or from SLVT to LVT, on paths within
       5 ps of a hold miss; no net routed again; planned hold +5.3 ps,
       setup +1.8 ps

The timing ECO routes every signal wire again, and its routed setup fell
from the planned +0.8 ps to -26.7 ps on the fetch's paths from the index
SRAMs; the two Vt rounds brought it back. The worst setup path at sign-off
runs from an index SRAM's output through the captured-word compare, which
holds a vertex read in its capture cycle, into the word queue:

.. code-block:: text

   Startpoint: u_memories.g_bank[3].u_index.u_macro
   Endpoint: u_robot_cache.word_q[0][5]$_DFFE_PP_
       0.2398    0.8694 ^ u_memories.g_bank[3].u_index.u_macro/rd_out[10] (fakeram7_256x32)
       ...
                 1.4805   data arrival time
                 1.4823   data required time
                 0.0018   slack (MET)

The new path into ``fill_ready``'s flop (``u_lane.fill_ready``), from an
index SRAM's output through the vertex-read wants, has +17.8 ps at SS.

Sign-off of top-29
------------------

The steps of ``make signoff SIGNOFF_FLAGS=--record`` on commit ``64df0d3``
ran in the project's tree: the tile's steps (``handoff-np_tile`` and
``signoff-tile-steps``) from 05:33 while the top's second Vt round routed,
and the top's (``signoff-top-build``, then ``signoff-top-steps`` beside
``signoff-other-steps``) from 06:09, once the top's layout had ended. Flat
timing and the clock report were also run by their own targets into
``build/flat_timing_early`` as soon as sign-off had written its netlists and
extraction, beside the rest of the top's sign-off. The sequence's own
flat-timing step, which would have run the same target on the same files
after the top's sign-off, was stopped 12 minutes in, and its clock-report
step did not run, so that both checks ended inside the session.

.. code-block:: text

   SIGNOFF PASS np_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 106 s
   PASS  mutants      2 of 2 items passed, 3188 s
   PASS  drc          3 of 3 items passed, 3499 s
   SIGNOFF PASS dugong_np: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-29
     - top-28 with its hold ECO
   * - setup, SS
     - +1.8 ps
     - +9.9 ps
   * - hold, SS, TT and FF
     - +10.9 ps, +10.9 ps, +5.3 ps
     - +15.5 ps, +12.1 ps, +0.4 ps
   * - clock-pin slew at TT, skew, port skew, insertion at SS
     - 47.7 ps, 88.6 ps, 29.0 ps, 588.1 ps
     - 50.3 ps, 79.2 ps, 44.0 ps, 576.4 ps
   * - static IR drop, VDD and VSS
     - 1.74%, 1.27%
     - 1.75%
   * - power, TT, workload
     - 215.1 mW
     - 217.8 mW
   * - synthesized and routed cells of the top's own
     - 32,167 and 35,215
     - 32,027 and 35,187
   * - cell area, utilization routed, SLVT share
     - 5,121.8 um2, 54.7%, 11.30%
     - 5,102.4 um2, 54.5%, 11.87%
   * - mutants caught, all and control logic
     - 26 of 30, 15 of 20
     - 26 of 30, 15 of 20

The scan shift simulation (16 chains), the four-state reset run, the layout
check and every bad case passed. The four surviving mutants are those of
top-28, and ``make survivors`` still proves each at its scope.

Flat timing of the 12 tile netlists in the top's netlist, on sign-off's
extractions (``make flat-timing``):

.. code-block:: text

   func slow: setup 1.6 ps (into tiles 172.5, out of tiles 211.3), hold 10.9 ps (into tiles 157.7, out of tiles 48.2) PASS
   func fast: hold 5.3 ps (into tiles 62.1, out of tiles 13.7) PASS
   shift slow: setup 5415.9 ps (into tiles 9235.0, out of tiles 9273.8), hold 10.9 ps (into tiles 157.7, out of tiles 48.2) PASS
   shift fast: hold 5.3 ps (into tiles 62.1, out of tiles 13.7) PASS
   flat timing: PASS

The clock report (``make clock-report``) on the same files:

.. code-block:: text

   np_tile alone slow: insertion 284.9 to 337.2 ps (mean 312.8, 276.9 inside the tile), skew 52.3 ps
   flat slow: top registers 625.1 ps mean, skew 118.4; tiles 572.1 ps mean (270.3 to 274.5 inside), skew 103.3; tile offset -78.1 to -27.3; SRAMs -14.0
   np_tile alone fast: insertion 162.3 to 201.3 ps (mean 180.1, 159.3 inside the tile), skew 39.0 ps
   flat fast: top registers 371.8 ps mean, skew 70.2; tiles 348.0 ps mean (158.3 to 160.8 inside), skew 71.3; tile offset -42.7 to -10.5; SRAMs -4.5
   clock report: PASS

Not run: a clean clone of one commit rebuilding both levels, and the
sign-off command's ``--release`` run on top-29.

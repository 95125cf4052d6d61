Pair queue of eight pairs for misses during a fill stream (top-30)
=================================================================

With a cache miss every two pairs and a 512-word vertex burst every 2,000
cycles, the sustained rate of release 1.2 fell under the specification's
0.8 G full tests/s when the burst wrote one bank for many cycles. A miss
whose vertex read meets the burst's bank waits 4 cycles for the free cycle
that ``fill_ready`` makes, so the miss's first pair stays in the pair queue
about 9 cycles from its lookup to its issue, against 5 on an idle unit. At
0.75 pairs a cycle that takes 7 places. The queue held 6, so it filled and
stopped the lookups behind the waiting miss, and the tiles ran short.

Bench
-----

The top bench of commit ``5068f79`` adds five sustained sessions to the
``workload`` run (*dugong-np specification*, section Verification): 32 robot
triangles with their vertices in three banks, a pair offered in every
cycle, every second pair a miss, and a burst of 512 vertex words to entries
512 to 1023 every 2,000 cycles, written in index order, bank by bank, in
blocks of 32 words to one bank and in blocks of 8, and one session with no
burst. Each session measures 12,000 cycles. The run's figure is now the
lowest of the six windows that hold a fill burst, and each must reach 0.8 G
full tests/s. On the RTL of ``7f27516`` the run fails:

.. code-block:: text

   sustain rate, bank order  : 0.7392 full tests a cycle, 0.7885 G full tests/s at 0.9375 ns, below 0.8
   sustain rate, blocks of 32: 0.7445 full tests a cycle, 0.7941 G full tests/s at 0.9375 ns, below 0.8

The first form
--------------

The first mend sent each cache entry's vertex reads on its own, the oldest
entry first at each bank, and gave the cache eight entries and the queue
eight pairs (commit ``bdd315a`` on a branch that did not land). The bench
measured 0.846 G/s in bank order. Its layout was started as run top-30a
and stopped in its clock-tree step once placement had shown:

.. code-block:: text

   cells 42044, cell area 6197.6 um2, spine rows 8965.4 um2, top-logic utilization 69.1%, SLVT 10.6%
   worst setup slack -155.2 ps, total negative slack -60216.0 ps

Synthesis gave 41,422 cells against 32,187 on top-29, mostly in each entry
slot's own 4:1 select of the vertex banks and the 8:1 select of the head
entry. The floorplan allows 53% +- 3 of top-logic utilization at placement,
and the worst path ran from the lane's first stage through the stale-entry
compares of eight entries into the cache's allocation. The review of that
form (design review row H1) also found a read select 100 ps later on the
index SRAM's output and a bound on a read's wait that held only for the
oldest read of a bank.

Variants of the RTL of ``7f27516`` with one change each, kept out of the
project and run on the new bench at -O0 in Verilator, showed that the
queue's depth alone gives the rate:

.. list-table:: Sustained sessions, G full tests/s
   :header-rows: 1

   * - RTL
     - bank order
     - blocks of 32
     - blocks of 8
     - index order
     - no burst
   * - ``7f27516`` (six pairs, two index words read ahead)
     - 0.789
     - 0.794
     - 0.816
     - 0.862
     - 0.866
   * - four index words read ahead, six pairs
     - 0.789
     - 0.794
     - 0.816
     - 0.862
     - 0.866
   * - four index words read ahead, eight pairs
     - 0.838
     - 0.839
     - 0.844
     - 0.868
     - 0.866
   * - eight pairs (``0aee7db``)
     - 0.833
     - 0.836
     - 0.844
     - 0.868
     - 0.866

The mend kept is the last row: the pair queue holds eight pairs and the
cache's reference counts have 4 bits. The fetch, its bounds and the idle
latencies are those of release 1.2 before the change. All 12 bench runs
pass on ``0aee7db`` with the bench of ``5068f79``, and the figure is
0.8326 (sustain, bank order). The workload's own windows give 0.834 (bank
order) and 0.865 (index order), against 0.804 and 0.851 before.

A variant of the sustained sessions with every triangle's three vertices in
one bank, not in the bench, gave 0.711 G/s with no burst and 0.649 to 0.676
with bursts, and 0.802 at worst with two vertices in one bank (design review
row H2). A miss then reads one vertex a cycle, as before the change.

Function checks and CI
----------------------

``make function-dugong_np`` on ``0910c7b`` (3 jobs, beside the layout)
passed lock, design, bench, coverage and mutants: 26 of 30 mutants caught,
15 of 20 in control logic, with the same four survivors as top-29, which
``make survivors`` still proves. CI passed on ``1758d8a`` in 45 min 21 s from
a clean clone with an empty HOME, at nice 19 beside the layout.

Layout of the top (top-30)
--------------------------

Run top-30 lays out the top from the RTL of ``0aee7db`` by ``make
dugong_np-views`` in the project's tree on 12 threads, on tile-10's views.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 33,111 cells (32,187 on top-29)
   * - placement
     - setup -8.8 ps at SS, TNS -17.4 ps, on the lookup from the pair
       port's skid buffer into the tracker; top-logic utilization 55.5%,
       SLVT 11.1%, 4,975.4 um2
   * - clock tree and its repair
     - 1,300 hold buffers
   * - global route
     - overflow 58 (2 horizontal at most in one cell)
   * - detailed route
     - 0 violations; setup -47.3 ps, TNS -939.3 ps, hold -38.0 ps (the
       timing ECO's reading of the routed extraction)
   * - timing ECO
     - 50 swaps, 19 moved, 506 buffers; routed again: setup -4.9 ps, hold
       +3.6 ps
   * - Vt ECO, first round
     - 7 clock buffers, 143 swaps, 10 hold buffers; routed: setup -39.7 ps,
       hold -2.9 ps

The first Vt round's setup repair swapped twelve cells of the clock tree to
SLVT (``clkbuf_0_clk``, ``clkbuf_1_0_0_clk``, ``delaybuf_61_clk`` to
``delaybuf_69_clk`` and ``clkbuf_balance_5_buffer``), which top-29's rounds
never did. They feed the pair queue's clock gates, whose clock then came
48.4 ps earlier, and the gates' enable checks, which the repair does not
mend, fell from +10.1 ps to -39.7 ps:

.. code-block:: text

   Startpoint: u_pair_port.skid_read_q$_SDFF_PN0_
   Endpoint: u_pair_queue.g_place[0].u_gate.u_icg
        1   25.2  106.8   62.7 1000.2 ^ clk (in)
        2   16.4   31.2   28.8 1067.5 ^ clkbuf_0_clk/Y (BUFx8_ASAP7_75t_SL)
        8   49.8   55.8   35.4 1102.8 ^ clkbuf_1_0_0_clk/Y (BUFx12_ASAP7_75t_SL)
                   26.9    4.2 1333.8 ^ u_pair_queue.g_place[0].u_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
                                -39.7   slack (VIOLATED)

The Vt ECO now marks every cell that drives a clock net as untouchable
during its setup swaps (commit ``43a47e7``), and the first round's plan then
gave setup +1.2 ps and hold +3.6 ps with 740 clock cells kept. The two Vt
rounds and the hold ECO ran again from the timing ECO's database:

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - Vt ECO, first round, again
     - 7 clock buffers, 129 swaps, 7 hold buffers, no clock-tree cell
       swapped; planned setup +1.2 ps, hold +3.6 ps; routed: setup -2.6 ps,
       hold -2.4 ps
   * - Vt ECO, second round
     - 18 swaps, 8 hold buffers; planned setup +2.3 ps, hold +3.7 ps;
       routed: setup +10.2 ps, hold +3.0 ps
   * - hold ECO
     - 9 flops swapped in Vt on paths within 5 ps of a hold miss, no net
       routed again

Sign-off of top-30
------------------

The top's steps of ``make signoff SIGNOFF_FLAGS=--record`` ran on commit
``bc2b695`` from 20:41, once the layout had ended, with flat timing and the
clock report started by their own targets as soon as sign-off had written
its netlist and extraction. One item of the clock check fails:

.. code-block:: text

   FAIL  clocks       15 of 16 items passed, 296 s
           fail port_skew/func/SS/clk: 0.052611 ns (at most 0.046875), u_robot_cache.g_entry[0].g_slot[1].vertex_q[13]$_DFF_P_/CLK at 0.6447, mean 0.5921; 1 of 341 port registers over

A flop of one of the cache's vertex slots, behind its clock gate, is
clocked 52.6 ps after the mean of the port registers, 5.7 ps over the
limit. The Vt ECO mends port registers that come early, not late ones.
The miss stands in ``signoff/pending`` and needs an ECO on the clock branch
of that slot. Flat timing passes in both modes, but its hold at FF out of
the tiles is 0.0 ps:

.. code-block:: text

   func slow: setup 1.6 ps (into tiles 192.6, out of tiles 183.3), hold 15.0 ps (into tiles 133.8, out of tiles 40.3) PASS
   func fast: hold 0.0 ps (into tiles 50.8, out of tiles 0.0) PASS
   shift slow: setup 5406.4 ps (into tiles 9255.1, out of tiles 9245.8), hold 15.0 ps (into tiles 133.8, out of tiles 40.3) PASS
   shift fast: hold 0.0 ps (into tiles 50.8, out of tiles 0.0) PASS

.. code-block:: text

   SIGNOFF FAIL dugong_np (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-30
     - top-29
   * - setup, SS
     - +10.1 ps (pair port's skid clock-gate enable)
     - +1.8 ps
   * - hold, SS, TT and FF
     - +15.0 ps, +10.6 ps, +4.3 ps
     - +10.9 ps, +10.9 ps, +5.3 ps
   * - clock-pin slew at TT, skew, port skew, insertion at SS
     - 48.6 ps, 116.6 ps, 52.6 ps (fails), 592.1 ps
     - 47.7 ps, 88.6 ps, 29.0 ps, 588.1 ps
   * - static IR drop, VDD and VSS
     - 1.75%, 1.34%
     - 1.74%, 1.27%
   * - power, TT, workload run
     - 218.0 mW (the run now holds the sustained sessions)
     - 215.1 mW
   * - synthesized and routed cells of the top's own
     - 33,091 and 36,301
     - 32,167 and 35,215
   * - cell area, utilization routed, SLVT share
     - 5,286.7 um2, 56.4%, 11.58%
     - 5,121.8 um2, 54.7%, 11.30%
   * - mutants caught, all and control logic
     - 26 of 30, 15 of 20, the same four survivors
     - 26 of 30, 15 of 20

Bench, coverage (99.86% of lines, 99.81% of branches), gate-level runs,
equivalence, DRC, LVS, routing, grid and IR drop pass. The scan shift
simulation (16 chains), the four-state reset run, the layout check and the
bad cases passed. The clock report (``make clock-report``) on the same
files passes:

.. code-block:: text

   flat slow: top registers 629.5 ps mean, skew 124.0; tiles 578.5 ps mean (270.3 to 273.1 inside), skew 118.5; tile offset -83.6 to -17.5; SRAMs -10.7
   flat fast: top registers 374.3 ps mean, skew 64.0; tiles 353.7 ps mean (158.3 to 160.0 inside), skew 80.6; tile offset -44.0 to -2.2; SRAMs -2.2
   clock report: PASS

Not run: a clean clone of one commit rebuilding both levels, the
sign-off command's ``--release`` run, and an ECO for the late port
register.

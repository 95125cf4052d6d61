dugong_np run top-19: the verdict queue's reset
===============================================

Run top-18 passed the sign-off command's whole run, but the project's
four-state reset run failed on it:

.. code-block:: text

   xreset dugong_np: reg_rst_n alone: 26 of 218 gated flops with a clear and 0 of 16 SRAM enables unknown
   FAIL power-up: 26 gated flops with a clear and 0 SRAM enables unknown

The 26 flops are the verdict queue's staging register ``stage_q``, added
with the registered ``verdict_ready`` of run top-17. It had no reset, and its
clock gate opened only on a push, so it held an unknown from power-up to the
first verdict. The reset ``staged_q`` flag kept the unknown word from the
port, but the check counts every gated flop with a clear.

Change
------

Commit ``53c782b``: the staging register's gate also opens in reset (enable
``rst | push``), and reset clears the register, as it clears the output
buffer. The top's function checks (lock, design, bench 16 of 16, coverage)
passed on the new RTL before the rebuild. The same commit sets the flow's
default thread count to 8, the count of every run since tile-7, and lets
``make signoff`` run the tile's checks beside the top's flow.

The top was then rebuilt from synthesis on tile-7e's views: ``make
dugong_np-views NUM_CORES=8`` with the flow of ``53c782b``, its timing ECO
and its Vt ECO, then the top's checks with ``make signoff-top-steps
signoff-other-steps`` (sign-off with ``--record``, on 7 cores).

A ``make`` with the default goal, started by mistake in the same build
folder during the run, ran a second global route of the top beside the
first; both wrote the same database. The detailed route had started from
the first and was stopped and started again from the finished global
route, so no stage of top-19 read a half-written file. The clean ``make
signoff`` run of ``53c782b``, in a folder of its own, reached the same
databases (the flow logs' checksums agree through the tree, and the timing
ECO's edit list is identical).

Flow and ECOs
-------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-18
     - top-19
   * - cells synthesized (sign-off)
     - 30,979
     - 30,746
   * - cells placed
     - 31,626
     - 31,501
   * - top-logic utilization placed
     - 52.8%
     - 52.6%
   * - hold buffers at the tree
     - 1,522
     - 1,467
   * - global route overflow
     - 24
     - 38 (M4 10, M5 3, M6 25)
   * - detailed route violations
     - 2
     - 0
   * - timing ECO: setup, hold in its session before repair
     - -16.0, -18.0 ps (sign-off)
     - -94.3, -17.3 ps
   * - timing ECO edits
     - 428 buffers
     - 404 buffers, 44 cells swapped
   * - ECO route violations
     - 0
     - 0
   * - Vt ECO swaps
     - 47
     - 141 (setup -54.2 to +15.0 ps in its session)

Before its ECOs, top-19's setup was far worse than top-18's in the ECO
plan's session (-94.3 ps, TNS -5.1 ns, against -16.0 ps and -76.4 ps). The
worst endpoints are load bus 1's data flops in the dispatcher, from the pair
queue's entries:

.. code-block:: text

   Startpoint: u_pair_queue.g_place[1].pair_q[145]$_DFF_P_
   Endpoint: u_dispatcher.g_bus[1].u_bus.data_q[74]$_DFF_P_
                         721.3  721.3   clock network delay (propagated)
     112   96.1   39.3   70.5 1335.7 v place6693/Y (BUFx24_ASAP7_75t_L)
       1    2.7   92.4  149.9 1485.5 ^ _34399_/Y (NAND2x1_ASAP7_75t_R)
                         549.0 1486.5   clock network delay (propagated)
                                -94.3   slack (VIOLATED)

The launch at the pair queue's gated branch is clocked 172 ps after the
capture at the dispatcher, and the entry select reaches 112 loads through
one buffer. The tree of this placement put the pair queue's gated branches
late (skew 124.4 ps at sign-off against 99.3 ps on top-18). The timing ECO's
swaps and buffers and the Vt ECO's 141 swaps recovered the paths, with
+14.4 ps at sign-off; a tree that balances the pair queue's gated branches
against the dispatcher would cure them at the cause, and stays open.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/dugong_np.toml -j 7 --record`` (``make
signoff-dugong_np``) on the final database:

.. code-block:: text

   SIGNOFF PASS dugong_np: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-18
     - top-19
   * - setup slack, func SS
     - +15.6 ps
     - +14.4 ps
   * - hold slack, SS and FF
     - +5.7, +3.2 ps
     - +17.5, +3.6 ps
   * - clock-pin slew at TT
     - 25.0 ps
     - 24.6 ps
   * - clock skew, insertion at SS
     - 99.3, 581.7 ps
     - 124.4, 599.1 ps
   * - port skew at SS
     - 29.3 ps
     - 39.3 ps
   * - static IR drop, VDD and VSS
     - 1.75%, 1.27%
     - 1.76%, 1.27%
   * - power, TT, workload
     - 236.5 mW
     - 236.5 mW
   * - mutants, all and control
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - utilization routed, SLVT share
     - 53.9%, 7.80%
     - 53.6%, 7.65%
   * - four-state reset
     - FAIL, 26 flops
     - PASS
   * - scan shift, 16 chains
     - PASS
     - PASS

Flat timing across the hierarchy (``make flat-timing``, on the final
netlists and sign-off's extractions) passes in both modes:

.. code-block:: text

   func slow: setup 2.6 ps (into tiles 154.6, out of tiles 200.0), hold 17.5 ps (into tiles 144.5, out of tiles 25.4) PASS
   func fast: hold 3.6 ps (into tiles 39.6, out of tiles 11.8) PASS
   shift slow: setup 5413.2 ps (into tiles 9217.1, out of tiles 9262.5), hold 17.5 ps (into tiles 144.5, out of tiles 25.4) PASS
   shift fast: hold 3.6 ps (into tiles 39.6, out of tiles 11.8) PASS

Flat hold equals sign-off's at both corners, since the worst hold paths lie
in the top; out of the tiles, flat hold has +25.4 ps at SS and +11.8 ps at
FF.

Two bad cases failed in the same make run, for reasons of the cases: the
scan bypass case expected the shortened chain to be non-inverting, but
tile-7's chain of 5,236 flops is itself non-inverting, so one flop less
leaves it inverted; and the top's reset case borrowed the enable of a
verdict queue gate that the queue with a registered ready no longer has.
Commit ``7f8f751`` asks the bypass case for the sense opposite to the scan
definition's and takes the pair queue's first entry gate, low through reset,
for the reset case. Both bad cases then passed on top-19 (the broken top
leaves 64 of 232 gated flops unknown).

The clock report (``make clock-report``, same netlists and extractions)
passes:

.. code-block:: text

   flat slow: top registers 637.1 ps mean, skew 135.4; tiles 577.7 ps mean (272.2 to 281.7 inside), skew 115.8; tile offset -88.1 to -24.0; SRAMs +2.1
   flat fast: top registers 378.9 ps mean, skew 76.3; tiles 355.7 ps mean (159.7 to 164.4 inside), skew 92.7; tile offset -48.7 to +13.0; SRAMs +12.0

The hand-off of both levels (``make handoff-dugong_np``) loads without error
in every mode and corner. The loader reads, with the tile's views and the
flow's extraction, a setup slack of +13.6 ps at SS and hold slacks of
+17.5 ps at SS and +3.6 ps at FF.

# dugong-np

dugong-np is the triangle-pair narrow-phase collision unit of a robot
motion-planning accelerator. It takes candidate triangle pairs from the
broad-phase block, grouped into queries, tests each pair exactly in integer
arithmetic, and returns one verdict for each query in arrival order. A query's
first hit ends it and sends a kill back to the broad phase. It is built in
ASAP7 at 1.0667 GHz as 12 hardened test tiles (`np_tile`) under a control top
(`dugong_np`) that holds the transform lane, the pair queue, the dispatcher,
the query tracker, the register port and eight SRAMs.

![dugong_np routed (release 1.2 with the eight-pair queue, run top-30): two rows of six tiles (orange frames) around the spine, the eight SRAMs (blue frames) at its east end, M2 in the spine and M7 over the tiles](runs/dugong_np_layout.png)

Release 1.2 changes the register map (a counter freeze bit, writable
counters that saturate, and a new `ID`) and the fetch, which waits only for
the fill words transferred before each pair, and takes `fill_ready` low for
a cycle after each cycle in which a fetch read waits for a fill write, so
that no fill stream, in any order, holds a fetch read for more than 4
cycles. Its pair queue now holds eight pairs instead of six, so that a
cache miss that waits for a fill stream's bank does not stop the lookups
behind it: with a miss every two pairs and 512-word vertex bursts, the
bench measures 0.833 G full tests/s at worst, against 0.789 before
(commit `0aee7db`, [record](runs/dugong_np_top30.rst)). All changes are in
the RTL.

The top of release 1.2 with the eight-pair queue was laid out again as run
top-30 by `make dugong_np-views` on tile-10, and is not signed off. Its
first Vt round left the pair queue's clock-gate enables 39.7 ps short,
since the round's swaps sped the clock tree above them, so the Vt ECO now
keeps the clock tree out of its swaps (commit `43a47e7`) and its rounds ran
again. The tile's steps of `make signoff SIGNOFF_FLAGS=--record` gave
SIGNOFF PASS at `np_tile` (27 checks) on commit `0910c7b`. The top's steps
on commit `bc2b695` fail one item: a flop of a cache vertex slot is
clocked 52.6 ps after the port registers' mean, where 46.9 ps is allowed
(`signoff/pending`). Flat timing passes, with 0.0 ps of hold at FF out of
the tiles ([record](runs/dugong_np_top30.rst)).

Before the queue change, the top was laid out as run top-29 from the RTL
of commit `e463faa` (flow inputs equal to those of commit `64df0d3`), and
the steps of `make signoff SIGNOFF_FLAGS=--record` on commit `64df0d3`
gave SIGNOFF PASS at `np_tile` (27 checks) and at `dugong_np` (29 checks,
26 of 30 mutants caught), with flat timing, the clock report and every
project check passing ([record](runs/dugong_np_top29.rst)). The figures
below are that run's unless they name top-30. No clean clone of one commit
has rebuilt release 1.2, so it has no tag.
The counter change was first made as a functional ECO of release 1.1's
routed top (runs eco1-1 and eco1-2, [record](runs/dugong_np_eco1.rst)), which
ended 12.8 ps short of setup; its scripts, RTL patches and configuration stay
in the tree out of the build and CI, and run at commit `1d6d9d8` ([the release
notes](doc/releases.rst)).

Release 1.1 is signed off. One `make signoff` from a clean checkout of
commit `1ad18ea` rebuilt both levels to GDS with their ECOs, reaching the
same databases as runs tile-9 and top-27, and gave SIGNOFF PASS at
`np_tile` and at `dugong_np`, with flat timing, the clock report and every
check of the project's own passing at both levels ([its
record](runs/make_signoff.rst)). On the same databases, `signoff run
signoff/NAME.toml --release` in the project's own tree, with
`signoff/pending` empty, gave SIGNOFF PASS at `np_tile` (28 checks) and at
`dugong_np` (30 checks), the lock and record checks among them.

## Targets and results

| target | specification | release 1.2: tile-10, top-29 with its ECOs | release 1.1: tile-9, top-27 |
|---|---|---|---|
| sustained full pair tests | at least 0.8 G/s | with the eight-pair queue (`0aee7db`, bench of `5068f79`): 0.833 G/s at worst, a miss every two pairs and 512-word bursts bank by bank (0.836 in blocks of 32 words to one bank, 0.844 in blocks of 8, 0.868 in index order); the workload's windows 0.834 (bank order), 0.865 (index order), 0.863 without fill. top-29's RTL: 0.804, 0.851, 0.860, and 0.789 with a miss every two pairs | 0.857 G/s, no fill in the window |
| kill latency | at most 5 cycles | 4 cycles | 4 cycles |
| pair verdict during a fill stream in index order | idle latency plus 4 cycles at most (interface) | cached: idle latency; not cached: 1 cycle over, with vertex words, triangle words, or both in turn | the stream's length (3,033 cycles for one pair) |
| pair verdict during a fill stream to one bank | idle latency plus 4 cycles for one kind of word, 8 for both (interface) | not cached: 4 cycles over, with vertex words to each bank, triangle words, or both in turn | the stream's length |
| `fill_ready` low in a row | at most 4 cycles (interface) | 4 cycles | never low after reset |
| verdicts bit-exact against the model | every verdict | every verdict of 12 top runs | every verdict of 12 top runs |
| tile | SIGNOFF PASS | tile-10, release 1.1's tile rebuilt: SIGNOFF PASS, 27 checks; setup +1.6 ps, hold +6.9 ps (FF), 5,675.2 um2, 13.05 mW, as tile-9 | SIGNOFF PASS; setup +1.6 ps, hold +25.6 ps (SS) and +6.9 ps (FF), 0.44% IR, 2.79% SLVT, 62.5% routed |
| top cells of its own | 16,000 estimate, 32,000 planned (sign-off allows 1.5 times) | 32,167 synthesized, 35,215 routed | 30,831 synthesized, 34,176 routed |
| top-logic utilization | 53% +- 3 at placement | 53.8% placed, 54.7% routed | 53.3% routed |
| outline | 1.6 : 1, within 129,000 um2 | as 1.1 | 279.936 x 447.66 um, 1.599 : 1, 125,316 um2 |
| top setup before the ECOs, SS | | -31.7 ps, TNS -783.7 ps, hold -12.1 ps | -13.6 ps, TNS -45.1 ps (top-24) |
| top ECOs | | timing: 55 slew and 416 hold buffers, 23 swaps; Vt, two rounds: 132 swaps, 17 clock buffers and 25 hold buffers; hold: 9 Vt swaps, no reroute | timing: 39 slew and 435 hold buffers, 14 swaps; Vt, two rounds: 109 swaps, 7 hold and 8 clock buffers |
| top clock | 60 ps clock-pin slew at TT | 47.7 ps; skew 88.6 ps, port skew 29.0 ps, insertion 588.1 ps at SS | 53.0 ps; skew 141.3 ps, port skew 25.7 ps, insertion 587.5 ps at SS |
| top global route overflow | 0 | 49, cleared by detailed routing | 61, cleared by detailed routing |
| top routing violations | 0 | 0 in the flow's route and after each ECO | 0 in the flow's route and after each ECO |
| top setup slack, SS with OCV, extracted | 0 or better | +1.8 ps | +12.0 ps |
| top hold slack, SS and FF | 0 or better | +10.9 ps (SS), +5.3 ps (FF) | +15.9 ps (SS), +2.4 ps (FF) |
| top slew, capacitance, fanout | within the library's limits | pass | pass |
| top static IR drop | at most 2.0% (2.5% shared) | VDD 1.74%, VSS 1.27% | VDD 1.74%, VSS 1.27% |
| top SLVT share | at most 28% | 11.30% of routed cells | 6.85% of routed cells |
| top cell area | | 5,121.8 um2 | 4,995.2 um2 |
| top power, TT, workload run | | 215.1 mW | 217.3 mW |
| top mutants | 85% caught | 26 of 30 (86.7%), 15 of 20 in control logic | 26 of 30 (86.7%) |
| top DRC, LVS, routing, grid, equivalence, gate-level runs | `signoff` PASS | pass | pass |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in the steps of `make signoff` on `64df0d3` | SIGNOFF PASS, 28 checks in the clean run; 30 with `--release` in the project's tree |
| top scan shift, four-state reset | pass | pass, 16 chains; pass | pass, 16 chains; pass |
| flat timing across the hierarchy | no negative slack | setup +1.6 ps (func, SS), hold +10.9 ps (SS) and +5.3 ps (FF; +13.7 ps out of the tiles), both modes | setup +1.6 ps (func, SS), hold +15.9 ps (SS) and +2.4 ps (FF), both modes |

On top-30, the top with the eight-pair queue, the sign-off run on commit
`bc2b695` gives setup +10.1 ps at SS, hold +15.0 ps (SS), +10.6 ps (TT) and
+4.3 ps (FF), clock-pin slew 48.6 ps, skew 116.6 ps, port skew 52.6 ps
(over the 46.9 ps allowed), IR drop 1.75% (VDD) and 1.34% (VSS), 218.0 mW,
33,091 synthesized and 36,301 routed cells of the top's own, 5,286.7 um2,
56.4% top-logic utilization routed, 11.58% SLVT, and 26 of 30 mutants
caught; flat timing passes with setup +1.6 ps and hold 0.0 ps at FF out of
the tiles, and the clock report passes ([record](runs/dugong_np_top30.rst)).

Release 1.2's figures come from the steps of `make signoff
SIGNOFF_FLAGS=--record` in the project's tree on commit `64df0d3`, on the
top that `make dugong_np-views` laid out as run top-29 from the RTL of
commit `e463faa` (the setup, hold, ECO, global-route and utilization
figures before the sign-off are that run's), and from flat timing and the
clock report run by their own targets on that sign-off's netlists and
extraction; the pair-latency and throughput figures come from the bench's
`rewrite` and `workload` runs with the bench of commit `9eb46fe`
([record](runs/dugong_np_top29.rst)). Release 1.1's figures come from
the clean `make signoff SIGNOFF_FLAGS=--record` run of commit `1ad18ea`,
whose databases equal those of runs tile-9 and top-27, and from those runs'
own records: the tile's ([record](runs/np_tile_tile8.rst)) and the top's
([record](runs/dugong_np_top24.rst)). The top's setup before the ECOs, the
timing ECO's counts and its global route are top-24's, whose databases
top-27 shares up to the timing ECO. Release 1.0's figures are in [the
release notes](doc/releases.rst). The runs named tile-N and top-N are listed
in [Runs](runs/runs.rst), with records of each beside it.

## What is closed and what is open

Closed: the specification, the reference model and its vectors, the Murphi
models of the query protocol, the RTL of both levels at full size, both
benches with coverage above 99% of lines and branches at each level, the
constraints of both modes, both levels' flows to GDS with their ECOs, the
sign-off command's whole run at each level, flat timing across the
hierarchy, the timing views, the hand-off views and their loader, and
the project's own checks (scan shift simulation with the `scan_en` rule,
four-state reset simulation, flat timing and clock reports, SLVT share,
utilization, register-file read and the floorplan check), each seen to fail
on a bad input. Release 1.1 closes the sign-off of the design as a whole:
one clean `make signoff` passes every check at both levels, and
`signoff/pending` is empty. Release 1.2 before its queue change (top-29)
passes the sign-off command at both levels, flat timing, the clock report
and every project check, with `signoff/pending` empty. With the queue
change the bench, coverage, mutants and CI pass (commit `1758d8a`), the
tile passes sign-off (commit `0910c7b`), and the top (run top-30, sign-off
on commit `bc2b695`) passes every check but one port-skew item, with flat
timing and the clock report passing.

Open:

- The top with the eight-pair queue (run top-30) is not signed off: one
  port register, `u_robot_cache.g_entry[0].g_slot[1].vertex_q[13]`, is
  clocked 52.6 ps after the port registers' mean at SS (46.9 ps allowed),
  behind its slot's clock gate. The Vt ECO mends early port registers
  only. An ECO on that clock branch is the next step. Flat timing's hold
  at FF out of the tiles is 0.0 ps on top-30, against +13.7 ps on top-29.
- Release 1.2 was built in the project's tree: before its queue change, its
  top by `make dugong_np-views` on the RTL of `e463faa`, its tile and
  sign-off runs by the steps of `make signoff` on `64df0d3`. No clean clone
  of one commit has rebuilt it, so it has no tag.
- The top's setup at SS is +1.8 ps after its ECOs, on the path from an
  index SRAM's output through the fetch's captured-word compare into the
  word queue (`u_robot_cache.word_q[0][5]`), on which every gate between
  the SRAM and the flop is SLVT already.
- With a cache miss every two pairs, the rate counts on a fetched
  triangle's vertices lying in different banks: a variant of the bench's
  sustained sessions with every triangle's three vertices in one bank gave
  0.711 G full tests/s with no burst and 0.649 to 0.676 with bursts, and
  0.802 at worst with two vertices in one bank (design review row H2), on
  the RTL of `0aee7db`. A miss reads one vertex of a bank in a cycle.
- A fill stream in index order loses a word for each fetch read that waits,
  although the read would go in the next cycle (57 words in the workload's
  516-word burst, design review row G3).
- The top's clock skew rose from 124.4 ps (top-19) to 141.3 ps (top-27),
  is 79.2 ps on top-28 and 88.6 ps on top-29,
  and its timing ECO's buffers from 404 to 474 (435 of them for hold),
  while the ECO's swaps fell from 44 to 14 and the tree's hold buffers from
  1,467 to 1,415. The tree and its balance step time the top's clock
  branches on the placement's estimate, and global route lays one of them
  about twice as slow: the branch from `clkbuf_1_1_0_clk` to
  `clkbuf_leaf_5_clk` detours around the SRAM row (about 116 um against
  60 um straight), 53.7 ps at the tree and 106.7 ps at global route at SS
  on top-24. Holding clock nets to M5 to M7 halves that growth but costs
  33 ps of setup and doubles the overflow, so it was not taken; the cure
  lies in where the leaf buffer and its driver stand ([the
  record](runs/dugong_np_top24.rst)). The ECOs mend the hold misses that
  follow, not the cause.
- The tile's views read hold out of the tile optimistically: each view's arc
  is the max analysis's delay, about 3% above the min analysis's within one
  corner, since the kit gives every input pin a capacitance range and
  `write_timing_model` writes one table for each arc (6.2 ps on the worst
  path at FF on top-18). Flat timing sees the min delays, and the top's
  timing ECO holds the result capture's flops to 12 ps more hold margin.
  That is a margin, not a cure of the views.
- Four mutants survive the top bench on release 1.2's RTL (26 of 30 caught
  over all modules, 85% needed, and 15 of 20 in control logic, 70%
  needed): a load-bus slot bit whose two inversions cancel, an axis rule of
  tile 3 that drops another axis whose normal component is not zero, and
  SRAM enables stuck at 1. The sign-off command could not try them for
  equivalence on a design this large, so `make survivors` proves each at
  the smallest scope that holds it ([the checks](formal/survivors/README.rst));
  the axis rule's proof covers the coplanar decision under a sign flip, and
  a tile simulation of 3,300 coplanar pairs stands for the rest.
- The read from the register file lands in a read-data flop in one cycle, and
  the multiplier operands are formed from it a cycle later, so the operand
  flop is not the read's own endpoint.
- Eight flops of each tile have a constant input and no timed path
  (`middle_carry[52]` and `middle_sum[52]` of each lane's multiplier).
- The flat session of `make hold-compare` times each tile's first scan
  input from the top's `scan_in` port, since only the flat timing script
  cuts that path.
- Sign-off extracts once, so its SS, TT and FF extractions are the same
  file.
- Some flow code repeats itself: the ECO edit-list writer of the top and the
  tile, the clock-buffer creation of the Vt ECO against the tree's hook and
  the scan stitch, the early and late gate loops of the tree's balance
  step, the hold-repair block of the top's two ECO plans, the load and
  wire-drop preamble of the Vt and hold ECO plans, and the two copies in
  each survivor miter.

## Using it

You need the machine's tools on `PATH`: OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, OpenROAD and OpenSTA, Yosys with ABC, SymbiYosys
and Yices for the survivor proofs, Verilator, Icarus Verilog, Python 3 with
NumPy, KLayout, rumur for `make model`, and the
sign-off command `signoff`, which judges every check of the design and which
the project needs but does not contain.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the function checks (lock, design, benches,
coverage and mutants) at both levels, the tile's flow through placement with
its early sign-off and floorplan check, and the top's synthesis, early
sign-off and floorplan with the floorplan check's bad cases, and the
survivor proofs with their bad inputs. These parts run
side by side on about 15 cores, and only the top's floorplan waits for the
tile's placement. It passed in 38 min 45 s on commit `4dd3a0b`, from a clean clone
with an empty HOME on an otherwise idle machine, with the port-skew row in
`signoff/pending` (later commits change documents only). It passed in 45 min 21 s on commit `1758d8a`, from a
clean clone with an empty HOME, at the lowest priority beside the top's
layout on 12 threads (run top-30), with `signoff/pending` empty; the top's
workload run, which the mutants repeat, now holds five sustained sessions
of 13,000 cycles each. That is over the 20-minute aim. It passed in 39 min 10 s on commit `34bbbe5`, from a
clean clone with an empty HOME on an otherwise idle machine, with
`signoff/pending` empty; the top's bench, and so its mutant runs, now holds
the fill-stream tests and the monitors of `fill_ready`. It passed in 55 min
4 s on commit `64df0d3`, from a
clean clone with an empty HOME, at the lowest priority beside the top's
second Vt round on 12 threads and the tile's sign-off, with
`signoff/pending` empty. It passed in 28 min 21 s on commit `000ee17`, from
a clean clone with an empty HOME on an otherwise idle machine; the top's
mutant runs take longer since the workload reads its fill burst back. It passed in 30 min 18 s on commit `1d0d172`, and in
23 min 40 s on commit `20b0326`, each from a clean clone with an empty HOME
beside a `--release` sign-off run of the top on 10 jobs, with
`signoff/pending` empty. Earlier it passed in 21 min 33 s on commit `ff451a6`, from a
clean clone with an empty HOME on an otherwise idle machine, in 20 min 49 s on commit `87d1e33` (release
1.2's RTL and bench with the branch run), from a clean clone with an empty
HOME, beside the top's flat timing, and in 27 min 3 s on commit `ae7e3ff`, at
the lowest priority beside the top's layout on 12 threads, each with the
top's mutants open as `signoff/pending` lists them. Earlier it passed in 23 min 34 s on commit
`aede1c9`, from a clean clone with an empty HOME, beside the third ECO round
of run eco1-2, with the patched copy's mutants open, in 9 min
14 s on commit `3fe73a6` (release 1.1), from a clean clone with an empty HOME, in 9 min 30 s on commit
`82f7fa8`, from a clean clone with an empty HOME, and in 9 min 30 s on commit `351aa76`, from a clean
clone with an empty HOME, beside a routing run of the top, and in 9 min
0 s on commit `ae83a20` on an otherwise idle machine.

`make` builds both levels to GDS and writes the hand-off views of each to
`build/handoff`: GDS, LEF, Liberty for the slow, fast and typical corners,
netlist, SPEF, standalone constraints for each mode and corner, scan
definitions with a table of the chains, and a corner table. A loader then
reads them together in OpenROAD and KLayout and fails on any error. `make
signoff` builds the same, runs the sign-off command's whole run at both
levels and the project's own checks, each with its bad case, and fails if
any step fails. The tile's checks run beside the top's flow, and the top's
sign-off beside its other checks. The tile's flow runs on 8 threads
(`NUM_CORES`) and the top's on 12 (`DUGONG_NP_CORES`), the counts at which
their results repeat; release 1.1's top was built on 8. From a clean
checkout it took 6 h 2 min for release 1.1 (commit `1ad18ea`), beside other runs.

| target | what it does |
|---|---|
| `make np_tile-gds`, `make dugong_np-gds` | each level to GDS in `build/NAME`, as the flow routes it |
| `make np_tile-views` | the tile's LEF and Liberty views from its routed database |
| `make np_tile-eco` | the tile's electrical ECO on its routed database, in `build/np_tile/eco` |
| `make dugong_np-eco` | the top's timing ECO on its routed database, in `build/dugong_np/eco` |
| `make dugong_np-eco-vt` | the top's Vt ECO after its timing ECO, in two rounds in `build/dugong_np/eco_vt` and `eco_vt2` |
| `make dugong_np-eco-hold` | the top's hold ECO after its Vt ECO, Vt swaps alone in `build/dugong_np/eco_hold`, whose results are the top's final ones |
| `make handoff-np_tile`, `make handoff-dugong_np`, `make handoff-bad` | the hand-off views of each level, loaded together, and the loader's bad case |
| `make scan-sim-np_tile`, `make scan-sim-dugong_np` | scan shift simulation through every chain |
| `make xreset-np_tile`, `make xreset-dugong_np` | four-state reset simulation in Icarus |
| `make flat-timing`, `make clock-report` | flat timing and clock arrival across the hierarchy, every mode and corner |
| `make own-checks` | SLVT share, utilization and the register-file read report |
| `make cell-classes` | cell count and area of each level's final database by class (flops, clock tree, clock gates, hold, repair and port buffers, logic) |
| `make hold-compare` | hold slack of every tile endpoint alone and in each tile of the flat top, at SS and FF |
| `make model` | the Murphi models, outside CI |
| `make survivors`, `make survivors-bad` | proofs that the top's surviving mutants change no output, and their bad inputs |
| `make cases` | regenerates `tests/cases` from the model |
| `make bench-source` | the top bench: a copy of `tb/` in `build/bench` with `eco/dugong_np_tb.patch` applied, since `tb/` is locked |
| `make floorplan-check-np_tile`, `make floorplan-check-dugong_np` | the placed design against its floorplan and scan targets |

`build/` is where every result goes. Make it a link to a scratch folder
before the first build if you want results outside the checkout.

## Documents

- [dugong-np specification](doc/plan.rst): the design, its schedule,
  floorplan, clocking and sizes.
- [dugong-np interface](doc/interface.rst): the ports, formats, registers,
  resets and ordering rules, for verification and integration.
- [Design review](doc/design_review.rst): the faults found in the plan and
  how each is covered.
- [dugong-np integration notes](doc/integration.rst): the views handed to
  chip integration, outline and pins, power and bumps, clocks and resets,
  port budgets, scan, corners, estimates and known misses.
- [Runs](runs/runs.rst): the table of runs and their records.
- [dugong-np releases](doc/releases.rst): releases 1.1 and 1.0, the runs
  they rest on, the changes between them, the tools they need and how to
  rebuild each.

# dugong-np

dugong-np is the triangle-pair narrow-phase collision unit of a robot
motion-planning accelerator. It takes candidate triangle pairs from the
broad-phase block, grouped into queries, tests each pair exactly in integer
arithmetic, and returns one verdict for each query in arrival order. A query's
first hit ends it and sends a kill back to the broad phase. It is built in
ASAP7 at 1.0667 GHz as 12 hardened test tiles (`np_tile`) under a control top
(`dugong_np`) that holds the transform lane, the pair queue, the dispatcher,
the query tracker, the register port and eight SRAMs.

![dugong_np routed (release 1.1, clean run of 1ad18ea, equal to run top-27): two rows of six tiles (orange frames) around the spine, the eight SRAMs (blue frames) at its east end, M2 in the spine and M7 over the tiles](runs/dugong_np_layout.png)

Release 1.1 is signed off. One `make signoff` from a clean checkout of
commit `1ad18ea` rebuilt both levels to GDS with their ECOs, reaching the
same databases as runs tile-9 and top-27, and gave SIGNOFF PASS at
`np_tile` and at `dugong_np`, with flat timing, the clock report and every
check of the project's own passing at both levels ([its
record](runs/make_signoff.rst)). On the same databases, `signoff run
signoff/NAME.toml --release` in the project's own tree, with
`signoff/pending` empty, gave SIGNOFF PASS at `np_tile` (28 checks) and at
`dugong_np` (30 checks), the lock and record checks among them. Since
release 1.0 the tile has a scan chain ordered by clock branch, a lighter
clock tree, hold margins set from a measurement and a Vt power round, which
brought its routed utilization into its band, and the top has a tree
balanced at its clock gates and a Vt ECO that mends clock slew, port skew
and the hold misses that its swaps leave ([the release
notes](doc/releases.rst)). The table gives the figures of both releases, and
those of release 1.2's ECO so far.

Release 1.2 is under work and not signed off. It changes the register map
(a counter freeze bit, writable counters that saturate, and a new `ID`) and
is made as an all-layer functional ECO of release 1.1's routed top: 1.1 has
no spare cells, so the change adds cells in the base layers while every cell
of 1.1 stays in place. Its patches are in `eco/`, its stage is `make
dugong_np-eco1` and its sign-off configuration is
`signoff/dugong_np_eco1.toml`. The ECO's first run, eco1-1, missed setup
at SS by 132.5 ps on the counters' new saturation logic, and the second,
eco1-2, with the saturation taken off the carry chain, by 12.8 ps on one
endpoint after three rounds ([the
record](runs/dugong_np_eco1.rst)).

## Targets and results

| target | specification | release 1.2, under work: eco1-1, not signed off | release 1.1: tile-9, top-27 | release 1.0: tile-7e, top-19 |
|---|---|---|---|---|
| sustained full pair tests | at least 0.8 G/s | 0.857 G/s | 0.857 G/s | 0.857 G/s |
| kill latency | at most 5 cycles | 4 cycles | 4 cycles | 4 cycles |
| full-test interval per tile at MULTS = 4 | at most 16 cycles | as 1.1 | 12.9 cycles | 12.9 cycles |
| sign-rejection interval per tile | at most 9 cycles | as 1.1 | 7.5 cycles | 7.5 cycles |
| verdicts bit-exact against the model | every verdict | every verdict of 12 top runs of the patched bench | every verdict of 12 top runs | every verdict of 12 top runs |
| tile cells | 27,000 estimate, 54,000 ceiling | as 1.1 | 37,378 synthesized, 36,688 routed | 37,378 synthesized, 39,234 routed |
| tile outline | within 9,650 um2 | as 1.1 | 46.656 x 198.72 um, 9,271.5 um2 | the same |
| tile setup slack, SS with OCV, extracted | 0 or better | as 1.1 | +1.6 ps | +1.5 ps |
| tile hold slack, SS and FF | 0 or better | as 1.1 | +25.6 ps (SS), +6.9 ps (FF) | +25.2 ps (SS), +8.0 ps (FF) |
| tile slew, capacitance, fanout | within the library's limits | as 1.1 | pass; clock-pin slew 45.7 ps at TT (60 allowed) | pass; 25.9 ps |
| register-file read, SS with OCV | no negative slack | as 1.1 | +268.9 ps to the read data, +201.7 ps to the operand flops | +365.1 ps, +302.6 ps |
| tile static IR drop | at most 0.5% (2.5% shared) | as 1.1 | 0.44% | 0.45% |
| tile SLVT share | at most 28% | as 1.1 | 2.79% of routed cells | 9.80% |
| tile utilization | 60% +- 5 | as 1.1 | 61.4% placed, 62.5% routed | 61.3% placed, 65.3% routed (fails) |
| tile cell area | | 5,675.2 um2 | as 1.1 | 5,923.6 um2 |
| tile hold buffers | | 542 at the tree, 17 at global route | as 1.1 | 1,960 and 186 |
| tile power, TT, throughput run | | 13.05 mW | as 1.1 | 14.6 mW |
| tile sign-off | SIGNOFF PASS | as 1.1 | SIGNOFF PASS, 26 checks in the clean run; 28 with `--release` in the project's tree | SIGNOFF PASS, 27 checks |
| top cells of its own | 16,000 estimate, 32,000 ceiling | 31,381 synthesized, 34,517 routed | 30,831 synthesized, 34,176 routed | 30,746 synthesized, 31,501 placed, 34,390 routed |
| top-logic utilization | 53% +- 3 at placement | not run | 53.3% routed | 52.6% placed, 53.6% routed |
| outline | 1.6 : 1, within 129,000 um2 | the same | 279.936 x 447.66 um, 1.599 : 1, 125,316 um2 | the same |
| top setup before the ECOs, SS | | -13.6 ps, TNS -45.1 ps | -137.7 ps after the ECO's first round | -94.3 ps, TNS -5.1 ns |
| top ECOs | | timing: 39 slew and 435 hold buffers, 14 swaps; Vt, two rounds: 109 swaps, 7 hold and 8 clock buffers | counter ECO: 1,625 cells added, 1,284 removed, 112 Vt swaps, no cell moved | timing: 39 slew and 365 hold buffers, 44 swaps; Vt: 141 swaps |
| top hold buffers | | 1,415 at the tree, 1,857 in all | not counted | 1,467 at the tree |
| top clock | 60 ps clock-pin slew at TT | 51.7 ps; skew 156.8 ps, port skew 30.5 ps, insertion 591.5 ps at SS | 53.0 ps; skew 141.3 ps, port skew 25.7 ps, insertion 587.5 ps at SS | 24.6 ps; skew 124.4 ps, port skew 39.3 ps, insertion 599.1 ps at SS |
| top global route overflow | 0 | not recorded; each round routes the whole top again | 61, cleared by detailed routing | 38, cleared by detailed routing |
| top routing violations | 0 | 0 after each round | 0 in the flow's route and after each ECO | 0 |
| top setup slack, SS with OCV, extracted | 0 or better | -132.5 ps (fails) | +12.0 ps | +14.4 ps |
| top hold slack, SS and FF | 0 or better | +8.9 ps (SS), -6.9 ps (FF) (fails) | +15.9 ps (SS), +2.4 ps (FF) | +17.5 ps (SS), +3.6 ps (FF) |
| top slew, capacitance, fanout | within the library's limits | fails: 49 pins of new cells over the slew limit | pass | pass |
| top static IR drop | at most 2.0% (2.5% shared) | 1.74% | VDD 1.74%, VSS 1.27% | VDD 1.76%, VSS 1.27% |
| top SLVT share | at most 28% | not run | 6.85% of routed cells | 7.65% |
| top cell area | | 4,995.2 um2 | 5,046.6 um2 | 5,024.1 um2 |
| top power, TT, workload run | | 217.3 mW | 217.4 mW | 236.5 mW |
| top mutants | 85% caught | 25 of 30 (83.3%, fails) | 26 of 30 (86.7%) | 26 of 30 (86.7%) |
| top DRC, LVS, routing, grid, equivalence, gate-level runs | `signoff` PASS | pass | pass | pass |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 27 checks passed | SIGNOFF PASS, 28 checks in the clean run; 30 with `--release` in the project's tree | SIGNOFF PASS, 29 checks |
| top scan shift, four-state reset | pass | not run on the final netlist | pass, 16 chains; pass | pass; pass |
| flat timing across the hierarchy | no negative slack | not run | setup +1.6 ps (func, SS), hold +15.9 ps (SS) and +2.4 ps (FF), both modes | setup +2.6 ps (func, SS), hold +17.5 ps (SS) and +3.6 ps (FF), both modes |

Release 1.2's column holds run eco1-1's figures (commit `004eb32`), from
its whole sign-off run on the release 1.1 build of commit `1ad18ea`; the
tile is release 1.1's, unchanged ([record](runs/dugong_np_eco1.rst)).
Release 1.1's figures come from the clean `make signoff
SIGNOFF_FLAGS=--record` run of commit `1ad18ea`, whose databases equal
those of runs tile-9 and top-27 (the same final netlists, views and edit
lists), and from those runs' own records: the tile's
([record](runs/np_tile_tile8.rst)) and the top's
([record](runs/dugong_np_top24.rst)). The top's setup before the ECOs, the
timing ECO's counts and its global route are top-24's, whose databases
top-27 shares up to the timing ECO. Release 1.0's figures are those of
tile-7e and top-19 and of the clean `make signoff` run of commit `53c782b`.
The runs named tile-N and top-N are listed in [Runs](runs/runs.rst), with
records of each beside it.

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
`signoff/pending` is empty.

Open:

- Release 1.2 is not signed off. Run eco1-1 misses setup at SS by 132.5 ps
  on 232 counter bits, whose new saturation waits for the sum's carry
  chain, hold at FF by 6.9 ps on two wires that its reroute moved, the slew
  limit on 49 pins of new cells, and the mutants bar on the patched copy
  (25 of 30, 85% needed; the survivors lie outside the changed logic, one
  of them a constant bit of the tile's permute rule in tile 3 alone that
  no top run reaches). Run eco1-2 (commit `928083e`) finds saturation
  apart from the sum; after three rounds the sign-off command's layout
  groups give setup -12.8 ps at SS on one counter bit, hold met at every
  corner, two pins 1.3 and 12.7 ps over the slew limit, and pass frozen,
  placement, crossings, routing and clocks. A fourth round, or a Vt swap
  on that path as a scripted ECO, is the next step.
  `signoff/pending` lists these misses.
  The ECO's flat timing, clock report, scan shift, four-state reset, layout
  and floorplan checks, hand-off and the clean `make signoff` with the ECO
  have not run.
- Each round of the ECO routes the whole top again, since a detailed route
  kept on 1.1's guides did not converge, so wires of unchanged nets move
  and new hold misses can open on them (design review E1). The first
  round's plan times the new nets on the placement's estimate beside 1.1's
  extraction and read about 100 ps better than its route.
- The ECO's scripts repeat parts of 1.1's plan scripts (their loading
  steps), and its two plan scripts share a repair block, because 1.1's
  scripts stay frozen.
- The top's clock skew rose from 124.4 ps (top-19) to 141.3 ps (top-27),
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
- Four mutants survive the top bench (26 of 30 caught over all modules, 85%
  needed, and 16 of 20 in control logic, 70% needed): a
  load-bus slot bit whose two inversions cancel, an axis rule under which
  every 2D sign flips together, and SRAM enables stuck at 1. None changes an
  output that the interface defines.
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
  step, and the hold-repair block of the top's two ECO plans.

## Using it

You need the machine's tools on `PATH`: OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, OpenROAD and OpenSTA, Yosys, Verilator, Icarus
Verilog, Python 3 with NumPy, KLayout, rumur for `make model`, and the
sign-off command `signoff`, which judges every check of the design and which
the project needs but does not contain.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the function checks (lock, design, benches,
coverage and mutants) at both levels, the tile's flow through placement with
its early sign-off and floorplan check, and the top's synthesis, early
sign-off and floorplan with the floorplan check's bad cases. These parts run
side by side on about 15 cores, and only the top's floorplan waits for the
tile's placement. It passed in 23 min 34 s on commit `aede1c9`, from a
clean clone with an empty HOME, beside the third ECO round of run eco1-2, with
the patched copy's mutants open as `signoff/pending` lists them, in 9 min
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
sign-off beside its other checks. The flow runs on 8 threads
(`NUM_CORES`), the count at which its results repeat. From a clean
checkout it took 6 h 2 min for release 1.1 (commit `1ad18ea`), beside other runs.

| target | what it does |
|---|---|
| `make np_tile-gds`, `make dugong_np-gds` | each level to GDS in `build/NAME`, as the flow routes it |
| `make np_tile-views` | the tile's LEF and Liberty views from its routed database |
| `make np_tile-eco` | the tile's electrical ECO on its routed database, in `build/np_tile/eco` |
| `make dugong_np-eco` | the top's timing ECO on its routed database, in `build/dugong_np/eco` |
| `make dugong_np-eco-vt` | the top's Vt ECO after its timing ECO, in two rounds in `build/dugong_np/eco_vt` and `eco_vt2`, whose results are the top's final ones |
| `make handoff-np_tile`, `make handoff-dugong_np`, `make handoff-bad` | the hand-off views of each level, loaded together, and the loader's bad case |
| `make scan-sim-np_tile`, `make scan-sim-dugong_np` | scan shift simulation through every chain |
| `make xreset-np_tile`, `make xreset-dugong_np` | four-state reset simulation in Icarus |
| `make flat-timing`, `make clock-report` | flat timing and clock arrival across the hierarchy, every mode and corner |
| `make own-checks` | SLVT share, utilization and the register-file read report |
| `make cell-classes` | cell count and area of each level's final database by class (flops, clock tree, clock gates, hold, repair and port buffers, logic) |
| `make hold-compare` | hold slack of every tile endpoint alone and in each tile of the flat top, at SS and FF |
| `make model` | the Murphi models, outside CI |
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

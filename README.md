# dugong-np

dugong-np is the triangle-pair narrow-phase collision unit of a robot
motion-planning accelerator. It takes candidate triangle pairs from the
broad-phase block, grouped into queries, tests each pair exactly in integer
arithmetic, and returns one verdict for each query in arrival order. A query's
first hit ends it and sends a kill back to the broad phase. It is built in
ASAP7 at 1.0667 GHz as 12 hardened test tiles (`np_tile`) under a control top
(`dugong_np`) that holds the transform lane, the pair queue, the dispatcher,
the query tracker, the register port and eight SRAMs.

![dugong_np routed (run top-26 with its ECOs): two rows of six tiles (orange frames) around the spine, the eight SRAMs (blue frames) at its east end, M2 in the spine and M7 over the tiles](runs/dugong_np_layout.png)

The tile has been rebuilt as run tile-9 with a scan chain ordered by clock
branch, a lighter clock tree, hold margins set from a measurement and a Vt
power round, and its whole sign-off run gives SIGNOFF PASS with every one of
its own checks passing, the routed utilization (62.5%) among them; a clean
rebuild reproduced it exactly. The top has been rebuilt on tile-9's views in
study runs top-24 to top-27 ([their record](runs/dugong_np_top24.rst)), with
the setup before its ECOs at -13.6 ps (top-19: -94.3 ps). Top-24 failed its
sign-off on two clock items, which the Vt ECO now mends, and top-26 missed
hold by 7.5 ps at FF on one flop whose clock the Vt ECO's second round
moved. Run top-27, built with the Vt ECO of commit `e32c396`, whose second
round moves no clock, gives SIGNOFF PASS with 28 checks, and flat timing,
the clock report and the top's own checks pass on it. Top-27 is a study
run built stage by stage, and no clean `make signoff` of one commit has yet
passed at both levels, so the design as a whole is **not signed off**. Release 1.0 stays as [the release notes](doc/releases.rst) describe
it, and the table gives its figures beside the current ones.

## Targets and results

| target | specification | now: tile-9, top-27 | release 1.0: tile-7e, top-19 |
|---|---|---|---|
| sustained full pair tests | at least 0.8 G/s | 0.857 G/s | 0.857 G/s |
| kill latency | at most 5 cycles | 4 cycles | 4 cycles |
| full-test interval per tile at MULTS = 4 | at most 16 cycles | 12.9 cycles | 12.9 cycles |
| sign-rejection interval per tile | at most 9 cycles | 7.5 cycles | 7.5 cycles |
| verdicts bit-exact against the model | every verdict | every verdict of 12 top runs | every verdict of 12 top runs |
| tile cells | 27,000 estimate, 54,000 ceiling | 37,378 synthesized, 36,688 routed | 37,378 synthesized, 39,234 routed |
| tile outline | within 9,650 um2 | 46.656 x 198.72 um, 9,271.5 um2 | the same |
| tile setup slack, SS with OCV, extracted | 0 or better | +1.6 ps | +1.5 ps |
| tile hold slack, SS and FF | 0 or better | +25.6 ps (SS), +6.9 ps (FF) | +25.2 ps (SS), +8.0 ps (FF) |
| tile slew, capacitance, fanout | within the library's limits | pass; clock-pin slew 45.7 ps at TT (60 allowed) | pass; 25.9 ps |
| register-file read, SS with OCV | no negative slack | +268.9 ps to the read data, +201.7 ps to the operand flops | +365.1 ps, +302.6 ps |
| tile static IR drop | at most 0.5% (2.5% shared) | 0.44% | 0.45% |
| tile SLVT share | at most 28% | 2.79% of routed cells | 9.80% |
| tile utilization | 60% +- 5 | 61.4% placed, 62.5% routed | 61.3% placed, 65.3% routed (fails) |
| tile cell area | | 5,675.2 um2 | 5,923.6 um2 |
| tile hold buffers | | 542 at the tree, 17 at global route | 1,960 and 186 |
| tile power, TT, throughput run | | 13.05 mW | 14.6 mW |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 27 checks |
| top cells of its own | 16,000 estimate, 32,000 ceiling | 30,831 synthesized, 34,176 routed | 30,746 synthesized, 31,501 placed, 34,390 routed |
| top-logic utilization | 53% +- 3 at placement | 53.3% routed | 52.6% placed, 53.6% routed |
| outline | 1.6 : 1, within 129,000 um2 | 279.936 x 447.66 um, 1.599 : 1, 125,316 um2 | the same |
| top setup before the ECOs, SS | | -13.6 ps, TNS -45.1 ps | -94.3 ps, TNS -5.1 ns |
| top ECOs | | timing: 39 slew and 435 hold buffers, 14 swaps; Vt, two rounds: 109 swaps, 7 hold and 8 clock buffers | timing: 39 slew and 365 hold buffers, 44 swaps; Vt: 141 swaps |
| top hold buffers | | 1,415 at the tree, 1,857 in all | 1,467 at the tree |
| top clock | 60 ps clock-pin slew at TT | 53.0 ps; skew 141.3 ps, port skew 25.7 ps, insertion 587.5 ps at SS | 24.6 ps; skew 124.4 ps, port skew 39.3 ps, insertion 599.1 ps at SS |
| top global route overflow | 0 | 61, cleared by detailed routing | 38, cleared by detailed routing |
| top routing violations | 0 | 0 in the flow's route and after each ECO | 0 |
| top setup slack, SS with OCV, extracted | 0 or better | +12.0 ps | +14.4 ps |
| top hold slack, SS and FF | 0 or better | +15.9 ps (SS), +2.4 ps (FF) | +17.5 ps (SS), +3.6 ps (FF) |
| top slew, capacitance, fanout | within the library's limits | pass | pass |
| top static IR drop | at most 2.0% (2.5% shared) | VDD 1.74%, VSS 1.27% | VDD 1.76%, VSS 1.27% |
| top SLVT share | at most 28% | 6.85% of routed cells | 7.65% |
| top cell area | | 4,995.2 um2 | 5,024.1 um2 |
| top power, TT, workload run | | 217.3 mW | 236.5 mW |
| top mutants | 85% caught | 26 of 30 (86.7%) | 26 of 30 (86.7%) |
| top DRC, LVS, routing, grid, equivalence, gate-level runs | `signoff` PASS | pass | pass |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks (the lock check is not applicable outside the project's tree) | SIGNOFF PASS, 29 checks |
| top scan shift, four-state reset | pass | pass, 16 chains; pass | pass; pass |
| flat timing across the hierarchy | no negative slack | setup +1.6 ps (func, SS), hold +15.9 ps (SS) and +2.4 ps (FF), both modes | setup +2.6 ps (func, SS), hold +17.5 ps (SS) and +3.6 ps (FF), both modes |

The current tile's figures come from run tile-9, built by `make
np_tile-views NUM_CORES=8` with the flow of commit `71f1615` and judged on
that commit by `make signoff-np_tile SIGNOFF_FLAGS=--record
NP_TILE_SIGNOFF_JOBS=6` and the tile's own checks ([its
record](runs/np_tile_tile8.rst)); the clean run of commit `378cfb2` gave the
same databases and figures. The current top's come from run top-27: the
top of commit `0ba6c2f` on tile-9's views to the fill stage, the timing ECO
of `378cfb2` and the Vt ECO of `e32c396`, each built by the make targets
above at 8 threads in a folder of its own, and judged on `e32c396` by
`signoff run signoff/dugong_np.toml -j 6 --record`, `make flat-timing
clock-report` on both levels' sign-off netlists and extractions, and `make
layout-check-dugong_np scan-sim-dugong_np xreset-dugong_np` ([its
record](runs/dugong_np_top24.rst)). The top's setup before the ECOs, the
timing ECO's counts and its global route are top-24's, whose databases
top-27 shares up to the timing ECO. No top flow or design file changed
from `e32c396` to the commit of these figures. Release 1.0's figures are
those of tile-7e and top-19 and of the clean `make signoff` run of commit
`53c782b`. The runs named tile-N and top-N are listed in
[Runs](runs/runs.rst), with records of each beside it.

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
on a bad input.

Open:

- No clean `make signoff` of a commit whose top passes has been made, so the
  design is not signed off as a whole and release 1.1 does not exist. Run
  top-27, built stage by stage with the flow of commit `e32c396`, is the
  first top on tile-9's views to pass its whole sign-off (SIGNOFF PASS, 28
  checks) and every own check. Before it, top-24 (commit `378cfb2`) failed
  the clock checks (68.8 ps of clock-pin slew at TT, 65.3 ps of port skew),
  top-25 (commit `351aa76`) mended them in the Vt ECO but left -22.7 ps of
  hold at FF behind a new clock buffer, and top-26 (commit `2ef8c15`)
  missed by -7.5 ps at FF on one flop that the Vt ECO's second round moved;
  `e32c396` groups the far sinks in the first round so that the second
  moves no clock. The timing ECO's buffers rose (474 against 404, 435 of
  them for hold) while its swaps fell (14 against 44), and the clock skew
  rose to 141.3 ps (124.4 ps on top-19).
- The tree and its balance step time the top's long clock branches on the
  placement's estimate, and global route lays them longer: on top-24 one
  branch took 50.5 ps at the tree and 124.5 ps at global route at SS, which
  put the verdict queue's entry gates 83 ps after its staging gate. The ECOs
  mend the hold misses that follow, not the cause.
- The tile's views read hold out of the tile optimistically: each view's arc
  is the max analysis's delay, about 3% above the min analysis's within one
  corner, since the kit gives every input pin a capacitance range and
  `write_timing_model` writes one table for each arc (6.2 ps on the worst
  path at FF on top-18). Flat timing sees the min delays, and the top's
  timing ECO holds the result capture's flops to 12 ps more hold margin.
  That is a margin, not a cure of the views.
- The tree of top-19 clocks the pair queue's gated branches up to 172 ps
  after the dispatcher. The tree's hook now balances them (top-22: the pair
  queue's gates within a few ps of the free flops at the tree), and top-27
  carries it, but no clean run with it has been signed off.
- Four mutants survive the top bench (26 of 30 caught over all modules, 85%
  needed, and 16 of 20 in control logic, 70% needed): a
  load-bus slot bit whose two inversions cancel, an axis rule under which
  every 2D sign flips together, and SRAM enables stuck at 1. None changes an
  output that the interface defines.
- The read from the register file lands in a read-data flop in one cycle, and
  the multiplier operands are formed from it a cycle later, so the operand
  flop is not the read's own endpoint.
- `make signoff` from a clean checkout of commit `53c782b` ([its
  record](runs/make_signoff.rst)) ended with a failure: the tile's layout
  check, since passed by tile-9, and the bad cases of the scan shift and
  four-state reset runs, whose cases named parts of older netlists. Commit
  `7f8f751` corrected the cases. A clean run of commit `378cfb2` rebuilt
  tile-9 exactly and passed the tile's sign-off and checks, and its top
  routed as top-24's did; it was stopped before the top's ECOs once top-24
  had failed its clock checks. No clean run of a commit whose top passes has
  been made.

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
side by side on about 12 cores, and only the top's floorplan waits for the
tile's placement. It passed in 9 min 30 s on commit `82f7fa8`, from a clean
clone with an empty HOME, and in 9 min 30 s on commit `351aa76`, from a clean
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
checkout it took 5 h 30 min, for most of it beside other runs.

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
- [dugong-np releases](doc/releases.rst): release 1.0, the run it rests on,
  the tools it needs and how to rebuild it.

# dugong-np

dugong-np is the triangle-pair narrow-phase collision unit of a robot
motion-planning accelerator. It takes candidate triangle pairs from the
broad-phase block, grouped into queries, tests each pair exactly in integer
arithmetic, and returns one verdict for each query in arrival order. A query's
first hit ends it and sends a kill back to the broad phase. It is built in
ASAP7 at 1.0667 GHz as 12 hardened test tiles (`np_tile`) under a control top
(`dugong_np`) that holds the transform lane, the pair queue, the dispatcher,
the query tracker, the register port and eight SRAMs.

![dugong_np routed (run top-19 with its ECOs): two rows of six tiles (orange frames) around the spine, the eight SRAMs (blue frames) at its east end, M2 in the spine and M7 over the tiles](runs/dugong_np_layout.png)

The tile has been rebuilt as run tile-9 with a scan chain ordered by clock
branch, a lighter clock tree, hold margins set from a measurement and a Vt
power round, and its whole sign-off run gives SIGNOFF PASS with every one of
its own checks passing, the routed utilization (62.5%) among them; a clean
rebuild reproduced it exactly. The top has been rebuilt on tile-9's views in
study runs top-24 and top-25 ([their record](runs/dugong_np_top24.rst)).
Top-24 failed its sign-off on two clock items (clock-pin slew 68.8 ps at TT,
port skew 65.3 ps at SS), which the Vt ECO now mends; top-25 passes the clock
checks but misses hold by 22.7 ps at FF on two flops whose clock the ECO
moved, and a second round of the Vt ECO is in the flow to mend that. The
top's figures in the table below are still those of run top-19, built on
the previous tile (tile-7e) from commit `53c782b`. The design as a whole is
therefore **not signed off**: no top on tile-9 has passed sign-off, and no
clean `make signoff` of one commit has passed at both levels. Release 1.0
stays as [the release notes](doc/releases.rst) describe it.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained full pair tests | at least 0.8 G/s | 0.857 G/s | top bench, `+test=workload` |
| kill latency | at most 5 cycles | 4 cycles | top bench, `+test=kill` |
| full-test interval per tile at MULTS = 4 | at most 16 cycles | 12.9 cycles | tile bench |
| sign-rejection interval per tile | at most 9 cycles | 7.5 cycles | tile bench |
| verdicts bit-exact against the model | every verdict | every verdict of 12 top runs | top bench, all runs |
| tile cells | 27,000 estimate, 54,000 ceiling | 37,378 synthesized, 36,688 routed | tile-9 |
| tile outline | within 9,650 um2 | 46.656 x 198.72 um, 9,271.5 um2 | tile-9 |
| tile setup slack, SS with OCV, extracted | 0 or better | +1.6 ps | tile-9, sign-off |
| tile hold slack, SS and FF | 0 or better | +25.6 ps (SS), +6.9 ps (FF) | tile-9, sign-off |
| tile slew, capacitance, fanout | within the library's limits | pass; clock-pin slew 45.7 ps at TT (60 allowed) | tile-9, sign-off |
| register-file read, SS with OCV | no negative slack | +268.9 ps to the read data, +201.7 ps to the operand flops | tile-9, `make regfile-read` |
| tile static IR drop | at most 0.5% (2.5% shared) | 0.44% | tile-9, sign-off |
| tile SLVT share | at most 28% | 2.79% of routed cells | tile-9, `make layout-check-np_tile` |
| tile utilization | 60% +- 5 | 61.4% placed, 62.5% routed (65.3% on tile-7e) | tile-9, `make layout-check-np_tile` |
| tile hold buffers | | 542 at the tree, 17 at global route (1,960 and 186 on tile-7e) | tile-9 |
| tile power, TT, throughput run | | 13.05 mW (14.6 mW on tile-7e) | tile-9, sign-off |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile-9 |
| top cells of its own | 16,000 estimate, 32,000 ceiling | 30,746 synthesized, 31,501 placed | top-19 |
| top-logic utilization | 53% +- 3 at placement | 52.6% placed, 53.6% routed | top-19 |
| outline | 1.6 : 1, within 129,000 um2 | 279.936 x 447.66 um, 1.599 : 1, 125,316 um2 | top-19 |
| top hold buffers | | 1,467 at the tree, 404 buffers in the ECO | top-19 |
| top clock | 60 ps clock-pin slew at TT | 24.6 ps (167.1 ps on top-17); skew 124.4 ps, port skew 39.3 ps, insertion 599.1 ps at SS | top-19, sign-off |
| top global route overflow | 0 | 38, cleared by detailed routing | top-19 |
| top routing violations | 0 | 0 in the flow's route and after the ECO | top-19 |
| top setup slack, SS with OCV, extracted | 0 or better | +14.4 ps | top-19, sign-off |
| top hold slack, SS and FF | 0 or better | +17.5 ps (SS), +3.6 ps (FF) | top-19, sign-off |
| top slew, capacitance, fanout | within the library's limits | pass | top-19, sign-off |
| top static IR drop | at most 2.0% (2.5% shared) | VDD 1.76%, VSS 1.27%, both at the index banks | top-19, sign-off |
| top SLVT share | at most 28% | 7.65% of routed cells | top-19, `make layout-check-dugong_np` |
| top power, TT, workload run | | 236.5 mW | top-19, sign-off |
| top mutants | 85% caught | 26 of 30 (86.7%) | top-19, sign-off |
| top DRC, LVS, routing, grid, equivalence, gate-level runs | `signoff` PASS | pass | top-19, sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top-19 |
| top four-state reset | no unknown after reset | pass | top-19, `make xreset-dugong_np` |
| flat timing across the hierarchy | no negative slack | setup +2.6 ps (func, SS), hold +17.5 ps (SS) and +3.6 ps (FF), both modes | top-19, `make flat-timing` |

The tile's figures come from run tile-9, built by `make np_tile-views
NUM_CORES=8` with the flow of commit `71f1615` and judged on that commit by
`make signoff-np_tile SIGNOFF_FLAGS=--record NP_TILE_SIGNOFF_JOBS=6` and the
tile's own checks ([its record](runs/np_tile_tile8.rst)). The top's come
from run top-19, built with `make dugong_np-views NUM_CORES=8` on commit
`53c782b` from tile-7e's views (flow, timing ECO and Vt ECO), and judged by
`make signoff-top-steps signoff-other-steps DUGONG_NP_SIGNOFF_JOBS=7
SIGNOFF_FLAGS=--record` on the same commit: the sign-off command's whole
run, flat timing, the clock report, the scan shift and four-state reset
runs, the layout check and the bad cases. Those top figures, and tile-7e's,
are also those of the clean `make signoff` run of commit `53c782b`. The
top's changes since then were judged in study runs top-20 to top-22
([their record](runs/dugong_np_top22.rst)), not by sign-off. The runs named
tile-N and top-N are listed in [Runs](runs/runs.rst), with records of each
beside it.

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

- The top on tile-9's views has not passed sign-off. Top-24 (commit
  `378cfb2`) reached -13.6 ps of setup before its ECOs (aim: -20 ps; top-19
  -94.3 ps) and +11.4 ps of setup and +3.9 ps of hold at sign-off, but
  failed the clock checks on a leaf net that the tree's hook did not split
  and on one early port register, and its clock skew rose to 141.3 ps
  (top-19 124.4 ps). Top-25 (commit `351aa76`) mends both in the Vt ECO and
  passes the clock checks, but its new clock buffer left -22.7 ps of hold at
  FF, which its plan, timing new nets with no wire, read as met. Commit
  `2ef8c15` runs the Vt ECO a second time on the first round's extraction;
  the run on it is under way. The timing ECO's buffers rose (474 against
  404, 435 of them for hold) while its swaps fell (14 against 44).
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
  queue's gates within a few ps of the free flops at the tree), but no
  routed top with it has been signed off.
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
tile's placement. It passed in 9 min 30 s on commit `351aa76`, from a clean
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
| `make dugong_np-eco-vt` | the top's Vt ECO after its timing ECO, in `build/dugong_np/eco_vt`, whose results are the top's final ones |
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

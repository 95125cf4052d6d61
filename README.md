# dugong-np

dugong-np is the triangle-pair narrow-phase collision unit of a robot
motion-planning accelerator. It takes candidate triangle pairs from the
broad-phase block, grouped into queries, tests each pair exactly in integer
arithmetic, and returns one verdict for each query in arrival order. A query's
first hit ends it and sends a kill back to the broad phase. It is built in
ASAP7 at 1.0667 GHz as 12 hardened test tiles (`np_tile`) under a control top
(`dugong_np`) that holds the transform lane, the pair queue, the dispatcher,
the query tracker, the register port and eight SRAMs.

![dugong_np after placement: two rows of six tiles around the spine of SRAMs and top logic](runs/dugong_np_placement.png)

The design is **not signed off**. The tile is signed off: its whole
sign-off run gives SIGNOFF PASS (run tile-6). The top was rebuilt and routed
to GDS in run top-16, whose north and south port buffers stand under their
pins, and its timing ECO swapped 324 cells to a faster Vt, added 198 hold
buffers, routed their nets clean and widened the M8 and M9 power mesh. Its
whole sign-off run on that database passes every check but four, each listed in
`signoff/pending`: setup and hold slack, slew, clock-pin slew with one port
register's clock arrival, and the mutant score. The RTL is frozen (see the
specification's RTL freeze section).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained full pair tests | at least 0.8 G/s | 0.857 G/s | top bench, `+test=workload` |
| kill latency | at most 5 cycles | 4 cycles | top bench, `+test=kill` |
| full-test interval per tile at MULTS = 4 | at most 16 cycles | 12.9 cycles | tile-6, tile bench |
| sign-rejection interval per tile | at most 9 cycles | 7.5 cycles | tile-6, tile bench |
| verdicts bit-exact against the model | every verdict | every verdict of 12 top runs | top bench, all runs |
| tile cells | 27,000 estimate, 54,000 ceiling | 37,916 synthesized, 40,278 routed | tile-6 |
| tile setup slack, SS with OCV, extracted | 0 or better | +10.7 ps | tile-6 |
| tile hold slack, SS and FF | 0 or better | +12.0 ps (FF) | tile-6 |
| register-file read, SS with OCV | no negative slack | +376.6 ps to the read data, +305.9 ps to the operand flops | tile-6, `make regfile-read` |
| tile static IR drop | at most 0.5% (2.5% shared) | 0.48% | tile-6 |
| tile SLVT share | at most 28% | 10.7% of routed cells | tile-6, `make layout-check-np_tile` |
| tile utilization | 60% starting | 63.9% routed | tile-6 |
| tile power, TT, throughput run | | 15.0 mW | tile-6 |
| tile DRC, LVS, routing | `signoff` PASS | pass | tile-6 |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS | tile-6 |
| top cells of its own | 16,000 estimate, 32,000 ceiling | 30,819 synthesized, 37,624 routed | top-16 |
| top-logic utilization | 53% starting | 41.7% placed, 45.3% routed | top-16 |
| outline | 1.6 : 1 | 290.304 x 453.60 um, 1.563 : 1 | top-16 |
| top global route overflow | 0 | 33, M6 turns over the north tiles that the guide step takes out | top-16 |
| top routing violations | 0 | 0 after the ECO | top-16 |
| top setup slack, SS with OCV, extracted | 0 or better | -20.6 ps on 55 endpoints after the ECO | top-16, sign-off |
| top hold slack, SS and FF | 0 or better | +2.5 ps (SS), -3.7 ps (FF) on 31 endpoints after the ECO | top-16, sign-off |
| top static IR drop | at most 2.0% (2.5% shared) | VDD 1.39%, VSS 1.51% | top-16, sign-off |
| top SLVT share | at most 28% | 7.25% of routed cells | top-16, `make layout-check-dugong_np` |
| top clock | 60 ps clock-pin slew at TT | latency 690 ps, skew 121 ps at SS, 73.6 ps slew on 210 of 5,110 clock pins | top-16, sign-off |
| top power, TT, throughput run | | 242.6 mW, with the tiles' and SRAMs' 228.0 mW | top-16, sign-off |
| top LVS | `signoff` PASS | pass | top-16, sign-off |
| top DRC | `signoff` PASS | pass | top-16, sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF OPEN, 25 checks passed, 4 open | top-16 |
| flat timing across the hierarchy | no negative slack | setup -20.5 ps into the tiles at SS, -47.1 ps on a scan input that the functional constraints cut; hold -33.5 ps at FF on port inputs | top-16, `make flat-timing` |

The tile's figures, its bench figures among them, come from its whole
sign-off run (tile-6), built by `make np_tile-views` and judged by `signoff
run signoff/np_tile.toml --record` on commit `0d23c63`. The top's figures
come from run top-16, routed with the flow of commit `cd9c809` and repaired
by the ECO of commit `b57b6d0` (`make dugong_np-eco`), and judged by a whole run of `signoff run signoff/dugong_np.toml --record`
on commit `ef46cba`, which gives SIGNOFF OPEN with 25 checks passed and
slack, clocks, electrical and mutants open. The runs named
tile-N and top-N are listed in [Runs](runs/runs.rst), with records of each
beside it.

## What is closed and what is open

Closed: the specification, the reference model and its vectors, the Murphi
models of the query protocol, the RTL of both levels at full size (frozen),
both benches with coverage above 99% of lines and branches at each level, the
constraints of both modes, the tile's flow to GDS with its timing views and its sign-off, and
the project's own checks (scan shift simulation, four-state reset simulation,
flat timing and clock reports, SLVT share, utilization and register-file read),
each seen to fail on a bad input. At the top, routing, the power grid, static
IR drop, the RTL match, equivalence, structure, crossings, LVS, the constraint
checks, DRC and the gate-level runs pass in run top-16, as do the scan shift
simulation through all 16 chains and the four-state reset run.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- The top bench catches 25 of 30 mutants over all modules (26 needed) and 16
  of 20 in control logic. The five survivors change no output that a test can
  see: a coplanar touch term that the containment test already covers, a
  load-bus slot bit whose two inversions cancel, an axis tie rule under which
  every 2D sign flips together, and two SRAM enables stuck at 1.
- The routed top misses setup by 20.6 ps at SS on 55 endpoints after its ECO,
  the worst from `verdict_ready` into the verdict queue, and hold by 3.7 ps at
  FF on 31 endpoints, all `pair_data` inputs into the pair port's flops
  (`slack`). The ECO swaps Vt alone for setup, which left -15.1 ps on the
  flow's extraction.
- 199 pins at SS are over the 320 ps slew limit (worst 502 ps), 18 at TT and
  17 at FF (`electrical`). The ECO repairs no slew.
- The clock-pin slew at TT reaches 73.6 ps against 60 ps on 210 of 5,110
  clock pins, the worst in the pair queue, and one robot-cache register on a
  port path is clocked 68.2 ps from the mean arrival at SS against 46.9 ps
  (`clocks`). The `reg_clk` leaf nets are now cut to 20 um, where run top-13
  read 84.5 ps on that tree.
- Flat timing misses setup by 20.5 ps at SS from the dispatcher's load bus
  into the tiles, and reads -47.1 ps from `scan_in` into a tile's first scan
  flop, which the functional constraints cut at the tile's pin, a pin that the
  flat netlist does not have. Hold misses by up to 33.5 ps at FF on fill and
  pair inputs, since flat timing counts their budgets from the mean clock
  arrival of all registers, the tiles' among them (597.6 ps at SS), where
  sign-off counts from the top's own (689.5 ps).
- Top-logic utilization is 41.7% placed and 45.3% routed against the 53%
  starting target, because the spine's logic strip was raised from 10 to 48
  rows after the first global route overflowed (floorplan and layout checks).
- The global router turns a few north pin wires on M6 over the north tiles,
  where they have no room, although their buffers stand under the pins. A
  step before detailed routing gives such wires a straight guide, so the
  route is clean, but the router's reason is not known.
- About 5,200 hold buffers at the top's tree, most on scan links between gated
  and free clock branches. The tile keeps RVT clock gates, which cost it 2,242
  hold buffers.
- The tile's outline follows its synthesized area, so the rebuild with the
  RTL's encoding moved it after the RTL freeze, from 10,032.9 to 9,614.9 um2,
  and the top's outline with it. No check holds the frozen outline.
- ORFS redoes a stage when a hook script's date is newer than its results,
  not when its content changes, so a touched but unchanged script reruns the
  stages after it.
- The flow's own constraints at both levels bound `scan_en` as a 10-cycle
  path, which is the shift period. Sign-off reads only the mode constraints,
  where `scan_en` is held, but no proof or assertion covers the flow's bound.
- The read from the register file lands in a read-data flop in one cycle, and
  the multiplier operands are formed from it a cycle later, so the operand
  flop is not the read's own endpoint.
- The coplanar touch terms of the tile's engine add logic that no verdict
  depends on. Removing them is an RTL change after the freeze.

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
its early sign-off, and the top's floorplan, early sign-off and floorplan
checks. It passed in 49 min 49 s on commit `ef46cba`, from a clean clone with
an empty HOME, at low priority beside a sign-off run of the top (24 min 21 s
on an idle machine on commit `adbdbf0`).

`make` builds both levels to GDS and writes the hand-off views of each (GDS,
LEF, Liberty for the slow, fast and typical corners, netlist, SPEF, SDC and
scan definitions) to `build/handoff`. `make signoff` then runs the whole
sign-off of the tile and the top and the project's own checks, with each
check's bad case. It takes several hours.

| target | what it does |
|---|---|
| `make np_tile-gds`, `make dugong_np-gds` | each level to GDS in `build/NAME`, as the flow routes it |
| `make np_tile-views` | the tile's LEF and Liberty views from its routed database |
| `make dugong_np-eco` | the top's timing ECO on its routed database, in `build/dugong_np/eco` |
| `make scan-sim-np_tile`, `make scan-sim-dugong_np` | scan shift simulation through every chain |
| `make xreset-np_tile`, `make xreset-dugong_np` | four-state reset simulation in Icarus |
| `make flat-timing`, `make clock-report` | flat timing and clock arrival across the hierarchy, every mode and corner |
| `make own-checks` | SLVT share, utilization and the register-file read report |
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
- [Runs](runs/runs.rst): the table of runs and their records.

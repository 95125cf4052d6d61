# dugong-np

dugong-np is the triangle-pair narrow-phase collision unit of a robot
motion-planning accelerator. It takes candidate triangle pairs from the
broad-phase block, grouped into queries, tests each pair exactly in integer
arithmetic, and returns one verdict for each query in arrival order. A query's
first hit ends it and sends a kill back to the broad phase. It is built in
ASAP7 at 1.0667 GHz as 12 hardened test tiles (`np_tile`) under a control top
(`dugong_np`) that holds the transform lane, the pair queue, the dispatcher,
the query tracker, the register port and eight SRAMs.

![dugong_np routed (run top-17, before its ECO): two rows of six tiles around the spine, the SRAM group at its east end, M2 in the spine and M7 over the tiles](runs/dugong_np_layout.png)

The design is **not signed off**, at either level. The tile was rebuilt
narrower (46.656 x 198.72 um) for a 1.6:1 die, with LVT clock gates and
without the coplanar touch terms (run tile-7). Its whole sign-off run
passes every check but one: 14 pins on three nets are over the 320 ps slew
limit at SS, by up to 37.6 ps. The top was rebuilt on that tile with a new
spine, whose eight SRAMs stand in one group at its east end and leave one
region of logic west of them at 52.2% (run top-17). It is routed without
violations, but its timing ECO did not route (see below), so the top's
figures are those of the routed database before the ECO. Every miss is listed in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained full pair tests | at least 0.8 G/s | 0.857 G/s | top bench, `+test=workload` |
| kill latency | at most 5 cycles | 4 cycles | top bench, `+test=kill` |
| full-test interval per tile at MULTS = 4 | at most 16 cycles | 12.9 cycles | tile-7, tile bench |
| sign-rejection interval per tile | at most 9 cycles | 7.5 cycles | tile-7, tile bench |
| verdicts bit-exact against the model | every verdict | every verdict of 12 top runs | top bench, all runs |
| tile cells | 27,000 estimate, 54,000 ceiling | 37,378 synthesized, 39,234 routed | tile-7 |
| tile outline | within 9,650 um2 | 46.656 x 198.72 um, 9,271.5 um2 | tile-7 |
| tile setup slack, SS with OCV, extracted | 0 or better | +1.5 ps | tile-7, sign-off |
| tile hold slack, SS and FF | 0 or better | +8.0 ps | tile-7, sign-off |
| tile slew, capacitance, fanout | within the library's limits | 14 pins over 320 ps at SS, worst 357.6 ps | tile-7, sign-off |
| register-file read, SS with OCV | no negative slack | +365.1 ps to the read data, +302.6 ps to the operand flops | tile-7, `make regfile-read` |
| tile static IR drop | at most 0.5% (2.5% shared) | 0.45% (VSS) | tile-7, sign-off |
| tile SLVT share | at most 28% | 9.80% of routed cells | tile-7, `make layout-check-np_tile` |
| tile utilization | 60% starting | 61.3% placed, 65.3% routed | tile-7 |
| tile power, TT, throughput run | | 14.6 mW | tile-7, sign-off |
| tile DRC, LVS, routing, clocks | `signoff` PASS | pass | tile-7, sign-off |
| tile sign-off | SIGNOFF PASS | SIGNOFF FAIL, 26 checks passed, electrical failed | tile-7 |
| top cells of its own | 16,000 estimate, 32,000 ceiling | 31,068 placed | top-17 |
| top-logic utilization | 53% +- 3 at placement | 52.2% placed | top-17, `make floorplan-check-dugong_np` |
| outline | 1.6 : 1, within 129,000 um2 | 279.936 x 447.66 um, 1.599 : 1, 125,316 um2 | top-17 |
| top hold buffers at the tree | | 2,343 (5,230 in top-16) | top-17 |
| top global route overflow | 0 | 28, M6 turns over the north tiles that the guide step takes out | top-17 |
| top routing violations | 0 | 0 before the ECO | top-17 |
| top setup slack, SS with OCV, extracted | 0 or better | -132.5 ps on 111 endpoints before the ECO | top-17, sign-off timing |
| top hold slack, SS and FF | 0 or better | -24.9 ps (SS), -43.8 ps (FF) before the ECO | top-17, sign-off timing |
| top slew at SS | within 320 ps | 380 pins over, worst 560.8 ps at a tile's load input, before the ECO | top-17, sign-off timing |
| top clock | 60 ps clock-pin slew at TT | 167.1 ps on 708 of 5,111 clock pins; port skew passes | top-17, sign-off timing |
| top static IR drop | at most 2.0% (2.5% shared) | VDD 2.35%, VSS 1.27%, both at the index banks | top-17, `signoff ... --only ir` |
| top LVS, routing, grid, equivalence, gate-level runs | `signoff` PASS | pass | top-17, sign-off before the ECO |
| top DRC | `signoff` PASS | not judged on top-17 (run stopped); pass on top-16 | |
| top sign-off | SIGNOFF PASS | not signed off: slack, electrical, clocks open and IR failed before the ECO | top-17 |
| flat timing across the hierarchy | no negative slack | not run on top-17 | |

The tile's figures come from its whole sign-off run, `signoff run
signoff/np_tile.toml -j 6 --record` on commit `1ca12bb`, of the tile routed
with the flow of commit `fa29dbe`. The top's come from run top-17, routed
with the flow of commit `2de52ce` on tile-7's timing views, written with the
view scripts that commit `2c05f7c` holds, and judged before its ECO by
`signoff run signoff/dugong_np.toml -D final=build/dugong_np/results --only
timing` on commit `d6bf968`, and by a whole run of the same command (without
`--only`) on commit `4640bd8`, whose DRC check was stopped unfinished, so DRC
is not judged on top-17. The runs named tile-N and top-N are
listed in [Runs](runs/runs.rst), with records of each beside it.

## What is closed and what is open

Closed: the specification, the reference model and its vectors, the Murphi
models of the query protocol, the RTL of both levels at full size, both
benches with coverage above 99% of lines and branches at each level, the
constraints of both modes, both levels' flows to GDS, the tile's timing
views, the hand-off views and their loader, and the project's own checks
(scan shift simulation with the `scan_en` rule, four-state reset simulation,
flat timing and clock reports, SLVT share, utilization, register-file read
and the floorplan check), each seen to fail on a bad input. The tile's scan
shift simulation, four-state reset run, SLVT share and register-file read
pass on tile-7. The top's floorplan check passes on top-17 (utilization,
aspect ratio, die area, pins, tiles, scan).

Open, each with its figure in `signoff/pending` where sign-off judges it:

- The tile misses the slew limit on 14 pins of three nets at SS, by up to
  37.6 ps (`np_tile:electrical`). The flow's repair met the limit on the
  placement estimate. The tile's ECO (`make np_tile-eco`) buffered the three
  nets, but its detailed route stopped on `DRT-1231` at a scan flop's SE pin
  and then did not converge, so it was stopped.
- The tile's routed utilization is 65.3%, just over the 60% +- 5 band of the
  layout check, because its width was rounded down to the tile grid to keep
  the die within its area goal.
- The top's timing ECO (`make dugong_np-eco`) now repairs slew, resizes and
  buffers for setup and repairs hold with an 8 ps margin. On top-17 it
  planned 685 buffers and 60 swaps, with setup at 0.0 ps and hold +1.0 ps on
  the flow's extraction, but its detailed route stopped four times on
  `DRT-1231` at pins of nets that it had not touched, each time after 15 to 30
  minutes, and the ECO was then stopped. Its first pass starts from some
  75,000 violations, where run top-16's started from 788, which is the next
  thing to explain.
- The top bench catches 25 of 30 mutants over all modules (26 needed, run
  top-17). One survivor, a coplanar edge-straddle term stuck at 1, needs a
  top run with coplanar near misses, which the tile bench has and the top
  bench lacks. The other four change no output that the interface defines:
  a load-bus slot bit whose two inversions cancel, an axis rule under which
  every 2D sign flips together, and two SRAM enables stuck at 1.
- Before its ECO, sign-off's timing group on top-17 reads setup -132.5 ps at
  SS (pair queue into the third load bus, whose flops stand above the SRAM
  group), hold -43.8 ps at FF (the tiles' result outputs into the result
  capture), 380 pins over the slew limit (the load bus at the tile inputs,
  which the tile's views now hold to the limit) and 167.1 ps of clock-pin
  slew at TT on 708 clock pins, the worst on the third load bus.
- The top's static drop reads 2.35% on VDD (VSS 1.27%) at the index banks,
  which now stand together at the spine's east end, against the top's 2.0%
  share (top-17, with the bump points generated for the new outline).
- The global router turns a few north pin wires on M6 over the north tiles
  (25 routing cells in top-17). Two wires share one routing cell's M7 column
  there and one is moved to the next column. A step before detailed routing
  gives such wires a straight guide, so the route is clean.
- About 2,000 hold buffers at each level's tree. At the tile most serve its
  15 ps hold margin.
- Flow stages are redone on a change of their inputs' content, but ORFS
  lists some hook scripts as no stage's input, so a change to those redoes
  nothing.
- The read from the register file lands in a read-data flop in one cycle, and
  the multiplier operands are formed from it a cycle later, so the operand
  flop is not the read's own endpoint.
- `make signoff` has not been run from a clean checkout.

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
tile's placement. It passed in 10 min 7 s on commit `fbd4814`, from a clean
clone with an empty HOME (11 min 52 s on commit `1ca12bb`, beside a detailed
route of the tile on 8 threads).

`make` builds both levels to GDS and writes the hand-off views of each to
`build/handoff`: GDS, LEF, Liberty for the slow, fast and typical corners,
netlist, SPEF, standalone constraints for each mode and corner, scan
definitions with a table of the chains, and a corner table. A loader then
reads them together in OpenROAD and KLayout and fails on any error. `make
signoff` runs the whole sign-off of the tile and the top and the project's
own checks, with each check's bad case. It takes several hours.

| target | what it does |
|---|---|
| `make np_tile-gds`, `make dugong_np-gds` | each level to GDS in `build/NAME`, as the flow routes it |
| `make np_tile-views` | the tile's LEF and Liberty views from its routed database |
| `make np_tile-eco` | the tile's electrical ECO on its routed database, in `build/np_tile/eco` |
| `make dugong_np-eco` | the top's timing ECO on its routed database, in `build/dugong_np/eco` |
| `make handoff-np_tile`, `make handoff-dugong_np`, `make handoff-bad` | the hand-off views of each level, loaded together, and the loader's bad case |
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
- [dugong-np integration notes](doc/integration.rst): the views handed to
  chip integration, outline and pins, power and bumps, clocks and resets,
  port budgets, scan, corners, estimates and known misses.
- [Runs](runs/runs.rst): the table of runs and their records.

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

The design is **not signed off**. Both levels are placed at full size. Routing,
GDS and the whole sign-off run have not been done yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained full pair tests | at least 0.8 G/s | 0.857 G/s | top bench, `+test=workload` |
| kill latency | at most 5 cycles | 4 cycles | top bench, `+test=kill` |
| full-test interval per tile at MULTS = 4 | at most 16 cycles | 12.9 cycles | tile bench, `+test=throughput` |
| sign-rejection interval per tile | at most 9 cycles | 7.5 cycles | tile bench, `+test=throughput` |
| verdicts bit-exact against the model | every verdict | every verdict of 12 top runs | top bench, all runs |
| tile cells | 27,000 estimate, 54,000 ceiling | 38,194 after synthesis | tile-4 |
| top cells of its own | 16,000 estimate, 32,000 ceiling | 31,435 placed | top-5 |
| tile setup slack after placement, SS with OCV | no worse than -47 ps | +30.5 ps | tile-4 |
| register-file read, SS with OCV | no negative slack | +392.9 ps placed | tile-4 |
| top setup slack after placement | no worse than -47 ps | -3.9 ps, tile paths untimed | top-5 |
| tile utilization | 60% starting | 57.2% placed | tile-4 |
| top-logic utilization | 53% starting | 55.4% placed | top-5 |
| outline | 1.6 : 1 | 290.304 x 460.62 um, 1.59 : 1 | top-5 |
| SLVT share | at most 28% | 17.2% tile, 6.8% top, placed | tile-4, top-5 |
| setup, hold, slew, IR drop, DRC, LVS at sign-off | `signoff` PASS | not run | |

The bench figures come from `signoff run ... --only lock,design,bench` at
commit `a0f7608`. The runs named tile-N and top-N are listed in
[Runs](runs/runs.rst), with records of each beside it.

## What is closed and what is open

Closed at this commit: the specification, the reference model and its vectors,
the Murphi models of the query protocol, the RTL of both levels at full size,
both benches, the constraints of both modes, and the flow of both levels
through placement on the designed floorplan.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- The top bench catches 24 of 30 mutants drawn over all modules, against 26
  needed (15 of 20 in control logic, against 14). The tile bench passes its mutant bars, with seven survivors that
  still need better tests.
- The top misses by 3.9 ps after placement, from the skid buffer's count into
  the tracker. No path into or out of a tile is timed at the top until the
  tile has timing views.
- The flow's own constraints at both levels bound `scan_en` as a 10-cycle
  path, which is the shift period. Sign-off reads only the mode constraints,
  where `scan_en` is held, but no proof or assertion covers the flow's bound.
- The read from the register file lands in a read-data flop in one cycle, and
  the multiplier operands are formed from it a cycle later, so the operand
  flop is not the read's own endpoint.
- Clock trees, routing, GDS, timing views, flat timing across the hierarchy,
  scan shift simulation, the four-state reset simulation, coverage, IR drop
  and power have not been run.

## Using it

You need the machine's tools on `PATH`: OpenROAD-flow-scripts in `$FLOW_HOME`
with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, Python 3
with NumPy, rumur for `make model`, and the sign-off command `signoff`, which
judges every check of the design and which the project needs but does not
contain.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's tests, the function checks (lock, design, benches and
mutants) at both levels, the tile's flow through placement with its early
sign-off, and the top's floorplan, early sign-off and floorplan checks. It
takes about 28 minutes (27 min 45 s on commit 951bf24, from a clean clone with an empty HOME).

Other targets:

| target | what it does |
|---|---|
| `make np_tile-place`, `make dugong_np-place` | each level through detailed placement in `build/NAME` |
| `make np_tile-count` | tile cells at MULTS 3 to 6 |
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

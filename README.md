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

The design is **not signed off**. The tile is routed to GDS, and its whole
sign-off run is OPEN with two checks pending (`electrical` and `rtl`). The
top has its clock tree on a taller spine, after its first global route
overflowed, and is globally routed with 31 of overflow left. Its detailed
routing, GDS and sign-off have not been run. The RTL
is frozen (see the specification's RTL freeze section).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained full pair tests | at least 0.8 G/s | 0.857 G/s | top bench, `+test=workload` |
| kill latency | at most 5 cycles | 4 cycles | top bench, `+test=kill` |
| full-test interval per tile at MULTS = 4 | at most 16 cycles | 12.9 cycles | tile-5, tile bench |
| sign-rejection interval per tile | at most 9 cycles | 7.5 cycles | tile-5, tile bench |
| verdicts bit-exact against the model | every verdict | every verdict of 12 top runs | top bench, all runs |
| tile cells | 27,000 estimate, 54,000 ceiling | 38,194 synthesized, 40,271 routed | tile-5 |
| tile setup slack, SS with OCV, extracted | 0 or better | +4.4 ps | tile-5 |
| tile hold slack, SS and FF | 0 or better | +7.9 ps (FF) | tile-5 |
| register-file read, SS with OCV | no negative slack | +332.5 ps to the read data, +272.7 ps to the operand flops | tile-5, `make regfile-read` |
| tile static IR drop | at most 0.5% (2.5% shared) | 0.43% | tile-5 |
| tile SLVT share | at most 28% | 15.9% of routed cells | tile-5, `make layout-check-np_tile` |
| tile utilization | 60% starting | 61.1% routed | tile-5 |
| tile power, TT, throughput run | | 15.1 mW | tile-5 |
| tile DRC, LVS, routing | `signoff` PASS | pass | tile-5 |
| tile sign-off | SIGNOFF PASS | OPEN: `electrical`, `rtl` pending | tile-5 |
| top cells of its own | 16,000 estimate, 32,000 ceiling | 31,343 placed | top-9 |
| top-logic utilization | 53% starting | 40.8% placed | top-9 |
| top setup and hold after its tree, SS and FF, no extraction | 0 or better | +0.3 ps, -15.5 ps | top-9 |
| top global route overflow | 0 | 31 after 60 iterations | top-10 |
| outline | 1.6 : 1 | 290.304 x 470.88 um, 1.622 : 1 | top-9 |
| top sign-off | SIGNOFF PASS | not run | |
| flat timing across the hierarchy | no negative slack | not run | |

The tile's figures come from its whole sign-off runs (tile-5) on commits
`a0d7b92` and `4683c90`, with the RTL of `76d977d`; the second run, with the
record of `runs/signoff.csv`, is OPEN with 25 checks passed. The bench figures come from
`signoff run ... --only lock,design,bench` on the same commit. The runs named
tile-N and top-N are listed in [Runs](runs/runs.rst), with records of each
beside it.

## What is closed and what is open

Closed: the specification, the reference model and its vectors, the Murphi
models of the query protocol, the RTL of both levels at full size (frozen),
both benches with coverage above 99% of lines and branches at each level, the
constraints of both modes, the tile's flow to GDS with its timing views, and
the project's own checks (scan shift simulation, four-state reset simulation,
flat timing and clock reports, SLVT share, utilization and register-file read),
each seen to fail on a bad input.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- The tile's `scan_out` leaves the last scan flop with no port buffer, because
  the chain is joined to the port after global placement (`electrical`).
- The tile's RTL check cannot prove 604 registers, because 356 registers of
  the RTL find no partner by name in the synthesized netlist (`rtl`).
- The top bench catches 25 of 30 mutants over all modules (26 needed) and 16
  of 20 in control logic. The five survivors change no output that a test can
  see: a coplanar touch term that the containment test already covers, a
  load-bus slot bit whose two inversions cancel, an axis tie rule under which
  every 2D sign flips together, and two SRAM enables stuck at 1.
- The top's first global route overflowed (run top-8). The spine's logic strip
  was raised from 10 to 48 rows, which puts top logic at 40.8% of its rows
  against the 53% starting target, and the floorplan check fails on that.
  The global router also blocked M7 over the tiles until the tile was typed
  as a core cell for the global route alone (run top-9). Two rounds of 30
  iterations then left 31 of overflow on M6 and on the south pins' wires
  (run top-10), which detailed routing is to clear. That run stopped in the
  flow's incremental route, which did not allow the overflow. With the north
  and south port buffers placed under their pins (run top-11), five
  iterations leave 493 of overflow against 713, nearly all on M6 over the
  SRAM columns. The top's
  detailed routing, GDS, timing views and sign-off have not been run, and
  flat timing, the clock report and the top's scan, reset and layout checks
  wait for them.
- The top's pair-port input flops keep up to 15.5 ps of hold miss after its
  tree's repair (run top-9), and repair after global routing is skipped.
- About 5,000 hold buffers at the top's tree, most on scan links between gated
  and free clock branches. The tile keeps RVT clock gates, which cost it 2,242
  hold buffers.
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
checks. It took 24 min 21 s on commit `adbdbf0`, from a clean clone with an
empty HOME.

`make` builds both levels to GDS and writes the hand-off views of each (GDS,
LEF, Liberty for the slow, fast and typical corners, netlist, SPEF, SDC and
scan definitions) to `build/handoff`. `make signoff` then runs the whole
sign-off of the tile and the top and the project's own checks, with each
check's bad case. It takes several hours.

| target | what it does |
|---|---|
| `make np_tile-gds`, `make dugong_np-gds` | each level to GDS in `build/NAME` |
| `make np_tile-views` | the tile's LEF and Liberty views from its routed database |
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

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
sign-off run gives SIGNOFF PASS (run tile-6). The
top was routed to GDS for the first time in run top-13, with eight routing
violations left, and its sign-off, run in parts on that database before its
timing ECO, failed on setup, hold, slew, clock slew at the register port,
static IR drop, the power grid, routing and RTL matching. Its rebuild from
synthesis with the fixes for those faults (run top-14) was placed and
globally routed, and its detailed route stopped on the SRAM pins, which the
new keep-out had put off the M4 tracks (`DRT-0255`). With the keep-out
corrected, run top-15 reached every SRAM pin, and its detailed route ended
with 8 shorts on M6, where north pin wires jog over the north tiles between
pin and port buffer. Its timing and sign-off were not reached. The top's figures below
are therefore still those of run top-13. The RTL
is frozen (see the specification's RTL freeze section).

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
| top cells of its own | 16,000 estimate, 32,000 ceiling | 30,905 synthesized, 38,429 routed | top-13 |
| top-logic utilization | 53% starting | 42.6% placed, 46.1% routed | top-13 |
| outline | 1.6 : 1 | 290.304 x 470.88 um, 1.622 : 1 | top-13 |
| top global route overflow | 0 | 0 after 14 iterations | top-13 |
| top routing violations | 0 | 8 (M4 spacing at the SRAMs' lowest pins) | top-13 |
| top setup slack, SS with OCV, extracted | 0 or better | -110.2 ps before the ECO | top-13, sign-off in parts |
| top hold slack, SS and FF | 0 or better | -15.3 ps (FF) before the ECO | top-13, sign-off in parts |
| top static IR drop | at most 2.0% (2.5% shared) | VSS 2.15%, VDD not judged | top-13, sign-off in parts |
| top SLVT share | at most 28% | 6.48% of routed cells | top-13, `make layout-check-dugong_np` |
| top clock | 60 ps clock-pin slew at TT | latency 669 ps, skew 132 ps at SS, 84.5 ps slew on the `reg_clk` flops | top-13, sign-off in parts |
| top power, TT, throughput run | | 243.9 mW, with the tiles' and SRAMs' 229.4 mW | top-13, sign-off in parts |
| top LVS | `signoff` PASS | pass | top-13, sign-off in parts |
| top DRC | `signoff` PASS | 172 markers in two rules on pins | top-13, sign-off in parts |
| top sign-off | SIGNOFF PASS | FAIL in parts, see below | top-13 |
| flat timing across the hierarchy | no negative slack | setup -110.2 ps at SS, hold -30.8 ps at SS and -14.2 ps at FF | top-13, `make flat-timing` |

The tile's figures, its bench figures among them, come from its whole
sign-off run (tile-6), built by `make np_tile-views` and judged by `signoff
run signoff/np_tile.toml --record` on commit `0d23c63`. The top's
figures come from run top-13, routed with the flow of commit `3775f2e` (whose
power grid step also drops the orphan power pins, which the run's floorplan
did not yet do) and judged before its timing ECO by `signoff run signoff/dugong_np.toml` in three parts
(`--only timing,layout`, `--only logic` and `--only decks`, with `-D
final=build/dugong_np/results -D tile_final=build/np_tile/results`). The
function checks were not run again at the top for this route, since the RTL and
benches are those of the freeze. The runs named tile-N and top-N are listed in
[Runs](runs/runs.rst), with records of each beside it.

## What is closed and what is open

Closed: the specification, the reference model and its vectors, the Murphi
models of the query protocol, the RTL of both levels at full size (frozen),
both benches with coverage above 99% of lines and branches at each level, the
constraints of both modes, the tile's flow to GDS with its timing views and its sign-off, and
the project's own checks (scan shift simulation, four-state reset simulation,
flat timing and clock reports, SLVT share, utilization and register-file read),
each seen to fail on a bad input.

Open, each with its figure in `signoff/pending` where sign-off judges it:

- The top bench catches 25 of 30 mutants over all modules (26 needed) and 16
  of 20 in control logic. The five survivors change no output that a test can
  see: a coplanar touch term that the containment test already covers, a
  load-bus slot bit whose two inversions cancel, an axis tie rule under which
  every 2D sign flips together, and two SRAM enables stuck at 1.
- The routed top misses setup by 110.2 ps at SS and hold by up to 15.3 ps at
  FF before its ECO, with 163 pins over the slew limit (`slack`,
  `electrical`). The ECO's repair reaches setup +0.0 ps and hold +0.1 ps on
  the flow's extraction. Its first detailed route stopped with `DRT-1231` on
  an untouched flop's pin. The detailed route of its third attempt, which
  also routes the row neighbours' nets again (3,990 nets), went from 10,789
  violations to 932 in two iterations and had not ended at this landing.
- The top's RTL check fails on 2,478 registers, because synthesis widens
  twelve small register arrays and names each flop after the widened word, so
  that some flops carry the RTL name of another bit (`rtl`). A trial synthesis
  that maps the arrays to flops first passes the check. The flow now does so,
  and run top-14 is built with it, but its RTL check has not been run yet.
- Eight routing faults at the top: each SRAM's lowest pin lies 48 nm from the
  south tile's obstruction (`routing`). The banks now stand six M4 pitches
  (0.288 um) off the tile edge, from run top-15 on, whose detailed route
  reached every SRAM pin. It left 8 M6 shorts where north pin wires jog over
  the north tiles, because their port buffers stand up to a micron off the
  pins' tracks.
- The top's DRC finds 170 markers on its west and east M4 pins, drawn 48 nm
  tall, an even multiple of the M4 width, and two on a cut-off power pin
  (`drc`). The M4 pins are now drawn 24 nm tall, and the power grid step
  removes such pins, both from run top-14 on.
- The `reg_clk` tree reaches 108 flops at 84.5 ps of slew at TT against 60 ps
  (`clocks`), and `scan_in[15]` has no port buffer (`electrical`). The chain
  stitch now buffers every scan port that reaches its flop directly, from run
  top-14 on.
- The top's VSS drop is 2.15% against its 2.0% share, at the index banks
  (`ir`), and VDD is not judged while its grid check fails on the cut-off pin
  (`grid`).
- Top-logic utilization is 42.6% placed against the 53% starting target,
  because the spine's logic strip was raised from 10 to 48 rows after the
  first global route overflowed (floorplan and layout checks).
- About 5,500 hold buffers at the top's tree, most on scan links between gated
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
checks. It took 24 min 21 s on commit `adbdbf0`, from a clean clone with an
empty HOME.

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

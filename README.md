# dugong-np

dugong-np is the triangle-pair narrow-phase collision unit of a robot
motion-planning accelerator. It takes candidate triangle pairs from the
broad-phase block, grouped into queries, tests each pair exactly in integer
arithmetic, and returns one verdict for each query in arrival order. A query's
first hit ends it and sends a kill back to the broad phase. It is built in
ASAP7 at 1.0667 GHz as 12 hardened test tiles (`np_tile`) under a control top
(`dugong_np`) that holds the transform lane, the pair queue, the dispatcher,
the query tracker, the register port and eight SRAMs.

![dugong_np routed (run top-18 with its ECOs): two rows of six tiles around the spine, the SRAM group at its east end, M2 in the spine and M7 over the tiles](runs/dugong_np_layout.png)

The tile is **signed off**: its whole sign-off run gives SIGNOFF PASS on run
tile-7e, the routed tile-7 with two slew drivers swapped from RVT to LVT. The
top's whole sign-off run also gives SIGNOFF PASS, on run top-18 after its
second timing ECO and its Vt ECO, and flat timing across the hierarchy passes
on the same netlists. The design as a whole is **not yet signed off**,
because two of the project's own checks fail: the top's four-state reset run
finds the verdict queue's staging register unknown after reset, and the
tile's routed utilization lies just above its band. No `make signoff` run
from a clean checkout has been made. Both misses stand in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained full pair tests | at least 0.8 G/s | 0.857 G/s | top bench, `+test=workload` |
| kill latency | at most 5 cycles | 4 cycles | top bench, `+test=kill` |
| full-test interval per tile at MULTS = 4 | at most 16 cycles | 12.9 cycles | tile bench |
| sign-rejection interval per tile | at most 9 cycles | 7.5 cycles | tile bench |
| verdicts bit-exact against the model | every verdict | every verdict of 12 top runs | top bench, all runs |
| tile cells | 27,000 estimate, 54,000 ceiling | 37,378 synthesized, 39,234 routed | tile-7e |
| tile outline | within 9,650 um2 | 46.656 x 198.72 um, 9,271.5 um2 | tile-7e |
| tile setup slack, SS with OCV, extracted | 0 or better | +1.5 ps | tile-7e, sign-off |
| tile hold slack, SS and FF | 0 or better | +8.0 ps | tile-7e, sign-off |
| tile slew, capacitance, fanout | within the library's limits | pass | tile-7e, sign-off |
| register-file read, SS with OCV | no negative slack | +365.1 ps to the read data, +302.6 ps to the operand flops | tile-7e, `make regfile-read` |
| tile static IR drop | at most 0.5% (2.5% shared) | 0.45% (VSS) | tile-7e, sign-off |
| tile SLVT share | at most 28% | 9.80% of routed cells | tile-7e, `make layout-check-np_tile` |
| tile utilization | 60% starting | 61.3% placed, 65.3% routed | tile-7e |
| tile power, TT, throughput run | | 14.6 mW | tile-7e, sign-off |
| tile sign-off | SIGNOFF PASS | SIGNOFF PASS, 27 checks | tile-7e |
| top cells of its own | 16,000 estimate, 32,000 ceiling | 31,626 placed | top-18 |
| top-logic utilization | 53% +- 3 at placement | 52.8% placed, 53.9% routed | top-18 |
| outline | 1.6 : 1, within 129,000 um2 | 279.936 x 447.66 um, 1.599 : 1, 125,316 um2 | top-18 |
| top hold buffers | | 1,522 at the tree, 428 buffers in the ECO | top-18 |
| top clock | 60 ps clock-pin slew at TT | 25.0 ps (167.1 ps on top-17); skew 99.3 ps, port skew 29.3 ps | top-18, sign-off |
| top global route overflow | 0 | 24, cleared by detailed routing | top-18 |
| top routing violations | 0 | 0 after the ECO | top-18 ECO |
| top setup slack, SS with OCV, extracted | 0 or better | +15.6 ps | top-18 Vt ECO 2, sign-off |
| top hold slack, SS and FF | 0 or better | +5.7 ps (SS), +3.2 ps (FF) | top-18 Vt ECO 2, sign-off |
| top slew, capacitance, fanout | within the library's limits | pass | top-18 Vt ECO 2, sign-off |
| top static IR drop | at most 2.0% (2.5% shared) | VDD 1.75%, VSS 1.27%, both at the index banks | top-18 Vt ECO 2, sign-off |
| top SLVT share | at most 28% | 7.80% of routed cells | top-18 Vt ECO 2, `make layout-check-dugong_np` |
| top power, TT, workload run | | 236.5 mW | top-18 Vt ECO 2, sign-off |
| top mutants | 85% caught | 26 of 30 (86.7%) | top-18 Vt ECO 2, sign-off |
| top DRC, LVS, routing, grid, equivalence, gate-level runs | `signoff` PASS | pass | top-18 Vt ECO 2, sign-off |
| top sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks | top-18 Vt ECO 2 |
| flat timing across the hierarchy | no negative slack | setup +2.9 ps (func, SS), hold +5.7 ps (SS) and +2.1 ps (FF) | top-18 Vt ECO 2, `make flat-timing` |

The tile's figures come from its whole sign-off run, `signoff run
signoff/np_tile.toml -j 4 --record` on commit `74dfcca`, of tile-7 (routed
with the flow of commit `fa29dbe`) after its Vt ECO of commit `79718c0`. The
top's come from run top-18, routed with the flow of commit `79718c0` on
tile-7's timing views, then its second timing ECO (commit `dbaa697`) and its
Vt ECO, judged by `signoff run signoff/dugong_np.toml -j 12 --record` on
commit `482dacf`, and by `make flat-timing` on the netlists and extractions
that run wrote. The runs named tile-N and top-N are
listed in [Runs](runs/runs.rst), with records of each beside it.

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

Open, the two misses of the project's checks with their figures also in
`signoff/pending`:

- The tile's views read hold out of the tile about 9.6 ps better than flat
  timing does (+0.9 ps against -8.7 ps at SS after the first ECOs of run
  top-18). The timing ECO holds the result capture's flops to 12 ps more
  margin to cover it, which is a margin, not a cure of the views.
- The top's four-state reset run (`make xreset-dugong_np`) finds 26 of 218
  gated flops with a clear unknown after each reset. They are the verdict
  queue's staging register, which has no reset, and whose clock gate opens
  only on a push. The reset `staged_q` flag keeps the unknown word from the
  output, but the check counts every gated flop that synthesis gave a clear.
- The tile's routed utilization is 65.3%, just over the 60% +- 5 band of the
  layout check, because its width was rounded down to the tile grid to keep
  the die within its area goal.
- Four mutants survive the top bench (26 of 30 caught over all modules, 85%
  needed, and 16 of 20 in control logic, 70% needed): a
  load-bus slot bit whose two inversions cancel, an axis rule under which
  every 2D sign flips together, and SRAM enables stuck at 1. None changes an
  output that the interface defines.
- The read from the register file lands in a read-data flop in one cycle, and
  the multiplier operands are formed from it a cycle later, so the operand
  flop is not the read's own endpoint.
- `make signoff` has not been run from a clean checkout. The figures above
  come from the stages run one by one, each as `make` runs it.
- Release 1.0 is not cut, since the design is not signed off as a whole.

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
tile's placement. It passed in 10 min 16 s on commit `42988b5`, from a clean
clone with an empty HOME on an otherwise idle machine (14 min 24 s on commit
`dbaa697`, beside a detailed route of the top on 8 threads).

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
| `make dugong_np-eco-vt` | the top's Vt ECO after its timing ECO, in `build/dugong_np/eco_vt`, whose results are the top's final ones |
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

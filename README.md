# Ortalis-CAL

Ortalis-CAL is the skip-and-fill background calibrator of a two-step
subranging ADC. Once per programmable skip period it has the ADC convert a
known reference instead of the input, fills the missing sample with a linear
prediction, and uses the reference conversion to correct that segment's offset
and gain. It delivers one calibrated sample per core cycle at a fixed latency
of 12 cycles. One SystemVerilog RTL is hardened flat twice: level
`ortalis_asap7` on ASAP7 at 1.125 GHz and level `ortalis_ihp` on IHP SG13G2
at 183 MHz.

**Status: not signed off.** The RTL is frozen (section 9 of the
specification). Both levels have been taken to GDS and through a whole
`signoff run` (run R2, commit 7d3d040; verdicts SIGNOFF FAIL, figures in
`runs/signoff.csv`). IHP passes every layout check, DRC and LVS among them,
and misses setup by 1.71 ns at the slow corner and two electrical limits.
ASAP7 passes IR drop, grid, power and the function checks, but its detailed
route was stopped after five passes with 2,311 violations, which leave DRC
and LVS failures, and it misses setup by 58.9 ps and the slew limit.
`signoff/pending` lists every open item with its figure and cause.

![IHP routed](doc/images/ortalis_ihp_routed.png)

The picture shows the routed IHP block of run R2, west at the left, Metal2
to Metal5 with the TopMetal straps. `doc/images/ortalis_asap7_routed.png`
shows the routed ASAP7 block, and `doc/images/ortalis_asap7_placed.png` the
placed ASAP7 block by unit (run P3): segment correction, reference
estimator and scheduler in the west fence, the predictor's tap bands in the
middle and the output strip at the east edge.

## Targets and results

The targets are the specification's. Each figure names the run and commit it
comes from (`runs/runs.rst`). Timing is the worst setup slack in `func` mode
at the slow corner; figures of run R2 are `signoff run`'s own, on the final
database with extracted parasitics.

| Target | ASAP7 | Measured | IHP | Measured | Run, commit |
|---|---|---|---|---|---|
| Core clock, slow corner | 888.8 ps | -58.9 ps, 100 endpoints | 5.464 ns | -1.71 ns, 1,845 endpoints | R2, 7d3d040 |
| Hold, every corner | met | +0.9 ps | met | +0.024 ns | R2, 7d3d040 |
| Clock skew, slow corner | 44 ps | 57 ps | 0.273 ns | 0.309 ns | R2, own clock report |
| Clock insertion, slow corner | 355 ps | 349 ps | 2.185 ns | 1.902 ns | R2, own clock report |
| Throughput | 1 sample/cycle | 1.0 | 1 sample/cycle | 1.0 | R2, bench |
| Latency | at most 12 cycles | 12 | at most 12 cycles | 12 | R2, bench |
| Planned cells | 46,000 | 39,855 synthesized | 30,000 | 41,060 synthesized | P3, aca6748 |
| Outline | 1.6:1 | 123.758 x 77.349 um | 1.6:1 | 1413.834 x 883.646 um | R2 |
| Starting utilization | 60% | 59.6%, final 62.5% | 58% | 59.7%, final 66.0% | P3, R2 |
| SLVT share | at most 28% | 1.3% final | | | R2 |
| Scan chains | 7 + 1, within 1% | 7 x 753 to 754, 145 | 7 + 1, within 1% | 7 x 752, 145 | R2 |
| Signal layers | M1 to M7 | M2 to M7 | Metal1 to Metal5 | Metal2 to Metal5 | R2 |
| Power grid | M8 and M9 | M8 and M9 straps | TopMetal1 and 2 | TopMetal1 and 2 | R2 |
| Global route overflow | none | 0 | none | 0 | R1 |
| Detailed routing | no violation | 2,311 after five capped passes | no violation | none | R2 |
| DRC, LVS | clean | fail (routing violations) | clean | pass | R2 |
| IR drop | 2% | pass | 3% | pass | R2 |
| Power | | 16.4 mW | | 70.4 mW | R2 |
| RTL coverage | 90% lines and branches | 99.8%, 99.5% | 90% lines and branches | 99.4%, 99.1% | CI, b3d2543 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | R2 |

The skew and insertion figures come from `make clock-report` on the final
databases with the flow's extracted parasitics. The ASAP7 skew also misses
at the typical corner (45 ps); IHP's 0.309 ns comes from a few registers at
each end, since 1% to 99% of its 5,269 registers lie within 0.233 ns.

## Closed and open

Closed: the interface specification and plan (`doc/`), the bit-exact model
and the self-checking testbench, whose twelve runs pass on the RTL, the
mutation and coverage checks of `signoff`, the constraints by mode, the flow
from synthesis to GDS on both kits with scan stitched and the tap array at
its scripted sites (within 0.000 um after routing on both), clock trees
built from the sink distribution, the ASAP7 grid with M8 and M9 straps, the
clock-domain crossing entries, the scan shift simulation on both final
netlists, the clock report, the views, the ECO stage, the RTL freeze, and a
whole `signoff run` of each level with its verdict recorded.

Open, each listed in `signoff/pending`: IHP setup (1.71 ns) and two
electrical limits; ASAP7 routing, DRC and LVS (a congested corner at the
estimator's entries), setup (58.9 ps) and slew; core clock skew on both
kits. The committed flow has changes that the release run R2 did not use:
an ECO on extracted parasitics that splits clock nets at the fanout limit
and repairs hold (on ASAP7 also slew, capacitance and fanout, and setup by
sizing; on IHP those repairs cost setup, run record R2), and an ASAP7
placement
at a density of 0.66, which halved the router's violations after two passes
in a trial (run record R2).

## Tools

The project needs these installed tools: the `signoff` command (the
project's sign-off, configured in `signoff/`), OpenROAD-flow-scripts in
`$FLOW_HOME` with OpenROAD and Yosys (with `read_slang`), the ASAP7 and IHP
SG13G2 kits in `$PDK_ROOT`, Verilator, Icarus Verilog and KLayout with its
Python module in `$PYTHON_EXE`. `.ci/run` installs the Debian packages that
it uses and stops when a tool is missing.

## Commands

The test command is `make ci`. It runs, side by side, `signoff run --only
lock,design,bench,coverage,mutants` on both levels and the flow through
placement on both kits, then `signoff run --early` on each placed database,
the floorplan and scan check, the slice placement check, the scan shift
simulation on both placed netlists with its failing-netlist check, the clock
report's failure on a database without a clock tree, and the Icarus
four-state check, and ends with a line of passed and failed counts. Without
the scan and clock steps it took about 12 minutes on 15 cores at commit
b3d2543. The two function runs go one
after the other, because run side by side the mutation check once failed to
start a bench script ("Text file busy").

| Command | Effect |
|---|---|
| `make place KIT=asap7` | synthesis, floorplan, scan swap, placement, stitching (also `KIT=ihp`) |
| `make final KIT=asap7` | clock tree, routing, ECO on the routed database, final database and GDS |
| `make signoff` | both levels to GDS, the own checks below, and `signoff run` on each level (`LEVELS=ihp` for one; `RECORD=1` has `signoff run --record` write `runs/signoff.csv`) |
| `make views KIT=asap7` | LEF, Liberty per corner, GDS, netlist, SPEF, SDC and pin-order files in `build/asap7/views/` |
| `make clock-report KIT=asap7` | clock skew and insertion delay at three corners against their targets |
| `make scan-sim KIT=asap7` | scan shift simulation through every chain of the final netlist |
| `make check KIT=asap7` | outline, utilization, pin sides, layers, chains, supplies, SLVT share (`CHECK_ODB=` for another stage) |
| `make check-slices KIT=asap7` | tap-array registers against their sites |
| `make -f tb/Makefile bench` | the twelve testbench runs on the RTL |
| `make -f tb/Makefile fill-error` | fill error of the model in both bands |
| `make -f tb/Makefile xcheck` | four-state check of the control outputs |
| `signoff run signoff/ortalis_asap7.toml` | the whole sign-off of one level |

Each flow stage keeps a stamp with a hash of its inputs and settings, and
runs again only when that hash changes. `build/` holds all results and is
not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/`, `tests/` | reference model, testbench, model checks, four-state check |
| `constraints/` | one SDC per kit, with the `func` and `shift` modes |
| `flow/` | flow settings by stage and kit, and the hook scripts |
| `scripts/` | scan swap and stitching, slice placement, checks, pictures |
| `signoff/`, `designs/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | table of runs and a record of each run that decided something |

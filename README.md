# Ortalis-CAL

Ortalis-CAL is the skip-and-fill background calibrator of a two-step
subranging ADC. Once per programmable skip period it has the ADC convert a
known reference instead of the input, fills the missing sample with a linear
prediction, and uses the reference conversion to correct that segment's offset
and gain. It delivers one calibrated sample per core cycle at a fixed latency
of 12 cycles. One SystemVerilog RTL is hardened flat twice: level
`ortalis_asap7` on ASAP7 at 1.125 GHz and level `ortalis_ihp` on IHP SG13G2
at 183 MHz.

**Status: `ortalis_asap7` SIGNOFF PASS; `ortalis_ihp` not signed off.**
The RTL is frozen (section 9 of the specification). `make signoff` from a
clean checkout with an empty `build/` (run R4, commit c48994b) gave
SIGNOFF PASS on `ortalis_asap7`: 27 checks, among them the comparison with
the specification's locked limits, setup +6.0 ps and hold +8.0 ps at
sign-off, routing, DRC and LVS clean, and the project's own checks pass.
Its database equals that of run R3 in every figure. The IHP build of run R4 on the
frozen outline did not finish: its detailed route stopped converging at
316 violations over the segment table and was stopped. The latest whole
`signoff run` of IHP is therefore run R3's (flow of commit ca1dd40, outline
before the freeze). It passes every layout check, DRC and LVS among them,
meets hold by 0.097 ns and the fanout and capacitance limits, and misses
setup by 1.81 ns at the slow corner, seven slew limits, two clock-pin
slews and the die-area goal.
`signoff/pending` lists every open IHP item with its figure and cause.

![ASAP7 routed](doc/images/ortalis_asap7_routed.png)

The picture shows the signed-off ASAP7 block of run R3 (run R4 rebuilt it
with equal figures), west at the left,
M2 to M7 with the M8 and M9 straps. `doc/images/ortalis_asap7_placed.png`
shows its placement with a legend of the units (the level and segment
tables as arrays at the west edge, the predictor's tap bands in the middle,
the output strip at the east edge), `doc/images/ortalis_asap7_congestion.png`
its global-route usage per layer, and `doc/images/ortalis_ihp_routed.png`
the routed IHP block of run R2.

## Targets and results

The targets are the specification's. Each figure names the run and commit it
comes from (`runs/runs.rst`). Timing is the worst setup slack in `func` mode
at the slow corner; figures of run R3 are `signoff run`'s own, on the final
database with extracted parasitics.

| Target | ASAP7 | Measured | IHP | Measured | Run, commit |
|---|---|---|---|---|---|
| Core clock, slow corner | 888.8 ps | +6.0 ps | 5.464 ns | -1.81 ns, 1,441 endpoints | R4, c48994b (ASAP7); R3, ca1dd40 (IHP) |
| Hold, every corner | met | +8.0 ps | met | +0.097 ns | R4 (ASAP7), R3 (IHP) |
| Clock skew, slow corner | 44 ps | 31 ps (typical 26, fast 23) | 0.273 ns | 0.266 ns | R4 (ASAP7), R3 (IHP), own clock report |
| Clock insertion, slow corner | 355 ps | 273 ps | 2.185 ns | 2.058 ns | R4 (ASAP7), R3 (IHP), own clock report |
| Throughput | 1 sample/cycle | 1.0 | 1 sample/cycle | 1.0 | R2, bench |
| Latency | at most 12 cycles | 12 | at most 12 cycles | 12 | R2, bench |
| Planned cells | 46,000 | 39,855 synthesized | 30,000 | 41,060 synthesized | P3, aca6748 |
| Outline | 1.6:1, 9,580 um2 | 123.758 x 77.349 um (9,572.6 um2) | 1.6:1, 1,250,000 um2 | 1419.350 x 887.093 um in R3 (1,259,105 um2), now fixed at 1413.834 x 883.646 um | R3 |
| Starting utilization | 60% | 59.6%, final 62.5% | 58% | 59.7%, final 66.0% | P3, R2 |
| SLVT share | at most 28% | 1.4% final | | | R3 |
| Scan chains | 7 + 1, within 1% | 7 x 753 to 754, 145 | 7 + 1, within 1% | 7 x 752, 145 | R2 |
| Signal layers | M1 to M7 | M2 to M7 | Metal1 to Metal5 | Metal2 to Metal5 | R2 |
| Power grid | M8 and M9 | M8 and M9 straps | TopMetal1 and 2 | TopMetal1 and 2 | R2 |
| Global route overflow | none | 0 | none | 0 | R1 |
| Detailed routing | no violation | none (ten passes, ECO six) | no violation | none | R4 (ASAP7), R3 (IHP) |
| DRC, LVS | clean | pass | clean | pass | R4 (ASAP7), R3 (IHP) |
| IR drop | 2% | pass | 3% | pass | R2 |
| Power | | 16.6 mW | | 73.1 mW | R4 (ASAP7), R3 (IHP) |
| RTL coverage | 90% lines and branches | 99.8%, 99.5% | 90% lines and branches | 99.4%, 99.1% | CI, b3d2543 |
| Mutants caught | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | 26 of 30, 14 of 20 | 30 of 30, 18 of 20 | R2 |

The skew and insertion figures come from `make clock-report`, on the final
databases with extracted parasitics and sign-off's capacitance factor, or
where noted on the clock-tree database with placement estimates. Early
clock leaves now get one trim buffer after the tree is built (run record
R3). Run R2's figures are on its final databases without the factor.

## Closed and open

Closed: the interface specification and plan (`doc/`), the bit-exact model
and the self-checking testbench, whose twelve runs pass on the RTL, the
mutation and coverage checks of `signoff`, the constraints by mode, the flow
from synthesis to GDS on both kits with scan stitched and the tap array at
its scripted sites, the ASAP7 grid with M8 and M9 straps, the clock-domain
crossing entries, the scan shift simulation, the clock report, the views,
the ECO stage and the RTL freeze. Since run R2 the flow's parasitics carry
sign-off's capacitance factor (its extraction now reads the IHP worst path
exactly as sign-off, `make correlate`), setup is repaired at global route,
clock nets are split at the fanout limit and early clock leaves trimmed
after the tree is built, hold has a written margin, and the ASAP7 tables are
placed as arrays, which let the router finish (run record R3).

Open, each listed in `signoff/pending`: IHP setup (1.81 ns), slew on its
enable nets, clock-pin slew and die area. The flow's attempts at the setup
misses are spent (run records R3 and R4), and the next step is in the RTL
(registered write strobes per segment entry, a register stage ahead of the
table's write-back, the table's read staged by group). The IHP detailed
route on the frozen outline must first be made to converge: the cells over
the segment table fill 97.3% of their window (run record R4).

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
| `make signoff` | both levels to GDS, the own checks below, and `signoff run` on each level (`LEVELS=ihp` for one; `NUM_CORES_asap7=8 NUM_CORES_ihp=6` for threads by level; `RECORD=1` has `signoff run --record` write `runs/signoff.csv`, `RELEASE=1` applies the release bars with `--release`) |
| `make views KIT=asap7` | LEF, Liberty per corner, GDS, netlist, SPEF, SDC of modes `func` and `shift` and pin-order files in `build/asap7/views/`, then the Liberty port arcs against the SDC (`scripts/port_timing.py`); the committed pin-order files are in `views/` |
| `make clock-report KIT=asap7` | clock skew and insertion delay at three corners against their targets |
| `make scan-sim KIT=asap7` | scan shift simulation through every chain of the final netlist |
| `make correlate KIT=ihp` | worst setup slack of one database (`CORRELATE_ODB=`) from placement and global-route estimates and from extraction with sign-off's capacitance factor |
| `make pictures KIT=asap7` | placed picture with unit legend, global-route congestion map per layer and, with a GDS, the routed picture in `doc/images/` |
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

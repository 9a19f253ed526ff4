# Ortalis-CAL

Ortalis-CAL is the skip-and-fill background calibrator of a two-step
subranging ADC. Once per programmable skip period it has the ADC convert a
known reference instead of the input, fills the missing sample with a linear
prediction, and uses the reference conversion to correct that segment's offset
and gain. It delivers one calibrated sample per core cycle at a fixed latency
of 12 cycles. One SystemVerilog RTL is hardened flat twice: level
`ortalis_asap7` on ASAP7 at 1.125 GHz and level `ortalis_ihp` on IHP SG13G2
at 183 MHz.

**Status: release 1.1 (commit a476876) has both levels signed off:
`ortalis_asap7` and `ortalis_ihp` gave SIGNOFF PASS under the release bars
in its release run (run R8, record `runs/r8_release.rst`).** Release 1.0
(commit 82d9c6d) had `ortalis_asap7` signed off and `ortalis_ihp` open on
setup (-0.94 ns on 1,379 endpoints at the slow corner).

Release 1.1 revises the RTL for that open item (section 9 of the
specification): a register stage on the configuration read (commit ee42a00,
reviewed in `doc/design_review.rst` section 5, with an extra bench for its
finding R2). The IHP flow keeps prefix adders in synthesis, holds design
repair to a fifth of the Liberty slew and capacitance limits, shares tie
cells, sizes for setup in its ECO, places every pin at its committed
pin-order file and spreads its placement within the fences (run record R6).
The ASAP7 flow adds two ECO rounds on the routed database (run records R7
and R8): `eco2` repairs hold and sizes for setup on parasitics extracted from
the first round's result, and `eco3` replaces the reset net's repair
buffers in series (5 and 9 deep, 0.60 ns) by a balanced tree.

| Level | Setup, slow | Hold, fast | Cell area | Power (workload, typical) | IR drop | Checks |
|---|---|---|---|---|---|---|
| `ortalis_asap7` at 1.125 GHz | +13.1 ps | +20.0 ps | 6,063 um2 | 17.04 mW | 0.45% | 28, record 17 of 17 |
| `ortalis_ihp` at 183 MHz | +0.074 ns | +0.085 ns | 868,934 um2 | 81.80 mW | 0.14% | 29, record 17 of 17 |

The release run (`RELEASE=1 make signoff`, 15 of 15 steps passed) used a
build folder that held the builds of run R7 (built from empty in a clean
clone of c3b3d08, whose stage inputs equal a476876's up to `eco2`) and the
`eco3` stage of run R8; every stage reported up to date. A rebuild from an
empty build folder of the same flow inputs (commit 43b8b88) gave an IHP
final database whose netlist, DEF and SDC equal run R7's byte for byte (the
SPEF and GDS differ only in date fields); the ASAP7 rebuild (about 5 h 20
min on 8 threads) had not finished, and sign-off was not run on the rebuilt
IHP database (run record R8, section 6). The datasheet `doc/integration.rst` gives
the figures of release 1.1, and the views are those that `make views` writes
from its final databases (the committed pin-order files are unchanged).

![ASAP7 routed](doc/images/ortalis_asap7_routed.png)

The picture shows the ASAP7 block of release 1.1 (run R8), west at the left, M2
to M7 with the M8 and M9 straps. `doc/images/ortalis_asap7_placed.png`
shows its placement with a legend of the units (the level and segment
tables as arrays at the west edge, the predictor's tap bands in the middle,
the output strip at the east edge) and `doc/images/ortalis_asap7_congestion.png`
its global-route usage per layer. `doc/images/ortalis_ihp_placed.png`,
`ortalis_ihp_congestion.png` and `ortalis_ihp_routed.png` show the IHP
block of run R7 in the same way.

## Targets and results of release 1.1

The targets are the specification's. Each figure names the run and commit it
comes from (`runs/runs.rst`). Timing is the worst setup slack in `func` mode
at the slow corner, and every timing, layout and power figure is `signoff
run`'s own, on the final database with extracted parasitics. All figures
below are those of the release run of release 1.1 (run R8, commit a476876),
on the IHP database of run R7 and the ASAP7 database of runs R7 and R8.

| Target | ASAP7 | Measured | IHP | Measured | Source |
|---|---|---|---|---|---|
| Core clock, slow corner | 888.8 ps | +13.1 ps | 5.464 ns | +0.074 ns | sign-off |
| Hold, every corner | met | +20.0 ps | met | +0.085 ns | sign-off |
| Clock skew, slow corner | 44 ps | 33 ps (typical 24, fast 19) | 0.273 ns | 0.202 ns (typical 0.120, fast 0.084) | own clock report |
| Clock insertion, slow corner | 355 ps | 283 ps | 2.185 ns | 2.016 ns | own clock report |
| Clock-pin slew, typical | 60 ps | 24.6 ps | 150 ps | 35.5 ps | sign-off |
| Throughput | 1 sample/cycle | 1.0 | 1 sample/cycle | 1.0 | bench |
| Latency | at most 12 cycles | 12 | at most 12 cycles | 12 | bench |
| Planned cells | 46,000 | 40,608 synthesized | 30,000 | 47,142 synthesized | sign-off |
| Outline | 1.6:1, 9,580 um2 | 123.758 x 77.349 um (9,572.6 um2) | 1.6:1, 1,250,000 um2 | 1,413.835 x 883.645 um (1,249,326 um2) | sign-off |
| Starting utilization | 60% | 60% set, final 66.4% | 58% | 58% set, final 71.8% | own floorplan check |
| SLVT share | at most 28% | 2.3% final | | | own floorplan check |
| Scan chains | 7 + 1, within 1% | 7 x 776 to 777, 145 | 7 + 1, within 1% | 7 x 776 to 777, 145 | own floorplan check |
| Signal layers | M1 to M7 | M2 to M7 | Metal1 to Metal5 | Metal2 to Metal5 | sign-off |
| Power grid | M8 and M9 | M8 and M9 straps | TopMetal1 and 2 | TopMetal1 and 2 | sign-off |
| Global route overflow | none | 0 | none | 0 | flow |
| Detailed routing | no violation | none (19 passes; ECO rounds 5, 5 and 8) | no violation | none (six passes and two antenna rounds; ECO four) | flow, sign-off |
| DRC, LVS | clean | pass | clean | pass | sign-off |
| IR drop | 2% | 0.45% | 3% | 0.14% | sign-off |
| Power | | 17.0 mW | | 81.8 mW | sign-off |
| RTL coverage | 90% lines and branches | 99.4%, 99.1% | 90% lines and branches | 99.4%, 99.1% | sign-off |
| Mutants caught | 85% of all, 70% of control | 30 of 30, 18 of 20 | 85% of all, 70% of control | 30 of 30, 18 of 20 | sign-off |

Release 1.0 (commit 82d9c6d) had ASAP7 at +6.0 ps and +8.0 ps and IHP at
-0.94 ns on 1,379 endpoints (run records R4 and R5).

The skew and insertion figures come from `make clock-report`, on the final
databases with extracted parasitics and sign-off's capacitance factor.
Early clock leaves get one trim buffer after the tree is built (run record
R3).

## Closed and open

Closed: the interface specification and plan (`doc/`), the bit-exact model
and the self-checking testbench, whose twelve runs pass on the RTL, the
mutation and coverage checks of `signoff`, the constraints by mode, the flow
from synthesis to GDS on both kits with scan stitched and the tap array at
its scripted sites, the ASAP7 grid with M8 and M9 straps, the clock-domain
crossing entries, the scan shift simulation, the clock report, the views
with committed pin-order files, the integration datasheet, the ECO stage
and the RTL freeze. The flow's parasitics carry sign-off's capacitance
factor, setup is repaired at global route, clock nets are split at the
fanout limit and early clock leaves trimmed, hold has a written margin, the
ASAP7 tables are placed as arrays (run record R3), and IHP placement spreads
its cells again after design repair, which let the router finish on the
frozen outline and took IHP setup from -1.81 to -0.94 ns (run record R5).
For release 1.1 (run record R6): the IHP synthesis keeps prefix adders
(`SYNTH_ARGS = -noabc`, judged by `make synth-timing`), design repair
buffers weak gates on long wires (`SLEW_MARGIN`, `CAP_MARGIN`), IHP tie
cells serve eight loads each, the configuration read has a register stage
with its review and extra bench, the IHP ECO sizes for setup, pins are
placed at the committed pin-order files, the abstract declares `SYMMETRY X`
and `make views` reads each level's abstract and models into a small parent
(`make parent-check`), and the clock report gives arrivals by class.

Open after release 1.1:

* The serial repair-buffer trees that design repair makes at placement are
  rebuilt only on the reset net, by an ECO round on the routed database
  (`eco3`). On the ASAP7 database of run R7, 109 such trees were 3 or more
  buffers deep, and the worst path of release 1.1 (+13.1 ps) crosses one
  (`u_access/access_write[0]`, 11 deep over 1,258 loads). Building balanced
  trees at placement would rebuild both levels and has not been tried.
* The ECO rounds swap pins on parasitics that they cannot update (run
  record R7, section 7).
* The ASAP7 level of release 1.1 has not been rebuilt from an empty build
  folder to its final database (see above).
* Found by the review of the read stage and left for the next RTL change,
  since any change to `rtl/` rebuilds both levels: a comment in
  `ortalis_access.sv` that places the acknowledge a cycle late (R4), and 83
  held flops that are sign copies or constant zeros (R5).
* `scripts/size_core.tcl` still counts a tie cell per tied pin in its
  estimate, although the IHP floorplan now shares them by eight.
* The clock paths of the write-back share no trunk (reconvergence pessimism
  0.000), which costs about 0.15 ns of derate on IHP; no shared trunk was
  tried.
* Sign-off of one level beside the ASAP7 detailed route ran out of memory
  (run record R7): run sign-off after the ASAP7 route, or with fewer
  threads beside it.

## Changes after release

A release is named by its commit; release 1.0 is commit 82d9c6d and
release 1.1 is commit a476876. A change
after a release is either a revision for an item that the release left open,
with its reason from a report, rebuilt and signed off at both levels from
one RTL and released as a new release under its own commit, or, where a
change is asked for as an ECO, an ECO on the released routed database of its
level, in a flow variant of its own, signed off with a configuration of its
own that includes the same limits and a `[frozen]` table starting from that
database (section 9 of the specification).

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
four-state check, and ends with a line of passed and failed counts. It took
15 min 11 s in a clean clone with an empty home on 15 cores at commit
82d9c6d (17 of 17 steps passed), and 17 of 17 at commit 133afac in 17 min
43 s, beside two flow builds (at e8cd0d1 and 4ea7701 it had failed on the
IHP placement, run record R6). At commit c8a4ff7, which adds the `tb/pending` row and stage `eco2`,
it passed 17 of 17 in a clean clone with an empty home in about 16 min 40 s,
and at commit 9f95dfc, which adds stage `eco3`, 17 of 17 in 1,116 s (beside
an ASAP7 detailed route). The two function runs go one after the
other, because run side by side the mutation check once failed to start a
bench script ("Text file busy").

| Command | Effect |
|---|---|
| `make place KIT=asap7` | synthesis, floorplan, scan swap, placement, stitching (also `KIT=ihp`) |
| `make final KIT=asap7` | clock tree, routing, ECO on the routed database (on ASAP7 a second ECO round, `eco2`, on parasitics extracted from the first round's result, and a third, `eco3`, that rebuilds the reset net's repair buffers as a balanced tree), final database and GDS |
| `make signoff` | both levels to GDS, the own checks below, and `signoff run` on each level (`LEVELS=ihp` for one; `NUM_CORES_asap7=8 NUM_CORES_ihp=6` for threads by level; `RECORD=1` has `signoff run --record` write `runs/signoff.csv`, `RELEASE=1` applies the release bars with `--release` and compares the figures with that file, so it runs without `RECORD=1`) |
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
| `make synth-timing KIT=ihp` | slow-corner timing of the synthesized netlist by path class, with each worst path's depth in cells |
| `make parent-check KIT=asap7` | the level's abstract and models in a small parent (four instances in R0 and MX on ASAP7, one on IHP), placed, globally routed and timed; `make parent-check-fails` feeds it broken inputs |
| `make read-stage-bench` | the extra bench on the RTL at both kits' clocks: segment reads against estimator write-backs, core reset sweep |
| `signoff run signoff/ortalis_asap7.toml` | the whole sign-off of one level |

Each flow stage keeps a stamp with a hash of its inputs and settings, and
runs again only when that hash changes. `build/` holds all results and is
not committed.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/`, `tb/`, `tests/` | reference model, testbench, model checks, four-state check, extra bench |
| `constraints/` | one SDC per kit, with the `func` and `shift` modes |
| `flow/` | flow settings by stage and kit, and the hook scripts |
| `scripts/` | scan swap and stitching, slice placement, checks, pictures |
| `signoff/`, `designs/` | sign-off configuration, the specification's limits, open items |
| `doc/` | specification, interface, design review, verification plan |
| `runs/` | table of runs and a record of each run that decided something |
| `views/` | pin-order files of both levels, as `make views` writes them |

# Ortalis-CAL

Ortalis-CAL is the skip-and-fill background calibrator of a two-step
subranging ADC. Once per programmable skip period it has the ADC convert a
known reference instead of the input, fills the missing sample with a linear
prediction, and uses the reference conversion to correct that segment's offset
and gain. It delivers one calibrated sample per core cycle at a fixed latency
of 12 cycles. One SystemVerilog RTL is hardened flat twice: level
`ortalis_asap7` on ASAP7 at 1.125 GHz and level `ortalis_ihp` on IHP SG13G2
at 183 MHz.

**Status: release 1.1 (commit a476876) is the signed-off release:
`ortalis_asap7` and `ortalis_ihp` gave SIGNOFF PASS under the release bars
in its release run (run R8, record `runs/r8_release.rst`). Release 1.2,
which builds the nets of many loads as balanced trees at placement, is not
yet signed off (see "Release 1.2" below).** Release 1.0 (commit 82d9c6d)
had `ortalis_asap7` signed off and `ortalis_ihp` open on setup (-0.94 ns on
1,379 endpoints at the slow corner).

Release 1.1 revises the RTL for that open item (section 9 of the
specification): a register stage on the configuration read (commit ee42a00,
reviewed in `doc/design_review.rst` section 5, with an extra bench for its
finding R2). The IHP flow keeps prefix adders in synthesis, holds design
repair to a fifth of the Liberty slew and capacitance limits, shares tie
cells, sizes for setup in its ECO, places every pin at its committed
pin-order file and spreads its placement within the fences (run record R6).
The ASAP7 flow of release 1.1 adds two ECO rounds on the routed database
(run records R7 and R8): `eco2` repairs hold and sizes for setup on
parasitics extracted from the first round's result, and `eco3` replaces
the reset net's repair buffers in series (5 and 9 deep, 0.60 ns) by a
balanced tree. Release 1.1 stays buildable from its commit.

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

The picture shows the ASAP7 block of release 1.2's flow (run R10, commit
5935437), west at the left, M2 to M7 with the M8 and M9 straps.
`doc/images/ortalis_asap7_placed.png` shows its placement with a legend of
the units (the level and segment tables as arrays at the west edge, the
predictor's tap bands in the middle, the output strip at the east edge) and
`doc/images/ortalis_asap7_congestion.png` its global-route usage per layer.
`doc/images/ortalis_ihp_placed.png`, `ortalis_ihp_congestion.png` and
`ortalis_ihp_routed.png` show the IHP block of the build of b0d86c5 in the
same way. All six come from `make pictures` on those builds.

## Release 1.2

Release 1.2 takes its timing from placement instead of net-by-net repair
after routing. Design repair, and ABC on ASAP7, strung the buffers of a net
of many loads in series along its Steiner tree (18 deep on `scan_en`, 16
on the segment table's read select, 11 on a write strobe of 1,258 loads in
the release 1.1 flow's ASAP7 placement). The changes:

* Every net of more than 32 loads whose buffers stand deeper than a
  balanced tree and its wire need is rebuilt as a bisection tree ahead of
  legalization (`scripts/fanout_tree.tcl`, leaves of 32 loads on ASAP7 and
  8 on IHP, the top buffer at the driver), on both kits by the same
  scripts: after design repair on ASAP7, after the placement spread on IHP.
  `make check` holds every net to the depth rule of
  `scripts/buffer_depth.tcl`, which the release 1.1 flow fails (46 ASAP7
  and 111 IHP nets at placement, run record R9).
* The tool's gain buffering (`repair_design -pre_placement`) was tried
  first and made 7,277 buffers and deeper strings (run record R9).
* On ASAP7 the worst path at global route moved from the segment table
  (-102.6 ps before repair) to the predictor's partial sums (-29.2 ps), so
  no register is duplicated in the RTL.
* Stage `eco3` is retired, ASAP7 runs one ECO round, and the ECO rounds size
  for setup without pin swaps, cloning or buffer removal, whose nets kept
  their old parasitics. ASAP7 repairs setup to 40 ps at global route and to
  30 ps in its ECO round.
* On IHP the held read registers of the segment and level tables are placed
  beside their table's read driver (`flow/ihp/place_held.tcl`): in the
  first build of release 1.2 three of them sat beside `read_data`, 420 um
  from the table, and the ECO round read setup -0.049 ns on one of them
  (run record R10).
* The RTL holds only the information bits of each read value (design
  review R5, `u_access` from 319 to 223 flops) and corrects the comment of
  R4. The RTL freeze moves to commit 91db85c.
* The read review bench (`make read-review-bench`) is committed and found
  that four core cycles of `fab_rst_n` do not hold at a core period 1.2
  times the fabric period; interface section 5.3 now asks six above a ratio
  of 1 (design review R9).
* `scripts/size_core.tcl` counts one tie cell for every eight IHP tie loads.

Both levels of release 1.2's flow are signed off, and its release run is
still to come. Run R10 (`RECORD=1 make signoff` in a clean clone of commit
5935437, build folder empty) gave ASAP7 +13.0 ps at placement with ideal
clocks (release 1.1 flow: -32.6 ps) and +40.0 ps after the global-route
repair, a detailed route of 13,725 s on 8 threads, and one ECO round.
`LEVELS=asap7 RECORD=1 make signoff` on that build gave SIGNOFF PASS for
`ortalis_asap7` (27 checks, every own check passed with the depth check on
the final database): setup +34.4 ps, hold +2.3 ps, cell area 6,121 um2,
power 17.55 mW, the whole ASAP7 build 5 h 36 min. Its IHP level missed
(the ECO round's extraction read -0.049 ns on `segment_held[0]`, and
`scan_en` failed the depth rule), which commits 40fb73d to b0d86c5 mend. An
IHP build of b0d86c5 from an empty folder, under `LEVELS=ihp RECORD=1 make
signoff`, gave SIGNOFF PASS for `ortalis_ihp` (28 checks, every own check
passed): setup +0.096 ns, hold +0.098 ns, cell area 878,641 um2, power
80.18 mW. The ASAP7 stage inputs of 5935437 equal those of b0d86c5, and
`runs/signoff.csv` holds both records (run record R10). The tables below
stay those of release 1.1 until release 1.2 has its release run.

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

Items that release 1.1 left open and that release 1.2 takes up: the
serial repair-buffer strings (trees at placement and the depth check), the
ECO rounds' pin swaps on parasitics that they cannot update (setup is now
sized only), the review's items R4 and R5 (commit 91db85c), and the tie
count of `scripts/size_core.tcl`. A rebuild of commit 165fb73 from an empty
build folder was reported with release 1.1's figures and SIGNOFF PASS under
`--release` on both levels (ASAP7 in 7 h 9 min on 8 threads); it is not
among the run records of this repository.

Open:

* Release 1.2: `RELEASE=1 make signoff` from a clean clone whose build
  folder starts empty, naming release 1.2 in this file and in section 9 of
  the specification, and the datasheet and views of release 1.2
  (`doc/integration.rst` still gives release 1.1's figures).
* ASAP7 hold at sign-off is +2.3 ps (release 1.1: +20.0 ps), on a path of
  the kind that the first ECO round times on old parasitics (run record
  R10); a second round (`ECO2_asap7=1`) repaired such a path in run R7.
* The ASAP7 detailed route takes about 3 to 4 hours on 8 threads, most of
  it in tail passes over a few dozen violations (run records R7 and R10).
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
the floorplan and scan check with the buffer-depth check, the slice
placement check, the scan shift simulation on both placed netlists with its
failing-netlist check, the clock report's failure on a database without a
clock tree, the Icarus four-state check and the read review bench, and ends
with a line of passed and failed counts. It took
15 min 11 s in a clean clone with an empty home on 15 cores at commit
82d9c6d (17 of 17 steps passed), and 17 of 17 at commit 133afac in 17 min
43 s, beside two flow builds (at e8cd0d1 and 4ea7701 it had failed on the
IHP placement, run record R6). At commit c8a4ff7, which adds the `tb/pending` row and stage `eco2`,
it passed 17 of 17 in a clean clone with an empty home in about 16 min 40 s,
and at commit 9f95dfc, which adds stage `eco3`, 17 of 17 in 1,116 s (beside
an ASAP7 detailed route). At commit b0d86c5, with the fanout trees, the
depth check and the read review bench, it passed 18 of 18 in a clean clone
with an empty home in 2,168 s, at a lower priority beside an ASAP7
detailed route and an IHP build. The two function runs go one after the
other, because run side by side the mutation check once failed to start a
bench script ("Text file busy").

| Command | Effect |
|---|---|
| `make place KIT=asap7` | synthesis, floorplan, scan swap, placement, stitching (also `KIT=ihp`) |
| `make final KIT=asap7` | clock tree, routing, one ECO round on the routed database (`ECO2_asap7=1` adds a second, on parasitics extracted from the first round's result), final database and GDS |
| `make signoff` | both levels to GDS, the own checks below, and `signoff run` on each level (`LEVELS=ihp` for one; `NUM_CORES_asap7=8 NUM_CORES_ihp=6` for threads by level; `RECORD=1` has `signoff run --record` write `runs/signoff.csv`, `RELEASE=1` applies the release bars with `--release` and compares the figures with that file, so it runs without `RECORD=1`) |
| `make views KIT=asap7` | LEF, Liberty per corner, GDS, netlist, SPEF, SDC of modes `func` and `shift` and pin-order files in `build/asap7/views/`, then the Liberty port arcs against the SDC (`scripts/port_timing.py`); the committed pin-order files are in `views/` |
| `make clock-report KIT=asap7` | clock skew and insertion delay at three corners against their targets |
| `make scan-sim KIT=asap7` | scan shift simulation through every chain of the final netlist |
| `make correlate KIT=ihp` | worst setup slack of one database (`CORRELATE_ODB=`) from placement and global-route estimates and from extraction with sign-off's capacitance factor |
| `make pictures KIT=asap7` | placed picture with unit legend, global-route congestion map per layer and, with a GDS, the routed picture in `doc/images/` |
| `make check KIT=asap7` | outline, utilization, pin sides, layers, chains, supplies, SLVT share, then `make check-depth`: the buffer strings of every net of more than 32 loads against the rule of `scripts/buffer_depth.tcl` (`CHECK_ODB=` for another stage) |
| `make check-slices KIT=asap7` | tap-array registers against their sites |
| `make -f tb/Makefile bench` | the twelve testbench runs on the RTL |
| `make -f tb/Makefile fill-error` | fill error of the model in both bands |
| `make -f tb/Makefile xcheck` | four-state check of the control outputs |
| `make synth-timing KIT=ihp` | slow-corner timing of the synthesized netlist by path class, with each worst path's depth in cells |
| `make parent-check KIT=asap7` | the level's abstract and models in a small parent (four instances in R0 and MX on ASAP7, one on IHP), placed, globally routed and timed; `make parent-check-fails` feeds it broken inputs |
| `make read-stage-bench` | the extra bench on the RTL at both kits' clocks: segment reads against estimator write-backs, core reset sweep |
| `make read-review-bench` | the read review bench at both kits' clocks: reads of every table against its contents after E - 1, stamps, busy, resets in each cycle of a transfer, clock ratios 1.2 and 1.5, and a four-state run in Icarus; `make read-review-bench-fails` runs it on four mutants of the read stage, each of which must fail |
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

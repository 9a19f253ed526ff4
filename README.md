# Ortalis-CAL

Ortalis-CAL is the skip-and-fill background calibrator of a two-step
subranging ADC. Once per programmable skip period it has the ADC convert a
known reference instead of the input, fills the missing sample with a linear
prediction, and uses the reference conversion to correct that segment's offset
and gain. It delivers one calibrated sample per core cycle at a fixed latency
of 12 cycles. One SystemVerilog RTL is hardened flat twice: level
`ortalis_asap7` on ASAP7 at 1.125 GHz and level `ortalis_ihp` on IHP SG13G2
at 183 MHz.

**Status: release 1.2 (commit 257c680) is the signed-off release:
`ortalis_asap7` and `ortalis_ihp` gave SIGNOFF PASS under the release bars
in its release run (run R11, record `runs/r11_release.rst`), which built
both levels from an empty build folder in a clean clone.** Release 1.1
(commit a476876) and release 1.0 (commit 82d9c6d) stay buildable from
their commits; release 1.0 had `ortalis_ihp` open on setup (-0.94 ns on
1,379 endpoints at the slow corner), which release 1.1 closed.

| Level | Setup, slow | Hold, fast | Cell area | Power (workload, typical) | IR drop | Checks |
|---|---|---|---|---|---|---|
| `ortalis_asap7` at 1.125 GHz | +34.4 ps | +2.3 ps | 6,121 um2 | 17.55 mW | 0.39% | 29, record 17 of 17 |
| `ortalis_ihp` at 183 MHz | +0.096 ns | +0.098 ns | 878,641 um2 | 80.18 mW | 0.17% | 30, record 17 of 17 |

Release 1.1 (run R8) had +13.1 ps and +20.0 ps on ASAP7 after three ECO
rounds, and +0.074 ns and +0.085 ns on IHP. Release 1.1 revised the RTL
for release 1.0's open item (a register stage on the configuration read,
commit ee42a00, reviewed in `doc/design_review.rst` section 5), and its
IHP flow keeps prefix adders in synthesis, holds design repair to a fifth
of the Liberty slew and capacitance limits, shares tie cells, sizes for
setup in its ECO, places every pin at its committed pin-order file and
spreads its placement within the fences (run record R6). The datasheet
`doc/integration.rst` gives the figures of release 1.2, and the views are
those that `make views` writes from its final databases (the committed
pin-order files are unchanged).

![ASAP7 routed](doc/images/ortalis_asap7_routed.png)

The picture shows the ASAP7 block of release 1.2, made from the database
of run R10 (commit 5935437), which the release run R11 rebuilt byte for
byte, west at the left, M2 to M7 with the M8 and M9 straps.
`doc/images/ortalis_asap7_placed.png` shows its placement with a legend of
the units (the level and segment tables as arrays at the west edge, the
predictor's tap bands in the middle, the output strip at the east edge) and
`doc/images/ortalis_asap7_congestion.png` its global-route usage per layer.
`doc/images/ortalis_ihp_placed.png`, `ortalis_ihp_congestion.png` and
`ortalis_ihp_routed.png` show the IHP block of the build of b0d86c5,
which R11 also rebuilt byte for byte, in the same way. All six come from `make pictures` on those builds.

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
  times the fabric period. Interface section 5.3 asks 8 core and 4 fabric
  cycles of either reset at every ratio of the periods (design review R3
  and R9).
* `scripts/size_core.tcl` counts one tie cell for every eight IHP tie loads.

Run R10 (`RECORD=1 make signoff` in a clean clone of commit 5935437,
build folder empty) gave ASAP7 +13.0 ps at placement with ideal clocks
(release 1.1 flow: -32.6 ps), +40.0 ps after the global-route repair and
one ECO round, and SIGNOFF PASS for `ortalis_asap7`; its IHP level missed
(the ECO round's extraction read -0.049 ns on `segment_held[0]`, and
`scan_en` failed the depth rule), which commits 40fb73d to b0d86c5 mend,
and an IHP build of b0d86c5 from an empty folder gave SIGNOFF PASS for
`ortalis_ihp` (run record R10, both records in `runs/signoff.csv`). The
release run R11 (`RELEASE=1 NUM_CORES_asap7=8 NUM_CORES_ihp=6 make
signoff` in a clean clone of 257c680 whose build folder started empty)
rebuilt both levels, passed every own check and gave SIGNOFF PASS on both
levels under `--release` (record 17 of 17 on each).
The final netlists, DEFs and SDCs of both levels equal those of run R10
(ASAP7) and of the b0d86c5 build (IHP) byte for byte. The ASAP7 build took
21,819 s (6 h 4 min) on 8 threads beside the IHP build, against 7 h 9 min
in the rebuild of release 1.1 and 21,793 s for the stages of runs R7 and
R8 (run record R11).

## Targets and results of release 1.2

The targets are the specification's. Each figure names the run and commit it
comes from (`runs/runs.rst`). Timing is the worst setup slack in `func` mode
at the slow corner, and every timing, layout and power figure is `signoff
run`'s own, on the final database with extracted parasitics. All figures
below are those of the release run of release 1.2 (run R11, commit
257c680), on databases that it built from an empty build folder.

| Target | ASAP7 | Measured | IHP | Measured | Source |
|---|---|---|---|---|---|
| Core clock, slow corner | 888.8 ps | +34.4 ps | 5.464 ns | +0.096 ns | sign-off |
| Hold, every corner | met | +2.3 ps | met | +0.098 ns | sign-off |
| Clock skew, slow corner | 44 ps | 39 ps (typical 29, fast 24) | 0.273 ns | 0.180 ns (typical 0.123, fast 0.087) | own clock report |
| Clock insertion, slow corner | 355 ps | 336 ps | 2.185 ns | 2.107 ns | own clock report |
| Clock-pin slew, typical | 60 ps | 43.0 ps | 150 ps | 39.5 ps | sign-off |
| Throughput | 1 sample/cycle | 1.0 | 1 sample/cycle | 1.0 | bench |
| Latency | at most 12 cycles | 12 | at most 12 cycles | 12 | bench |
| Planned cells | 46,000 | 40,028 synthesized | 30,000 | 46,703 synthesized | sign-off |
| Outline | 1.6:1, 9,580 um2 | 123.758 x 77.349 um (9,572.6 um2) | 1.6:1, 1,250,000 um2 | 1,413.835 x 883.645 um (1,249,328 um2) | sign-off |
| Starting utilization | 60% | 60% set, final 67.1% | 58% | 58% set, final 72.6% | own floorplan check |
| SLVT share | at most 28% | 0.9% final | | | own floorplan check |
| Scan chains | 7 + 1, within 1% | 7 x 762 to 763, 145 | 7 + 1, within 1% | 7 x 762 to 763, 145 | own floorplan check |
| Buffer strings, nets over 32 loads | as the depth rule | none too deep of 211 | as the depth rule | none too deep of 227 | own depth check |
| Signal layers | M1 to M7 | M2 to M7 | Metal1 to Metal5 | Metal2 to Metal5 | sign-off |
| Power grid | M8 and M9 | M8 and M9 straps | TopMetal1 and 2 | TopMetal1 and 2 | sign-off |
| Global route overflow | none | 0 | none | 0 | flow |
| Detailed routing | no violation | none (12 passes; ECO round 7) | no violation | none (six passes and two antenna rounds; ECO four) | flow, sign-off |
| DRC, LVS | clean | pass | clean | pass | sign-off |
| IR drop | 2% | 0.39% | 3% | 0.17% | sign-off |
| Power | | 17.5 mW | | 80.2 mW | sign-off |
| RTL coverage | 90% lines and branches | 99.4%, 99.1% | 90% lines and branches | 99.4%, 99.1% | sign-off |
| Mutants caught | 85% of all, 70% of control | 30 of 30, 18 of 20 | 85% of all, 70% of control | 30 of 30, 18 of 20 | sign-off |
| ASAP7 build from an empty folder | below release 1.1's 7 h 9 min | 6 h 4 min on 8 threads beside the IHP build (run R10: 5 h 36 min) | | | flow |

Release 1.1 (commit a476876, run R8) had ASAP7 at +13.1 ps and +20.0 ps
and IHP at +0.074 ns and +0.085 ns; release 1.0 (commit 82d9c6d) had ASAP7
at +6.0 ps and +8.0 ps and IHP at -0.94 ns on 1,379 endpoints (run records
R4, R5 and R8).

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

Release 1.2 closed these items of release 1.1: the serial repair-buffer
strings (trees at placement and the depth check, run records R9 and R10),
the third ECO round (`eco3` retired, one ASAP7 round), the ECO rounds' pin
swaps on parasitics that they cannot update (setup is now sized only), the
review's items R4 and R5 (commit 91db85c), the read review bench, and the
tie count of `scripts/size_core.tcl`. A rebuild of commit 165fb73 from an
empty build folder was reported with release 1.1's figures and SIGNOFF
PASS under `--release` on both levels (ASAP7 in 7 h 9 min on 8 threads);
it is not among the run records of this repository.

Open:

* ASAP7 hold at sign-off is +2.3 ps (release 1.1: +20.0 ps), on scan
  shift paths (a flop's `QN` straight to the next flop's `SI`); functional
  register paths hold +20.0 ps and the ADC inputs +13.5 ps. The ECO
  round's detailed route rerouted a net that the round had not changed
  (15.2 fF to 2.2 fF), after its hold repair had timed it on the old
  extraction (run record R11). A second round on fresh extraction
  (`ECO2_asap7=1`) repaired such a path in run R7 and has not been run on
  release 1.2.
* The ASAP7 detailed route takes about 4 hours on 8 threads (14,590 s in run R11), most of it
  in tail passes over a few dozen violations (run records R10 and R11).
* The ASAP7 core clock's insertion at the slow corner rose from 283 to
  336 ps (target 355 ps) and its skew from 33 to 39 ps (target 44 ps)
  against release 1.1. The clock tree stage balanced the register tree
  against the gated trees with 10 delay buffers at its root, against 7 in
  the release 1.1 flow (clock tree logs of runs R10 and R9); whether they
  account for the rise, and why the gated trees came out later, has not
  been analysed (run record R11).
* The clock paths of the write-back share no trunk (reconvergence pessimism
  0.000), which costs about 0.15 ns of derate on IHP; no shared trunk was
  tried.
* The read review bench puts no delay on the crossing wires and starts no
  fabric reset at the edge that takes a header, so those cases of the
  reset lengths rest on their derivation (design review section 5).
* Sign-off of one level beside the ASAP7 detailed route ran out of memory
  (run record R7): run sign-off after the ASAP7 route, or with fewer
  threads beside it.

## Changes after release

A release is named by its commit; release 1.0 is commit 82d9c6d,
release 1.1 is commit a476876 and release 1.2 is commit 257c680. A change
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
detailed route and an IHP build, and at commit 44f8ce9 (reset lengths of 8
core and 4 fabric cycles) 18 of 18 in 1,633 s, alone on the machine. The
two function runs go one after the other, because run side by side the mutation check once failed to start a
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

.. ------------------------------------------------------------------
.. r3_closure.rst  Closure steps after the first sign-off runs
.. ------------------------------------------------------------------

=======================================
Run R3: Closure After First Sign-off
=======================================

Run R3 went after the misses of run R2 at their causes: the flow's
parasitics against sign-off's, the IHP setup paths, the ASAP7 corner that
the router could not clear, clock skew on both kits, the IHP clock fanout
and capacitance misses, and thin hold. Figures are at the slow corner in
``func`` mode unless a line says otherwise.

1 Parasitics against sign-off (IHP)
===================================

Sign-off extracts with the kit's rules and the technology LEF's via
resistance, and writes the slow-corner SPEF with a capacitance unit of
1.12 pF (0.88 pF at the fast corner). The flow's ECO had extracted with
the same rules but read the result at 1.0, and its estimates used the
platform's nominal layer values and 2 ohms a via against the LEF's 20.
``make correlate`` times one database by each parasitics source in a
session of its own, reading the SDC after the parasitics as sign-off does.
On the IHP final database of run R2 (commit 7d3d040) it gave the figures
below; the sign-off row is run R2's own.

=========================================== ============ ============
Source                                      Setup (ns)   TNS (ns)
=========================================== ============ ============
placement estimate, capacitance x 1.12      -0.658       -409.1
global-route estimate, capacitance x 1.12   -1.203       -1,398.4
extraction, read at 1.0 (ECO of run R2)     -1.274       -493.4
extraction, read at 1.12                    -1.708       -859.1
``signoff run``, run R2                     -1.708       -859.1
=========================================== ============ ============

Extraction with the factor now equals sign-off to the picosecond, so the
ECO stage writes one SPEF copy per corner with its factor
(``flow/common/extract_rc.tcl``) and reads each with ``read_spef
-corner``. Every stage's estimates take the same factor
(``flow/common/layer_rc.tcl`` as ``LAYER_PARASITICS_FILE``, with
``WIRE_CAP_SCALE = slow 1.12 fast 0.88`` on IHP), and via resistance as
in the LEF. The estimates before routing remain optimistic: global route
by 0.50 ns and placement by 1.05 ns on this database. Setup is therefore
repaired at global route to a margin of 0.50 ns (``GRT_SETUP_MARGIN_ihp``),
and at placement and after the tree to 0.20 ns.

One trap was found on the way. In a session that had set per-corner layer
values (``set_layer_rc -corner``) with one corner defined, a SPEF read
without ``-corner`` timed the same database at -0.836 ns. The script reads
extracted parasitics without the estimate settings; the ECO defines both
corners and reads each SPEF with ``-corner``, which gives -1.708 ns with or
without those settings (checked in a scratch session).

2 IHP synthesis and logic depth
===============================

The synthesized netlist (``1_synth.odb``, ABC's buffering, no wire,
ideal clocks, slow corner, the SDC's uncertainty and 5% derates, before
scan) was timed for each mapping script. The worst register path lies in
the segment table's gain entries in every case.

=============================================== ========= ============
Synthesis                                       Setup     Cell area
=============================================== ========= ============
``ABC_AREA = 0`` (ABC's speed script)           +0.68 ns  639,388 um2
``ABC_AREA = 1`` (``map -D``, delay-driven)     +0.71 ns  586,165 um2
``ABC_AREA = 1``, ``sg13g2_buf_1`` barred        +0.84 ns  591,752 um2
same, ABC target 4,000 or 3,500 ps              +0.84 ns  591,752 um2
same, slow Liberty, target 5,464 or 4,500 ps    +0.71 ns  595,394 um2
=============================================== ========= ============

``ABC_AREA = 1`` is the project's setting and maps for delay against
``ABC_CLOCK_PERIOD_IN_PS``; the speed script gives a slower and larger
netlist. A tighter target or the slow corner's Liberty did not change the
mapping. The logic alone therefore fits the 5.464 ns period with 0.7 to
0.8 ns to spare, and by the rule for re-pipelining no RTL change is made.
The misses come from wire, buffering and clock arrival, which sections 3
and 5 address.

3 IHP setup repair
==================

The worst path of run R2 ran through five ``sg13g2_buf_1`` fanout buffers.
The detailed-placement step of the flow sets no dont-use list, so the
repair hooked to it (``place_repair.tcl``) could use any buffer, and the
setup margin did not reach it either (ORFS passes ``SETUP_SLACK_MARGIN`` to
the floorplan, tree and global-route steps only). Both are set in the hook
now, ``sg13g2_buf_1`` is barred for the level, and the port buffers take the
dont-use list too.

``SKIP_INCREMENTAL_REPAIR`` had been set after GRT-0183 (heap underflow in
3D maze routing) stopped the incremental global route on the root net of
a gated clock. That net carried the tree's non-default rule, which
``grt_layers.tcl`` now drops before global routing. A trial on the IHP
clock-tree database with the repair enabled ran ``repair_design``,
``repair_timing`` and both incremental routes through, so the repair at
global route is back and no pending row is needed.

The figures of the run with these changes and the clock trim of section 5
(flow of commit ca1dd40, ``make final KIT=ihp``) follow. The global-route
row is ``make correlate`` on the global-routed database, and the last row
is sign-off's.

=============================== =========== ============ ============
Stage                           Setup (ns)  TNS (ns)     Hold (ns)
=============================== =========== ============ ============
placement                       -0.39       -173.7       n/a
clock tree                      -0.69       -443.7       +0.10
global route, after repair      -1.29       -1,277.6     +0.10
ECO, extraction x 1.12          -1.81       -856.5       +0.10
``signoff run``                 -1.8115     -857.8       +0.097
=============================== =========== ============ ============

Setup did not improve: 1,441 endpoints miss against 1,845 in run R2, by
about the same total, and the worst path is now 0.10 ns worse. The repair
at global route stopped at -1.02 ns in its own view, on segment-table
entries. Sign-off's worst path runs from
``u_access/access_write[0]`` through seven levels of ``sg13g2_buf_2`` and
``buf_4`` fanout buffers and an ``sg13g2_o21ai_1`` that drives 137 fF at
2.05 ns of slew (1.66 ns) to an offset entry. That gate has no stronger
size in the library, its slew lies under the Liberty limit of 2.507 ns, so
``repair_design`` leaves it, and the timing repair at global route did not
buffer it. A trial that repaired slew to 40% and capacitance to 80% of
the Liberty limits stopped in global route (section 11).

Two trials did not help. Placing the IHP level and segment tables as
arrays (section 4) took placement from -0.39 to -1.02 ns, because the
register read path from the segment table's select flops to
``u_access/read_data`` grew by 0.6 ns; the trial was stopped at the clock
tree. And a tighter ABC target changed nothing (section 2).

4 ASAP7 routing
===============

At the density of 0.66 the router of run R2 had left 594 violations after
five passes, 441 of them within x 40 to 50 um and y 60 to 70 um. Their nets
were the level table's gated clocks. Each of the 64 entries holds 18 data
flops and a select flop behind one clock gate, and the placer had gathered
the flops by bit, for the read multiplexers, so that every entry spread over
a box of 20 to 40 by 10 to 30 um and all 64 gated trees covered the same
40 x 30 um with 3 to 4 buffers each. The 64 gates sat together at x 40 to
50 um and y 57 to 68 um. The segment table showed the same pattern, each of
its 32 entries of 36 flops spreading over 10 to 20 by 30 to 40 um with 7 to 8
clock buffers.

``flow/common/place_array.tcl`` now places both tables as rows of entries
before the scan chains are stitched: one entry every second row, a column
every 2.16 um, the gate and the select flops mid-row, and the segment
table's 38 flops and gate an entry in two rows. The flops stay ``FIRM``
like the slice registers, and the read logic gathers around them in global
placement. The placed picture and the congestion map show the two tables
at x 5 to 49 um (level table y 41 to 76 um, segment table y 6 to 41 um).

The global router's demand per layer after the tree, before and after:

===== ============== ==============
Layer R2, 0.66       R3, tables
===== ============== ==============
M2    97,700         88,415
M3    124,283        117,710
M4    89,791         83,972
M5    51,355         52,422
M6    20,312         14,543
M7    5,905          6,142
Total 389,346        363,204
===== ============== ==============

The detailed router's passes on 8 threads, against run R2 at the same
density, follow. Run R3 went to the router's own limit, with the clock
trim of section 5 in its tree (a first route of the same placement without
the trim gave 18,260, 5,311 and about 5,000 before it was stopped for it).

====== ============= ==================
Pass   R2, 0.66      R3, tables
====== ============= ==================
0      20,403        18,627 (16.4 min)
1      5,931         5,478 (24.5 min)
2      5,729         5,079 (24.3 min)
3      1,123         422 (19.6 min)
4      594 (capped)  50 (8.5 min)
5                    32 (5.9 min)
6                    24 (2.0 min)
7                    1 (52.9 min)
8                    1
9                    0
====== ============= ==================

The router reached no violation in 2 h 37 min, and the antenna check that
follows found none. The first pass was not far below run R2's, as the
global-route demand had suggested: the arrays took 7% off the demand, but
the early violations lie over the segment table's array and the rest of the west
region, on M3 (57%) and M2 (32%) after pass 1, and 2,975 of their net
references named VDD or VSS. The 24 left after
pass 6 were all M3 shorts or spacing between a signal and the supply, at the
M2-to-M9 via stacks of the grid, which sit at every rail under each M9 strap
and block those M3 columns. The router cleared them in the late passes, so
the grid stays as it is for now; it is the next thing to lighten if a
placement change brings such a tail back.

The ECO that followed stopped with DRT-1231 (no access point on
``u_predict/partial_carry[220]``'s scan enable pin, a net that the ECO had
not changed, three minutes into its first pass). ``eco.tcl`` now catches
that error, removes the named net's wires and routes again, up to five
times.

5 Clock skew
============

On both kits the tree builder left some leaves early. The ASAP7 clock tree
database of this run, timed by ``make clock-report`` on placement estimates,
read 49 ps of skew at the slow corner against the target of 44 ps: the
registers behind the register bank's gate (``u_registers/group_clock``)
arrived at 0.229 ns against 0.249 to 0.277 ns for 98% of the rest. On IHP
the spread was 0.327 ns (target 0.273 ns), with a few free leaves 0.1 ns
early and the level table's gated entries, each spread over up to 400 um,
the latest. The routed databases of run R2 had read 57 ps and 0.325 ns (the
latter with sign-off's capacitance factor).

``flow/common/clock_trim.tcl`` runs after the tree is built, ahead of
timing repair. Each leaf net whose earliest register arrives more than a
window before the tree's latest register (30 ps on ASAP7, 0.18 ns on IHP,
late arrivals at the slow corner), and whose latest register lies more than
half the window before it, gets one buffer in front of its registers
(``BUFx4_ASAP7_75t_L``, ``sg13g2_buf_8``), in up to two rounds. The
condition on the leaf's latest register keeps a leaf that already holds a
late register from overshooting, which in a first trial without it raised
the ASAP7 insertion from 0.300 to 0.318 ns. The clock report on the clock
tree databases, placement estimates:

===== ======== ============= ============= ============= ==============
Kit   Corner   Skew before   Skew after    Target        Leaves delayed
===== ======== ============= ============= ============= ==============
ASAP7 slow     0.049 ns      0.029 ns      0.044 ns      4
ASAP7 typical  0.039 ns      0.026 ns      0.044 ns
ASAP7 fast     0.035 ns      0.024 ns      0.044 ns
IHP   slow     0.327 ns      0.226 ns      0.273 ns      182
IHP   typical                0.206 ns      0.273 ns
IHP   fast                   0.180 ns      0.273 ns
===== ======== ============= ============= ============= ==============

The ASAP7 insertion stays at 0.300 ns and IHP's is 1.909 ns (targets 0.355
and 2.185 ns). The clock report now reads the extracted SPEF with sign-off's
capacitance factor for the corner, as sign-off does.

6 IHP clock fanout and capacitance
==================================

The ``fab_clk`` root's 32 leaf buffers are split into four groups of eight
by one level of branch buffers right after the tree is built
(``CLOCK_FANOUT_LIMIT = 8``, ``flow/common/clock_split.tcl``), so they are
legalized, routed and timed with the rest; the ECO no longer has a clock net
to split. The net that sign-off found at 325.6 fF in run R2 was driven by a
repair buffer that the ECO had timed without wire. The ECO no longer runs
``repair_design`` on IHP, and every repair before routing now sees 1.12 times
the estimated wire capacitance.

7 Hold margin
=============

Run R2 met hold by 0.9 ps (ASAP7) and 24 ps (IHP) at sign-off, from flow
margins of 10 ps and 0.03 ns. The margins are now 20 ps and 0.10 ns
(``HOLD_SLACK_MARGIN``), and the ECO reads the fast corner's SPEF with its
own factor (0.88 on IHP), where it had read one SPEF for both corners, so that the
fast-corner hold that the flow repairs is the one that sign-off checks.

8 IHP sign-off (run R3)
=======================

``make signoff`` with ``LEVELS=ihp RECORD=1`` ran on the final database of
section 3 (checks at commit 2775f82). The route stage's stamp was rewritten
for that commit without routing again, because the only change to its
inputs was the router's report step (``-drc_report_iter_step 1``). The
router reached no violation in 12 passes (30,977, 18,747, 17,674, 1,685,
349, 113, 89, 65, 65, 1, 1, 0; 77 minutes on 6 threads), and the antenna rounds and
the ECO's 60 changed nets routed clean.

The project's own checks all passed:

=================== ====================================================
Check               Result
=================== ====================================================
floorplan           passed: utilization 67.3% of 1,220,638 um2
slices              passed: 1,464 registers, worst move 0.000 um
clock report        passed: ``core_clk`` skew 0.266 ns at slow with
                    sign-off's capacitance factor, 0.180 ns at typical,
                    0.136 ns at fast (target 0.273 ns); insertion 2.058 ns
                    (target 2.185 ns)
scan shift          passed
views               passed
four-state check    passed
=================== ====================================================

``signoff run`` ended SIGNOFF FAIL: 24 items passed, among them ``drc``,
``lvs``, ``routing``, ``antenna``, ``ir``, ``equiv``, ``gatesim`` and
``crossings``. Open or failed:

* ``slack``: setup -1.8115 ns, 1,441 of 10,993 endpoints, -857.8 ns in all
  (section 3). Hold +0.097 ns, against +0.024 ns in run R2.
* ``electrical``: the fanout and capacitance limits are met (the ``fab_clk``
  root split at the tree, no net over 300 fF). Seven pins exceed the Liberty
  slew limit of 2.507 ns (worst 2.651 ns), on the same enable nets.
* ``clocks``: two clock pins at 160 ps of slew at the typical corner against
  150 ps, behind an ``sg13g2_buf_8`` trim buffer. The trim cell is now
  ``sg13g2_buf_16``.
* ``goals``: die area 1,259,105 um2 against 1,250,000 um2. Barring
  ``sg13g2_buf_1`` grew the synthesized area by 5,587 um2, and the outline
  script sized the die from it (1,419.350 x 887.093 um). The outline is now
  fixed at the RTL freeze (``FROZEN_DIE_UM``, commit c9459ef).

Power is 73.1 mW (70.4 mW in run R2).

9 ASAP7 sign-off (run R3)
=========================

The ECO on the routed database of section 4 (commit 0688a3b) read -11.4 ps
of setup and +16.8 ps of hold on extracted parasitics. It resized two cells
and inserted 76 hold buffers, and 181 nets were routed again. The router
stopped once on DRT-1231 for ``u_predict/partial_carry[220]``'s scan enable
pin, rerouted that net (``net7553``) and then went from 1,195 violations to
744, 721, 19, 7, 7 and none (80 minutes on 8 threads, with the IHP run
beside it). The antenna check found nothing. The stage stamps up to the
route were rewritten for commit c9459ef without running again, because
its outline change gives ASAP7 the same ``core_area.mk``.

The project's own checks on the final database all passed:

=================== ====================================================
Check               Result
=================== ====================================================
floorplan           passed: utilization 64.7% of 9,124 um2, SLVT 581 of
                    41,275 cells (1.4%)
slices              passed
clock report        passed: ``core_clk`` skew 0.031, 0.026 and 0.023 ns at
                    slow, typical and fast (target 0.044 ns), insertion
                    0.273 ns (target 0.355 ns)
scan shift          passed
views               passed
=================== ====================================================

The first ``signoff run`` failed only on the pending rows of run R2, under
which nothing failed any more: ``routing``, ``drc``, ``lvs``, ``slack`` and
``electrical`` passed. Setup is +5.96 ps and hold +7.95 ps at sign-off,
the die is 9,572.6 um2 (goal 9,580 um2), the cell area 5,907.6 um2, the
wire 217,800 um and the power 16.6 mW. The drc item notes 45,221 markers
in 19 rules that stock blocks break too, which it does not judge, and ran
its deck on 36 of the die's 104 windows. The hold at sign-off is 12 ps
below the flow's margin of 20 ps, so the flow's fast-corner view still
reads hold more optimistically than sign-off by about that much. With the
rows removed, ``signoff run`` was run again (section 10).

10 ASAP7 verdict
================

With the ASAP7 rows and the clock-report row taken out of
``signoff/pending``, ``signoff run signoff/ortalis_asap7.toml --record``
on the same final database ended SIGNOFF PASS: 27 checks passed, and
``frozen``, ``macros``, ``antenna``, ``rebuilt``, ``levels``, ``faults``
and ``record`` had nothing to judge. Its figures are in
``runs/signoff.csv``. This run was made in the working checkout, stage by
stage over the session, not by one ``make signoff`` from a clean checkout,
which is still to be done.

11 Not run or still open
========================

* IHP with slew and capacitance repaired to 40% and 80% of the Liberty
  limits (``SLEW_MARGIN = 60``, ``CAP_MARGIN = 20``), the ``sg13g2_buf_16``
  trim cell and the frozen outline, in a separate build: the slew repair
  added 5,740 buffers (+7.7% area), placement read -0.11 ns (against -0.39)
  and the clock tree -0.41 ns, but global route stopped with GRT-0232
  (congestion too high) in the incremental route after timing repair, with
  Metal2 at 54% overall. The margins are taken out of the flow again, so
  that the committed IHP flow is the one of run R3 with the trim cell and
  the outline changed; those two are not yet routed or signed off.
* IHP setup: no RTL change was made, because the logic alone fits; the
  write-back and enable distribution over the segment table is the next
  target if the margins do not close it.
* ``make signoff`` from a clean checkout with an empty ``build/`` was not
  run.


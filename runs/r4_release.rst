.. ------------------------------------------------------------------
.. r4_release.rst  Release build from a clean checkout, IHP trials
.. ------------------------------------------------------------------

=====================================================
Run R4: Release Build From a Clean Checkout
=====================================================

Run R4 built both levels from a clean clone, with ``build/`` linked to an
empty folder, and ran ``make signoff`` on the result. Beside it, five IHP trials went after the
setup misses of run R3 in the flow. Figures are at the slow corner in
``func`` mode unless a line says otherwise.

1 Build
=======

The clone was made at commit c772718, and ``make final KIT=asap7
NUM_CORES=8`` started at once. Two runs of that commit's IHP flow follow in
section 3. The clone was then moved to commit c48994b, which changes only
``flow/ihp/route.mk`` and this record, so no ASAP7 stage input changed
(stage stamps hash the inputs' content, ``Makefile``). ``make signoff`` ran
once for each level, with ``LEVELS=asap7`` and ``LEVELS=ihp``, and
``RECORD=1``. Each found its level's final database up to date and ran the
own checks and ``signoff run``.

The ASAP7 stages took the times below (seconds, 8 threads).

====== ====== ========= ====== ==== ===== ====== ===== =====
yosys  synth  floorplan place  cts  grt   route  eco   final
====== ====== ========= ====== ==== ===== ====== ===== =====
86     22     74        371    169  412   9,361  4,673 161
====== ====== ========= ====== ==== ===== ====== ===== =====

The router's passes left 18,627, 5,478, 5,079, 422, 50, 32, 24, 1, 1 and
no violations, the ECO inserted 14 buffers and 76 hold buffers, resized two
cells, and stopped once on DRT-1231 at the same pin as in run R3
(``u_predict/partial_carry[220]``, scan enable). It routed that net again
and then cleared 1,195, 744, 721, 19, 7 and 7 violations to none. Every
figure of the database equals run R3's, to the picosecond of slack.

2 IHP trials
============

Sign-off's worst IHP paths of run R3 end in the segment table. The table
holds 32 entries of an 18-bit offset and an 18-bit gain, each entry behind
its own clock gate. The table below groups the misses by launch and
capture, with the worst slack and the failing endpoints of each group in
``signoff run`` of run R3 (smaller groups are left out).

=================================================== ========== =========
Launch to capture                                   Worst (ns) Endpoints
=================================================== ========== =========
``u_access/access_write`` to segment entries        -1.81          183
segment entry selects to their own entries          -1.51           56
level entries to ``u_access/read_data``             -1.34           19
segment entries to ``u_access/read_data``           -1.15           13
``table_coarse`` to ``read_offset``                 -1.11            6
``u_estimate/step_offset`` to segment entries       -0.99          467
``u_estimate/step_gain`` to segment entries         -0.80          436
``u_update/band_negative`` to ``accumulator``       -0.64          131
``u_predict/delay_line`` to ``partial_sum``         -0.55           43
=================================================== ========== =========

The worst path spends 3.9 of its 6.3 ns of data path in fanout buffers.
Each entry's write strobe (``access_write`` and the entry's select, one
``sg13g2_nand2_1``) drives the entry's 36 data multiplexers and its clock
gate through three levels of ``sg13g2_buf_2``, and the offset enable
(``sg13g2_o21ai_1``, 137 fF, 2.05 ns of slew) through three more. On run
R3's final database the flops of one entry spread over 292 x 374 to
390 x 476 um of the table's 470 x 589 um, while one bit of all 32 entries
lies within 132 to 141 x 154 to 249 um. The placer groups the table by
bit, around each bit's read multiplexer and write data, so every entry's
enable crosses the table. The write-back paths from the estimator
have 4.7 ns of logic (the 21-bit add and saturation at m + 6) before the
fanout to the 32 entries.

Each trial ran in a build folder of its own to global route, on 3 threads,
from the committed flow with the change named. ``buf_2 barred`` adds
``sg13g2_buf_2`` to the level's dont-use list, so that repair builds fanout
trees from ``sg13g2_buf_4`` and up; ``footprint`` sets
``MATCH_CELL_FOOTPRINT = 0`` (the platform restricts sizing to cells of the
same Liberty footprint at placement and after the tree); ``TNS 100``
repairs every violating endpoint instead of the worst 20%.

======= ============================================== ============ ============ =================
Trial   Change                                         Placement    Clock tree   Global route
======= ============================================== ============ ============ =================
R4      committed flow (clean build of section 1)      -0.27 ns     -0.68 ns     -1.32 / -1.04 ns
T1      buf_2 barred, footprint, TNS 100               -0.46 ns     stopped      not run
T2      as T1, ``SLEW_MARGIN = 30``                    -0.44 ns     stopped      not run
T3      as T1, delay cells barred from buffering       -0.50 ns     -1.12 ns     not run
T4      as T3, ``SLEW_MARGIN = 30``                    -0.41 ns     -1.28 ns     not run
T5      ``PLACE_DENSITY = 0.70`` (0.78 committed)      -0.58 ns     -0.87 ns     -1.37 / -1.21 ns
======= ============================================== ============ ============ =================

The global-route column gives the repair's own figure before and after it
repairs (global-route estimates with sign-off's capacitance factor). Run
R3's flow gave -0.39, -0.69 and -1.32 / -1.02 ns on the outline of that run.

With ``sg13g2_buf_2`` barred, the weakest buffers left were the delay cells,
and repair_design used them for 4,528 of its 5,632 tree buffers in T1
(``sg13g2_dlygate4sd3_1`` 3,634, ``sd2`` 688, ``sd1`` 206), so T1 and T2 were
stopped. T3 and T4 barred the delay cells from the resize and placement
repairs and the buffers came out as ``sg13g2_buf_4``, but the larger trees
and the sizing left less room: legalization after the tree moved cells by
up to 154 um and grew the wire by 18% (9% in the committed flow), and setup
after the tree fell to -1.12 and -1.28 ns. T5 spread the cells to a density
of 0.70 to leave the tree's buffers room nearby; legalization then grew
the wire by 5% at placement, but the longer wires cost more than the room
gave. None of the trials beat the committed flow at global route, so the
flow stays as it was, and the trial scripts were not committed.

Run R3 had tried slew and capacitance margins (``SLEW_MARGIN = 60``,
``CAP_MARGIN = 20``). That run's log shows the repair at global route
starting from -1.469 ns, against -1.322 ns without the margins, before its
antenna round stopped with GRT-0232.

3 ASAP7 sign-off
================

``make signoff LEVELS=asap7 RECORD=1`` passed every step. The own checks
gave the figures below.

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
four-state check    passed
=================== ====================================================

``signoff run`` ended SIGNOFF PASS with 27 checks, and ``frozen``,
``macros``, ``antenna``, ``rebuilt``, ``levels``, ``faults`` and ``record``
had nothing to judge. Setup is +5.96 ps and hold +7.95 ps, the die
9,572.6 um2 (goal 9,580 um2), the cell area 5,907.6 um2, the wire
217,800 um and the power 16.57 mW. The first ``make signoff`` in the clone
reported ``lock`` as not applicable, because the clone did not stand beside
the specification's lock folder; every other item and figure was the same.
With the folder beside the clone it was run again, and ``lock`` passed
(2 of 2). ``runs/signoff.csv`` holds the figures, unchanged from run R3.

4 IHP route
===========

The first IHP build of commit c772718 (4 threads) stopped in global route.
After repair its antenna round found 59 violations, inserted 17 jumpers and
61 diodes, and the incremental global route that followed ended with
GRT-0232 (congestion too high), although the full route before it used
36.4% of the resources with no overflow. The same message had ended the
slew-margin trial of run R3. Commit c48994b leaves antenna repair to the
detailed router's rounds (``SKIP_ANTENNA_REPAIR = 1``), and global route
then passed in 807 s with the repair at -1.321 / -1.036 ns, as in run R3.

The detailed router (6 threads) did not converge. Its passes left 37,345,
24,307, 23,964, 6,199, 2,931, 2,103, 1,533, 1,387, 1,127, 904, 504, 395,
364, 322, 321 and 316 violations, about ten minutes a pass at the end
(run R3: 30,977 in pass 0 and none after 12 passes). Of the last 316, 219
are shorts and 97 spacing violations, 270 of them on Metal2 within x 100 to
400 um and y 600 to 800 um, over the segment table. The run was stopped
after 3 h 14 min, so run R4 has no IHP final database and no IHP sign-off.
On the global-routed database the cells in that window fill 97.3% of its
area (3,553 cells, 24 of them trim buffers), against 96.1% in run R3,
which routed. The window lies in the west fence, where the table's flops,
multiplexers and repair buffers are packed far above the placement target
of 0.78. Besides the outline, this build differs from run R3 in the trim
cell (``sg13g2_buf_16`` for ``buf_8``) and in the antenna repair, which now
inserts no jumpers or diodes before the router. Room over the table
(padding or a partial blockage in that window) is the first change to try;
it was not run.

5 Not run or still open
=======================

* IHP is not signed off. Its best whole sign-off is still run R3's on the
  outline before the freeze (setup -1.81 ns, seven slew pins, two clock
  pins at 160 ps, die 1,259,105 um2). The frozen outline gives
  1,413.834 x 883.646 um (1,249,326 um2) but has no routed database yet.
* IHP setup needs a change in the RTL. Six flow attempts in runs R3 and R4
  (margins with repair at global route, table arrays, slew and capacitance
  margins, stronger fanout buffers with free sizing and full TNS repair,
  the same with a slew margin, lower placement density) left the repair at
  global route between -1.02 and -1.21 ns where they reached it, and the
  others were worse at placement or after the tree. The candidates are a
  registered write strobe for each segment entry (the decode moved ahead of
  ``access_write``'s register, with no change of schedule), a register
  stage between the write-back adders and the table (a schedule change
  that needs the plan's review), and the table's read staged per group of
  entries. None of these was started.
* The IHP route of section 4 needs room over the segment table (97.3% of
  the window filled) before it is run again.

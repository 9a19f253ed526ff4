.. ------------------------------------------------------------------
.. runs.rst  Table of flow runs
.. ------------------------------------------------------------------

==================
Ortalis-CAL Runs
==================

1 Table
=======

Each run that decided something is listed below, with its stage, the commit
it was made from and its main figures. Slack is the worst setup slack in
``func`` mode at the slow corner, with 5% derates and the specification's
uncertainty: at placement with ideal clocks and placement parasitics, at
global route (grt) with the built trees and global-route parasitics. Hold is
the flow's worst hold slack after the clock tree. Rows at sign-off give
``signoff run``'s own figures on the final database (extracted parasitics,
every corner; cell area of all cells but fill; rows at release are those of
the release runs under the release bars: release 1.0, commit ``82d9c6d``,
release 1.1, commit ``a476876``, and release 1.2, commit ``257c680``), and DRC
says whether its ``drc`` item found violations. Trials T11 to T13 ran
working copies of the flow scripts that commit c9ea780 then took, on the
RTL and floorplan of commit 165fb73, and T11's slack is that of the
floorplan with ideal clocks and no wires (run record R9).

=== ===== ======= ==== ========= ======== ========= ======== ======== === ===========
Run Kit   Commit  TAPS Stage     WNS      TNS       Hold     Overflow DRC Cell area
=== ===== ======= ==== ========= ======== ========= ======== ======== === ===========
P1  asap7 1e70fac 10   placement -27.5 ps -283 ps   n/a      n/a      n/a 6,030 um2
P1  ihp   1e70fac 10   placement -0.74 ns -529 ns   n/a      n/a      n/a 620,567 um2
P2  asap7 82571cf 8    placement +0.3 ps  0         n/a      n/a      n/a 5,239 um2
P2  ihp   82571cf 8    placement -0.43 ns -163 ns   n/a      n/a      n/a 569,941 um2
P3  asap7 aca6748 8    placement +2.7 ps  0         n/a      n/a      n/a 5,087 um2
P3  ihp   aca6748 8    placement -0.27 ns -110 ns   n/a      n/a      n/a 586,216 um2
R1  asap7 49f03a4 8    grt       -0.6 ps  -0.9 ps   +7 ps    0        n/a 5,087 um2
R1  ihp   1d05ecf 8    grt       -0.93 ns -985 ns   +0.03 ns 0        n/a 586,216 um2
R2  asap7 7d3d040 8    sign-off  -58.9 ps -1.31 ns  +0.9 ps  0        yes 5,699 um2
R2  ihp   7d3d040 8    sign-off  -1.71 ns -859 ns   +0.02 ns 0        no  799,009 um2
R3  asap7 ca1dd40 8    grt       +10.6 ps 0         +20.0 ps 0        n/a n/a
R3  ihp   ca1dd40 8    grt       -1.29 ns -1,278 ns +0.10 ns 0        n/a n/a
R3  ihp   ca1dd40 8    sign-off  -1.81 ns -858 ns   +0.10 ns 0        no  822,232 um2
R3  asap7 0688a3b 8    sign-off  +6.0 ps  0         +8.0 ps  0        no  5,908 um2
T3  ihp   c772718 8    cts       -1.12 ns -565 ns   +0.10 ns n/a      n/a n/a
T4  ihp   c772718 8    cts       -1.28 ns -481 ns   +0.09 ns n/a      n/a n/a
T5  ihp   c772718 8    grt       -1.21 ns -1,129 ns +0.10 ns 0        n/a n/a
R4  ihp   c48994b 8    grt       -1.04 ns -1,098 ns +0.10 ns 0        n/a n/a
R4  asap7 c48994b 8    sign-off  +6.0 ps  0         +8.0 ps  0        no  5,908 um2
T6  ihp   c48994b 8    grt       n/a      n/a       n/a      6,574    n/a n/a
R5  ihp   8f5355f 8    grt       -1.16 ns -1,220 ns +0.10 ns 0        n/a n/a
R5  ihp   7c88423 8    sign-off  -0.94 ns -706 ns   +0.10 ns 0        no  827,490 um2
R5  asap7 82d9c6d 8    release   +6.0 ps  0         +8.0 ps  0        no  5,908 um2
R5  ihp   82d9c6d 8    release   -0.94 ns -706 ns   +0.10 ns 0        no  827,490 um2
T7  ihp   a6767ae 8    grt       -0.35 ns -45.7 ns  +0.10 ns 0        n/a 708,563 um2
T8  ihp   a6767ae 8    grt       -0.51 ns -52.4 ns  +0.10 ns 0        n/a 708,563 um2
T9  ihp   a6767ae 8    grt       -0.39 ns -40.5 ns  +0.10 ns 0        n/a 713,166 um2
T10 ihp   a6767ae 8    grt       -1.00 ns -1.3 ns   +0.09 ns 0        n/a 761,798 um2
R6  ihp   72f51ec 8    grt       +0.18 ns 0         +0.10 ns 0        n/a 776,268 um2
R6  ihp   5740062 8    sign-off  +0.00 ns 0         +0.10 ns 0        no  864,852 um2
R6  ihp   12b8989 8    grt       +0.13 ns 0         +0.10 ns 0        n/a 776,268 um2
R7  ihp   c3b3d08 8    grt       +0.09 ns 0         +0.10 ns 0        n/a 776,268 um2
R7  ihp   c3b3d08 8    sign-off  +0.07 ns 0         +0.09 ns 0        no  868,934 um2
R7  asap7 c3b3d08 8    grt       +10.3 ps 0         +16.9 ps 0        n/a 5,600 um2
R7  asap7 c3b3d08 8    sign-off  -22.1 ps -413 ps   -4.7 ps  0        n/a 6,046 um2
R7  asap7 64521ff 8    sign-off  -13.0 ps -232 ps   +20.0 ps 0        n/a n/a
R8  asap7 9f95dfc 8    sign-off  +13.1 ps 0         +20.0 ps 0        no  6,063 um2
R8  asap7 a476876 8    release   +13.1 ps 0         +20.0 ps 0        no  6,063 um2
R8  ihp   a476876 8    release   +0.07 ns 0         +0.09 ns 0        no  868,934 um2
R9  asap7 165fb73 8    placement -32.6 ps -114 ps   n/a      n/a      n/a 5,594 um2
R9  asap7 165fb73 8    grt       +10.3 ps 0         +20.0 ps 0        n/a 6,067 um2
R9  ihp   165fb73 8    placement +0.04 ns 0         n/a      n/a      n/a 776,220 um2
R9  ihp   165fb73 8    grt       +0.09 ns 0         +0.10 ns 0        n/a 868,575 um2
T11 asap7 165fb73 8    floorplan -89.6 ps n/a       n/a      n/a      n/a n/a
T12 asap7 165fb73 8    placement +11.8 ps 0         n/a      n/a      n/a 5,697 um2
T12 asap7 165fb73 8    grt       +10.0 ps 0         +20.0 ps 0        n/a 6,184 um2
T12 ihp   165fb73 8    placement +0.12 ns 0         n/a      n/a      n/a 839,610 um2
T12 ihp   165fb73 8    grt       -0.03 ns -0.1 ns   +0.10 ns 0        n/a 932,168 um2
T13 asap7 165fb73 8    placement +9.5 ps  0         n/a      n/a      n/a 5,718 um2
T13 asap7 165fb73 8    grt       +10.1 ps 0         +20.0 ps 0        n/a 6,209 um2
T13 ihp   165fb73 8    placement +0.03 ns 0         n/a      n/a      n/a 839,866 um2
T13 ihp   165fb73 8    grt       +0.03 ns 0         +0.10 ns 0        n/a n/a
R10 asap7 5935437 8    placement +13.0 ps 0         n/a      n/a      n/a 5,636 um2
R10 asap7 5935437 8    grt       +40.0 ps 0         +20.0 ps 0        n/a 6,144 um2
R10 ihp   5935437 8    placement +0.17 ns 0         n/a      n/a      n/a 792,811 um2
R10 ihp   5935437 8    grt       -0.18 ns -1.2 ns   +0.10 ns 0        n/a 885,215 um2
R10 ihp   b0d86c5 8    grt       +0.05 ns 0         +0.10 ns 0        n/a 878,197 um2
R10 asap7 5935437 8    sign-off  +34.4 ps 0         +2.3 ps  0        no  6,121 um2
R10 ihp   b0d86c5 8    sign-off  +0.10 ns 0         +0.10 ns 0        no  878,641 um2
R11 asap7 257c680 8    release   +34.4 ps 0         +2.3 ps  0        no  6,121 um2
R11 ihp   257c680 8    release   +0.10 ns 0         +0.10 ns 0        no  878,641 um2
=== ===== ======= ==== ========= ======== ========= ======== ======== === ===========

The cell areas are those of the synthesized netlist with scan flops. The
records of section 2 give the cause and fix behind each step.

2 Records
=========

============================ ================================================
Record                       Subject
============================ ================================================
``p1_first_placement.rst``   first placement of both kits at ``TAPS`` = 10
``p2_taps_and_paths.rst``    ``TAPS`` = 8, read path, supply connection
``p3_staged_access.rst``     staged configuration strobes and write-back
``r1_first_route.rst``       clock trees, global and detailed routing
``r2_first_signoff.rst``     final databases, whole sign-off runs, ECO and
                             ASAP7 routability trials
``r3_closure.rst``           parasitics against sign-off, IHP synthesis and
                             repair, ASAP7 table arrays, clock trim, IHP
                             sign-off
``r4_release.rst``           release build from a clean checkout, IHP
                             buffering and density trials
``r5_release.rst``           IHP placement spread after repair, IHP route
                             and sign-off on the frozen outline, views,
                             release 1.0
``r6_closure.rst``           IHP synthesis without the generic ABC pass,
                             repair margins, clock classes, trials T7 to
                             T10, the configuration read stage, shared tie
                             cells, rebuild of both levels
``r7_release.rst``           clean rebuild of both levels on the revised
                             RTL, IHP record, second ASAP7 ECO round
``r8_release.rst``           ASAP7 reset tree rebuilt by an ECO round,
                             ASAP7 record, release 1.1
``r9_trees.rst``             buffer-depth check, gain buffering (T11) and
                             fanout trees at placement (T12, T13) against
                             the release 1.1 flow
``r10_release.rst``          release 1.2 build from an empty folder, IHP
                             held registers and trees after the spread
``r11_release.rst``          release run of release 1.2 from an empty
                             build folder, stage times, the thin ASAP7
                             hold
============================ ================================================

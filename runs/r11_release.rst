.. ------------------------------------------------------------------
.. r11_release.rst  Release run of release 1.2
.. ------------------------------------------------------------------

======================================
Run R11: Release Run of Release 1.2
======================================

Run R11 is ``RELEASE=1 NUM_CORES_asap7=8 NUM_CORES_ihp=6 make signoff`` in
a clean clone of commit 257c680 whose build folder started empty, so that
every stage of both levels was built in this run and none was taken from
an earlier build. The clone stood beside the specification's lock, so the
``lock`` check compared it (runs R10 and earlier ran in clones where that
check had nothing to compare). Figures are at the slow corner in mode
``func`` unless a corner is named.

1 Stages
========

The stage times come from each level's ``times.txt``. Run R10's ASAP7
build (commit 5935437, whose ASAP7 stage inputs equal 257c680's), the IHP
build of b0d86c5 (run record R10, IHP stage inputs equal to 257c680's) and
release 1.1's ASAP7 stages (runs R7 and R8) stand beside them.

=================== ============ ============ ============== ============ ============
Stage               ASAP7, R11   ASAP7, R10   ASAP7, R7      IHP, R11     IHP, b0d86c5
=================== ============ ============ ============== ============ ============
synthesis           116 s        90 s         75 s           47 s         47 s
floorplan           83 s         74 s         n/a            26 s         21 s
placement           394 s        370 s        368 s          556 s        628 s
clock tree          200 s        206 s        141 s          149 s        173 s
global route        519 s        559 s        389 s          808 s        929 s
detailed route      14,590 s     13,725 s     11,017 s       5,159 s      4,546 s
ECO rounds          5,752 s      4,984 s      3,285, 3,031   760 s        667 s
                                              and 3,355 s
final database      165 s        147 s        132 s          186 s        157 s
whole build         21,819 s     20,155 s     21,793 s       7,691 s      7,168 s
=================== ============ ============ ============== ============ ============

The ASAP7 build took 21,819 s (6 h 4 min) on 8 threads, against 20,155 s
(5 h 36 min) in run R10 and 7 h 9 min in the rebuild of commit 165fb73
reported with release 1.1; the stages of runs R7 and R8 summed to 21,793 s.
The aim of a build faster than release 1.1's is met against that rebuild
and missed by 26 s against the sum of R7 and R8. Each stage of this run
gave the figures of run R10 (ASAP7) and of the build of b0d86c5 (IHP): the
detailed route's twelve passes left 19,887, 5,555, 4,954, 384, 81, 26, 24,
24, 2, 2, 2 and 0 violations, with 229,556 um of wire and 479,204 vias, as
in R10; the ECO round's passes left 1,667, 823, 793, 16, 1, 1 and 0. The
final netlist, DEF and SDC of both levels equal those of R10 (ASAP7) and of
the b0d86c5 build (IHP) byte for byte. The detailed route took 6% and
the ECO round 15% longer than in R10: in this run the IHP build
and, during the first hour, a sign-off run and four single-thread timing
sessions shared the machine, while in R10 the IHP trial builds did. The
time of the detailed route and the ECO round is spent in the router's tail
passes over fewer than a hundred violations (20 to 75 minutes each).

2 Own checks and sign-off
=========================

The script's own steps:

.. code-block:: text

   PASS  final_asap7
   PASS  final_ihp
   PASS  floorplan_asap7
   PASS  slices_asap7
   PASS  clocks_asap7
   PASS  scan_asap7
   PASS  views_asap7
   PASS  floorplan_ihp
   PASS  slices_ihp
   PASS  clocks_ihp
   PASS  scan_ihp
   PASS  views_ihp
   PASS  xcheck
   PASS  signoff_asap7
   PASS  signoff_ihp
   15 passed, 0 failed

Sign-off under the release bars:

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  lock         3 of 3 items passed, 0 s
   PASS  slack        30 of 30 items passed, 111 s
   PASS  lvs          7 of 7 items passed, 181 s
   PASS  drc          3 of 3 items passed, 391 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=12 bench_samples_per_cycle=1 synth_cells=40028 die_area_um2=9572.6 core_area_um2=9123.8 cell_area_um2=6120.7 wire_length
   SIGNOFF PASS ortalis_asap7: 29 passed; not applicable: frozen, macros, antenna, levels, faults

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        30 of 30 items passed, 114 s
   PASS  lvs          8 of 8 items passed, 535 s
   PASS  drc          3 of 3 items passed, 550 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_latency_cycles=12 bench_samples_per_cycle=1 synth_cells=46703 die_area_um2=1.2493e+06 core_area_um2=1.2103e+06 cell_area_um2=8.7864e+05
   SIGNOFF PASS ortalis_ihp: 30 passed; not applicable: frozen, macros, levels, faults

The figures equal those of the records of run R10 in ``runs/signoff.csv``,
which the release bars compare (``record`` 17 of 17 on each level):

========================= ===================== =====================
Figure                    ASAP7                 IHP
========================= ===================== =====================
Setup, slow corner        +34.4 ps              +0.096 ns
Hold, fast corner         +2.3 ps               +0.098 ns
Cell area                 6,121 um2             878,641 um2
Cells of the netlist      40,028                46,703
Power, workload, typical  17.55 mW              80.18 mW
IR drop, worst rail       0.39%                 0.17%
Depth check, final        211 nets, none deep   227 nets, none deep
Clock skew, slow          39 ps                 0.180 ns
Clock insertion, slow     336 ps                2.107 ns
========================= ===================== =====================

Release 1.1 (run R8) had +13.1 ps, +20.0 ps, 6,063 um2 and 17.04 mW on
ASAP7 and +0.074 ns, +0.085 ns, 868,934 um2 and 81.80 mW on IHP.

The tree builder of the clock tree stage inserted 10 delay buffers to
balance the ASAP7 register tree against the gated trees, against 7 in the
release 1.1 flow (clock tree log of the R9 build of 165fb73). Whether
they account for the core clock's larger insertion (283 to 336 ps at the
slow corner), and why the gated trees came out later, was not analysed.

3 The thin ASAP7 hold
=====================

Sign-off's worst hold on ASAP7 is +2.3 ps at the fast corner, in both
modes. Its report of the ten worst hold paths (``hold.rpt`` of the fast
corner in mode ``func``) holds only scan shift paths, from a flop's ``QN``
to the next flop's ``SI``:

.. code-block:: text

   Startpoint: u_estimate/g_entry[27].entry_select$_DFF_P_
   Endpoint: u_estimate/g_entry[28].level_entry[2]$_DFF_P_
     0.1629 ^ u_estimate/g_entry[27].entry_select$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.2011 v u_estimate/g_entry[28].level_entry[2]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)
     0.1847 ^ u_estimate/g_entry[28].level_entry[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
     0.0080    0.1927   clock uncertainty
     0.0062    0.1989   library hold time
               0.0023   slack (MET)

The launching flop hangs on the free register tree, the capturing flop
behind entry 28's clock gate, which reaches it 22 ps later, and the chain
joins them with no cell between ``QN`` and ``SI``. The next two are of the
same kind (entry 22 to entry 23, +4.8 ps; ``u_predict/delay_line[62]`` to
``delay_line[59]``, +6.9 ps). The stitcher orders the chain by location,
so a chain step can cross from a free leaf to a gated one.

An own OpenSTA session at the fast corner (the fast libraries, mode
``func``, the project's SDC, propagated clocks) on run R10's ASAP7
databases separates the ECO round's two steps. Each line gives the worst
hold slack of scan-in ends (``SI``), of ends fed from a port, and of the
other register ends:

============================== ========== ========== ========== ===========
Database and parasitics        Path 27-28 Scan-in    Port       Register
============================== ========== ========== ========== ===========
``5_route.odb``, the round's   +45.02 ps  +14.30 ps  +13.45 ps  +20.05 ps
own extraction
``6_final.odb``, the final     +2.28 ps   +2.28 ps   +13.53 ps  +20.05 ps
extraction
============================== ========== ========== ========== ===========

The final database with the flow's final extraction reads what sign-off
reads (+2.278 ps). The same session with sign-off's own fast SPEF read
+5.66 ps on the path; that difference was not reconciled, and sign-off's
figure is the one that counts. Between the two databases the clock
arrivals at both flops moved by less than 0.2 ps. The launching flop's
``QN`` delay fell from 69.6 to 37.8 ps, and the capturing flop's library
hold time rose from -0.4 to +6.2 ps with the sharper slew at ``SI``. The
net, ``u_estimate/_01385_`` (``QN`` to the next flop's ``SI``, an
``OA22x2`` and a slew buffer), has the same cells and loads in both
databases and is not among the 188 nets that the round destroyed, but its
extracted capacitance fell from 15.2 fF to 2.2 fF: the round's detailed
route rerouted it. The round's hold repair had timed it on the old
extraction, where the path had +45 ps, and its report after repair (+20.00
ps) kept those values. Every end below +13.5 ps in the final database is a
scan-in end; functional register ends hold the flow's margin of +20 ps.

A second ECO round on fresh extraction (``ECO2_asap7 = 1``) repaired a
hold path of this kind in run R7 and would cost about another 80 minutes
of build time; it has not been run on release 1.2.

4 What this run leaves
======================

* Release 1.2 is commit 257c680, signed off on both levels by this run.
* ASAP7 hold at sign-off is +2.3 ps on scan shift paths (section 3); a
  second ECO round on fresh extraction is the known remedy and has not run.
* The ASAP7 build takes about 6 hours on 8 threads, most of it in the
  detailed route's and the ECO round's tail passes.
* The ASAP7 core clock's insertion rose against release 1.1; the cause of
  the later gated trees was not analysed.

.. ------------------------------------------------------------------
.. r10_release.rst  Release 1.2 build from an empty build folder
.. ------------------------------------------------------------------

=================================================
Run R10: Release 1.2 Build from an Empty Folder
=================================================

Run R10 is ``RECORD=1 NUM_CORES_asap7=8 NUM_CORES_ihp=6 make signoff`` in a
clean clone of commit 5935437, whose build folder started empty: the
revised RTL (91db85c), the fanout trees at placement and one ASAP7 ECO
round (run record R9). Figures are at the slow corner in mode ``func``.

1 Stages
========

The stage times below come from each level's ``times.txt``. Release 1.1's
ASAP7 build (run R7, 8 threads, with the third ECO round of run R8) is
given beside them.

=================== ============== ============== ==============
Stage               ASAP7, R10     ASAP7, R7      IHP, R10
=================== ============== ============== ==============
synthesis           90 s           75 s           37 s
floorplan           74 s           n/a            20 s
placement           370 s          368 s          529 s
clock tree          206 s          141 s          123 s
global route        559 s          389 s          965 s
detailed route      13,725 s       11,017 s       4,029 s
ECO rounds          4,984 s        3,285, 3,031   1,408 s
                                   and 3,355 s
final database      147 s          132 s          218 s
=================== ============== ============== ==============

The figures of each stage follow. At placement the clocks are ideal, and
at global route the setup repair aims at 40 ps (ASAP7) and 0.50 ns (IHP).

=============================== ====================== ======================
Figure                          ASAP7                  IHP
=============================== ====================== ======================
nets rebuilt as trees           71, 853 buffers        203, 3,975 buffers
placement, setup                +13.02 ps              +0.17 ns
clock tree, setup and hold      +7.22 ps, +18.42 ps    -0.02 ns, +0.10 ns
global route, before repair     -33.4 ps, 1,330        -0.719 ns, 1,494
global route, after repair      +40.01 ps              -0.178 ns
depth check, placement          0 of 211 fail          0 of 227 fail
depth check, global route       0 of 211 fail          1 of 227 fail
=============================== ====================== ======================

2 IHP: the held register and the scan enable
============================================

The IHP ECO round read one endpoint that sizing could not mend:

.. code-block:: text

   eco: extracted parasitics
   worst slack max -0.05
          0* | ... |   -0.049 | ... |      1 | u_access/segment_held\[0\]$_DFFE_
       final | ... |   -0.045 | ... |      1 | u_access/segment_held\[0\]$_DFFE_
   [WARNING RSZ-0062] Unable to repair all setup violations.

On the routed database with the round's own extraction, the path ran from
a select of the segment table through its read multiplexer (to 4.88 ns)
and then through 14 ``sg13g2_buf_16`` repeaters in ``u_access`` (1.5 ns)
to ``segment_held[0]``. Global placement had put ``segment_held[0..2]`` at
x = 825 to 850 um beside ``read_data``, while the table ends at x = 431 um
(the other 15 bits lay at 430 to 520 um). The revised read stage holds 18
bits instead of 32, and nothing keeps the held registers near the table
(design review, R1). The final database also failed the depth check on
one net:

.. code-block:: text

   scan_en                                        5646      9        7    2021.4  FAIL

The spread of ``place_spread.tcl``, which runs after design repair on IHP,
had moved the top buffer of the ``scan_en`` tree from the pin at (280, 7)
um to (848, 298) um, and the global-route repair put two repeaters
between them.

The IHP flow changed in four steps, each tried on a new IHP build from an
empty folder beside the ASAP7 route:

* 40fb73d moves each held register of the segment and level tables, with
  the single-load cells of ``u_access`` that feed its D pin, to the driver
  of the value that it holds (``flow/ihp/place_held.tcl``), after global
  placement. The spread took three of them back to x = 817 to 824 um.
* 466723a and ef3f538 run the move and the fanout trees inside
  ``place_spread.tcl``, after the spread. With the trees first, the enable
  came from a tree buffer outside ``u_access`` and no register moved
  (``FLW-0990: 0 moved``); 2bcb514 takes only a single-load net as the
  source.
* That build moved the 36 registers with design repair's repeaters, so 16
  ``sg13g2_buf_8`` stood in one spot (after the clock tree -0.21 ns, 1.7 ns
  in the stacked repeaters). b0d86c5 removes the repeaters on that wire
  first; on the placed database of this run it moved 36 registers and
  removed 96 repeaters.

The IHP build of b0d86c5 (a clean clone, build folder empty, 6 threads
beside the ASAP7 route) compares with the IHP level of commit 5935437 as
follows:

=============================== ====================== ======================
Figure                          5935437                b0d86c5
=============================== ====================== ======================
held registers moved            none                   36, 132 repeaters
                                                       removed
``segment_held`` at placement   x = 431 to 854 um      x = 246 to 394 um
placement, setup                +0.17 ns               +0.09 ns
clock tree, setup and hold      -0.02 ns, +0.10 ns     +0.09 ns, +0.10 ns
global route, before repair     -0.719 ns, 1,494       -0.365 ns, 1,447
global route, after repair      -0.178 ns              +0.047 ns
worst endpoint after repair     ``segment_held[0]``    an offset entry of
                                                       ``u_correct``
depth check, global route       1 of 227 fail          0 of 227 fail
``scan_en`` depth, global route 9 (7 allowed)          6 (7 allowed)
cell area at global route       n/a                    878,197 um2
=============================== ====================== ======================

Its detailed route took 4,546 s (passes to 0, then antenna rounds), and
its ECO round (667 s) read +0.03 ns of setup and +0.08 ns of hold on its
own extraction before repair, sized two endpoints under its 0.05 ns margin,
routed 32 nets again, and read +0.10 ns after, with the changed nets on
placement estimates. ``LEVELS=ihp RECORD=1 NUM_CORES_ihp=6 make signoff``
in that clone (commit b0d86c5, every stage up to date) then passed every
own check, the depth check on the final database among them, and
sign-off, after the ASAP7 detailed route and beside its ECO round:

.. code-block:: text

   PASS  final_ihp, floorplan_ihp, slices_ihp, clocks_ihp, scan_ihp, views_ihp, xcheck
   PASS  slack        30 of 30 items passed, 180 s
   PASS  lvs          8 of 8 items passed, 611 s
   PASS  drc          3 of 3 items passed, 1598 s
   figures: synth_cells=46703 cell_area_um2=8.7864e+05 wire_length_um=2.7891e+06 power_mw=80.178
            period_ns=5.464 setup_slack_ns=0.095929 hold_slack_ns=0.097653 timed_endpoints=22368
   SIGNOFF PASS ortalis_ihp: 28 passed; not applicable: lock, frozen, macros, levels, faults, record

========================= ===================== =====================
Figure                    Release 1.1 (run R8)  b0d86c5 (run R10)
========================= ===================== =====================
Setup, slow corner        +0.074 ns             +0.096 ns
Hold, fast corner         +0.085 ns             +0.098 ns
Cell area                 868,934 um2           878,641 um2
Cells of the netlist      47,142                46,703
Wire length               2,743,870 um          2,789,120 um
Power, workload, typical  81.80 mW              80.18 mW
========================= ===================== =====================

Its figures are in ``runs/signoff.csv``.

3 ASAP7
=======

The ASAP7 detailed route of this run took 13,725 s on 8 threads (25 GB)
and left 19,887, 5,555, 4,954, 384, 81, 26, 24, 24, 2, 2, 2 and 0
violations after its twelve passes. The passes from the fifth on took
about 20 to 75 minutes each for fewer than a hundred violations; run R7's
route took 11,017 s.

Its one ECO round read, on its own extraction before repair, setup +5.19
ps and hold +17.92 ps. ``repair_design`` inserted 43 buffers on 23 nets
with slew violations, sizing changed the Vt of one cell, hold repair
inserted 59 buffers, and the round read setup +30.04 ps and hold +20.00 ps
after, with the changed nets on placement estimates. Its router passes
over the 188 changed nets left 1,667, 823, 793, 16, 1, 1 and 0 violations
(4,984 s for the round), and the final database took 147 s. The ASAP7
build took 20,155 s (5 h 36 min) from an empty folder, against 21,793 s
for the stages of runs R7 and R8 and 7 h 9 min in the rebuild of 165fb73
reported with release 1.1.

``LEVELS=asap7 RECORD=1 NUM_CORES_asap7=8 make signoff`` then ran in the
same clone (every stage up to date; the two-level script of this run had
been stopped before its checks, so that the checks of its IHP level, whose
flow had since changed, did not run ahead of ASAP7's):

.. code-block:: text

   PASS  final_asap7, floorplan_asap7, slices_asap7, clocks_asap7, scan_asap7, views_asap7, xcheck
   PASS  slack        30 of 30 items passed, 121 s
   PASS  lvs          7 of 7 items passed, 174 s
   PASS  drc          3 of 3 items passed, 370 s
   figures: synth_cells=40028 cell_area_um2=6120.7 wire_length_um=2.2975e+05 power_mw=17.548
            period_ns=0.8888 setup_slack_ns=0.034448 hold_slack_ns=0.002278 timed_endpoints=22368
   SIGNOFF PASS ortalis_asap7: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record

========================= ===================== =====================
Figure                    Release 1.1 (run R8)  Run R10
========================= ===================== =====================
Setup, slow corner        +13.1 ps              +34.4 ps
Hold, fast corner         +20.0 ps              +2.3 ps
Cell area                 6,063 um2             6,121 um2
Cells of the netlist      40,608                40,028
Wire length               222,464 um            229,747 um
Power, workload, typical  17.04 mW              17.55 mW
Core clock skew, slow     33 ps                 39 ps
ECO rounds                3                     1
========================= ===================== =====================

The depth check passed on the final database (211 nets of more than 32
loads, none too deep). The hold margin is thin: the worst hold path, at
the fast corner, runs from ``u_estimate/g_entry[27].entry_select`` to
``g_entry[28].level_entry[2]`` (+2.3 ps), the kind of path whose hold the
first ECO round of run R7 read on its old parasitics, and which its second
round (``ECO2_asap7 = 1``) repaired on fresh extraction.

4 What this run leaves
======================

* Both levels of release 1.2's flow have SIGNOFF PASS with every own check
  passing: ASAP7 from this run (commit 5935437, whose ASAP7 stage inputs
  equal those of b0d86c5) and IHP from the build of b0d86c5. The release
  run, ``RELEASE=1 make signoff`` from a clean clone whose build folder
  starts empty, has not run, and release 1.2 is not yet named.
* ASAP7 hold at sign-off is +2.3 ps against release 1.1's +20.0 ps.
* The detailed route's tail passes take most of the ASAP7 build (13,725 s
  of 20,155 s).

.. ------------------------------------------------------------------
.. r8_release.rst  ASAP7 reset tree by ECO, sign-off, release 1.1
.. ------------------------------------------------------------------

==========================================================
Run R8: ASAP7 Reset Tree by ECO, Sign-off and Release 1.1
==========================================================

Run R8 continued the build of run R7 (a clean clone of commit c3b3d08 whose
build folder started empty, ``runs/r7_release.rst``) in a clone of each
commit named below, with copies of R7's build folders, so that every stage
whose inputs did not change stayed as R7 left it. The stage hashes confirm
it: ``make final KIT=ihp`` reported every IHP stage up to date, and ``make
final KIT=asap7`` every ASAP7 stage up to and including ``eco2``. ASAP7 ran
with 8 threads. Figures are at the slow corner in mode ``func`` unless a
line says otherwise.

1 Cause
=======

After the second ECO round of run R7, sign-off read ASAP7 setup -13.0 ps on
32 segment-table endpoints (``runs/r7_release.rst`` section 7). The worst
path, from ``build/signoff/asap7_eco2/timing/func/SS/setup.rpt`` of that
run (fanout, capacitance in fF, slew, delay and arrival in ns):

.. code-block:: text

   18   18.8330    0.0224    0.0262    0.3725 ^ wire6505/Y (BUFx16f_ASAP7_75t_SL)
   14   18.8468    0.0301    0.0386    0.4111 ^ load_slew6504/Y (BUFx16f_ASAP7_75t_R)
   50   52.5306    0.0394    0.0369    0.4479 ^ load_slew6501/Y (BUFx16f_ASAP7_75t_SL)
   14   14.4794    0.0253    0.0765    0.5244 ^ u_correct/load_slew6498/Y (BUFx12f_ASAP7_75t_SL)
   13   21.8947    0.0231    0.0363    0.5607 ^ u_correct/load_slew6497/Y (BUFx16f_ASAP7_75t_SL)
   72   46.4951    0.0505    0.0382    0.5989 v u_correct/_15436_/Y (CKINVDCx11_ASAP7_75t_SL)
   30   26.5710    0.0256    0.0357    0.6346 v u_correct/load_slew6353/Y (BUFx16f_ASAP7_75t_SL)
   89   53.7324    0.0240    0.0445    0.6790 v u_correct/load_slew6348/Y (BUFx16f_ASAP7_75t_SL)
   ...  (load_slew6347, 6345, 6344, 6343, 6342, 6340)
   73   42.3987    0.0170    0.0263    0.9487 v u_correct/load_slew6339/Y (BUFx16f_ASAP7_75t_SL)
    1    0.5777    0.0251    0.1223    1.0711 v u_correct/_21567_/Y (OA211x2_ASAP7_75t_SL)
                                      -0.0130   slack (VIOLATED)

The synchronous reset ``core_reset`` (driven by ``u_reset_core/_08_`` from
``delayed_n``) crosses five repair buffers to its inverter in ``u_correct``,
and the inverted net nine more in series, each driving 13 to 89 loads:
design repair at placement buffers a net of many loads by walking its
Steiner tree and putting a buffer wherever slew or capacitance runs out.
A count of the repair-buffer trees on the same database (a scratch script
of this run, not committed) found 109 trees at least 3 buffers deep; the
deepest were ``table_coarse[5]`` (16 levels, 289 loads),
``u_schedule/pointer[1]`` (13), ``access_write[0]`` (11, 1,258 loads),
``centre_upper[0]`` (11) and the inverted reset (9, 997 loads).

2 Stage eco3: the reset tree rebuilt on the routed database
===========================================================

``scripts/reset_tree.tcl`` takes ``core_reset`` and every net that one of
its loads drives through a single inverter or buffer, collects the repair
buffers below each (buffer cells named ``load_slew``, ``max_cap``,
``max_length``, ``fanout``, ``wire``, ``split``, ``rebuffer`` or
``clone``), and where they stand at least 4 deep removes them and drives
the loads through a tree built by bisection: groups of at most 32 loads,
split at the median of the longer side of their bounding box, each driven
by a ``BUFx16f_ASAP7_75t_SL`` at its centroid, then groups of at most 8
buffers, until the driver has at most 4. Stage ``eco3``
(``flow/common/eco_tree.tcl``, ASAP7 only) starts from the second round's
saved database (``5_6_eco2.odb``), rebuilds the tree, legalizes the new
buffers with every other cell locked, routes the changed nets again and
sizes or repairs nothing else.

A trial in a scratch session on the R7 database (placement estimates for
every net, before and after, no routing) read the worst reset path at +112
ps before and +316 ps after, with the overall worst setup (+29.45 ps,
elsewhere) and hold unchanged.

=========================== ==========================================
Step                        Figure (log ``5_7_eco3.log``)
=========================== ==========================================
trees rebuilt               ``core_reset``: 186 loads, 17 buffers up to
                            5 deep removed, 9 added in 2 levels;
                            ``u_correct/_09282_``: 1,161 loads, 23
                            buffers up to 9 deep removed, 73 added in 3
                            levels; five other inverted copies 0 to 3
                            deep left as they were
legalization                82 new cells, none inside a fence
reset paths, estimates      worst +155.8 ps before, +169.4 ps after, now
                            in ``u_update`` (a tree 3 deep, left)
nets routed again           84; 7 router passes (1,490 violations after
                            the first, then none)
stage time                  3,288 s, final database 140 s
=========================== ==========================================

3 First attempt: one name for a buffer and its net
==================================================

The first version (commit b0f7832) named each new buffer and its output net
alike. ``signoff run --only slack,routing`` on that database passed both
groups (setup +0.013138 ns, hold +0.020013 ns; the slack check's one failing
item was the ``tb/pending`` row that nothing failed under any more), and the
row was taken out (1fd5565). The record run ``LEVELS=asap7 RECORD=1 make
signoff`` then failed:

.. code-block:: text

   ERROR structure, crossings, equiv, gatesim: yosys exited with 1: final.v:51671: ERROR:
         Cannot add cell `\reset_tree_0_0' because a signal with the same name was already created
   FAIL  parasitics   fail SS: 82 of 42233 loaded nets have no or partial parasitics
         (unrouted or open?): reset_tree_4_12, reset_tree_0_8, reset_tree_0_5, ...
   FAIL  scan_asap7   Verilator: Instance has the same name as variable: 'reset_tree_4_0'

A Verilog netlist has one name space for cells and nets, so the netlist
could not be read, and sign-off's SPEF reading gave the 82 new nets no
parasitics: its setup figure of +0.013 ns timed the new tree without wires
and is not taken. The figures that ``--record`` wrote were discarded. The
new nets are now named ``reset_tree_N_net_M`` (commit 9f95dfc), and stage
``eco3`` ran again from the same saved database.

4 ASAP7 sign-off and record
===========================

Stage ``eco3`` of commit 9f95dfc on the same saved database: the same trees
(17 and 23 buffers removed, 9 and 73 added, 82 new cells, 84 nets routed
again), router passes with 1,490, 528, 496, 10, 3, 2, 2 and 0 violations,
3,355 s; final database 137 s. ``LEVELS=asap7 NUM_CORES_asap7=8 RECORD=1
make signoff`` then passed every own check and sign-off (commit a476876
holds the figures it wrote to ``runs/signoff.csv``):

.. code-block:: text

   PASS  final_asap7, floorplan_asap7, slices_asap7, clocks_asap7, scan_asap7, views_asap7, xcheck
   PASS  parasitics   3 of 3 items passed, 85 s
   PASS  slack        30 of 30 items passed, 86 s
   PASS  lvs          7 of 7 items passed, 128 s
   PASS  drc          3 of 3 items passed, 289 s
   PASS  gatesim      24 of 24 items passed, 263 s
   PASS  rtl          6 of 6 items passed, 363 s
   figures: synth_cells=40608 die_area_um2=9572.6 core_area_um2=9123.8 cell_area_um2=6062.7
            wire_length_um=2.2246e+05 power_mw=17.044 period_ns=0.8888 setup_slack_ns=0.013138
            hold_slack_ns=0.020013 timed_endpoints=22752 exceptions=12 excepted_endpoints=6981
   SIGNOFF PASS ortalis_asap7: 27 passed; not applicable: lock, frozen, macros, antenna, levels, faults, record

============================== ===================== =====================
Figure                         Release 1.0 (run R4)  Run R8
============================== ===================== =====================
Setup, slow corner             +6.0 ps               +13.1 ps
Hold, fast corner              +8.0 ps               +20.0 ps
Cell area                      5,908 um2             6,063 um2
Cells of the netlist           39,855                40,608
Wire length                    217,798 um            222,464 um
Power, workload at typical     16.57 mW              17.04 mW
IR drop, VDD and VSS           0.42%, 0.27%          0.45%, 0.26%
============================== ===================== =====================

The worst setup path is now ``u_access/access_write[0]`` to segment entry
28 (+13.1 ps), whose net carries a repair-buffer tree 11 deep over 1,258
loads (section 1); no path from the reset register is among the 15 worst
paths of the report. Core clock skew is 33, 24 and 19 ps at slow, typical
and fast (insertion 283, 205 and 162 ps), against 44 ps; at slow the mean arrivals of the gated
classes lie between 0.240 and 0.251 ns, and that of the ungated registers
at 0.243 ns.

5 Release run of release 1.1
============================

``RELEASE=1 NUM_CORES_asap7=8 NUM_CORES_ihp=6 make signoff`` at commit
a476876, in a clone of that commit whose build folder held the builds of
sections 2 to 4 and of run R7 (every stage reported up to date, so nothing
was rebuilt), from 05:25 to 05:56:

.. code-block:: text

   PASS  final_asap7, final_ihp, floorplan, slices, clocks, scan and views of both, xcheck
   PASS  record       17 of 17 items passed (each level)
   SIGNOFF PASS ortalis_asap7: 28 passed; not applicable: lock, frozen, macros, antenna, levels, faults
   SIGNOFF PASS ortalis_ihp: 29 passed; not applicable: lock, frozen, macros, levels, faults
   15 passed, 0 failed

Release 1.1 is commit a476876. Its release run was not made from an empty
build folder: the stages up to ``eco2`` are those of run R7, built from
empty in a clean clone of c3b3d08, whose stage inputs equal a476876's (the
stage hashes), and ``eco3`` is that of section 4. A rebuild of a476876 from
an empty build folder has not been run; on 8 threads it takes about
5 h 20 min for ASAP7 (detailed route 3 h, three ECO rounds 55, 50 and 56
min) and 2 h for IHP.

The port timing table of the datasheet (``doc/integration.rst`` section
6.3) comes from ``python3 scripts/port_timing.py`` on the views and
sign-off timing of this run: every margin is positive, the smallest being
the hold of the configuration inputs at the fast corner (27.6 ps on ASAP7,
0.100 ns on IHP). The parent check passed on both (ASAP7: four instances,
setup +150.9 ps, hold +29.8 ps; IHP: setup +1.417 ns, hold +0.069 ns).
``make pictures KIT=asap7`` on this build wrote the ASAP7 pictures in
``doc/images/``.

6 Rebuild from an empty build folder
====================================

A clean clone of commit 43b8b88 (whose flow inputs equal a476876's; it adds
documents) with an empty build folder started both levels at 05:58, ASAP7
on 8 threads and IHP on 6, side by side. The IHP level reached its final
database at 07:44 (route 3,999 s, ECO 553 s, final 121 s). Against run R7's
final IHP database, compared byte by byte:

* ``1_2_yosys.v``, ``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb``
  of both levels are identical,
* the detailed router of both levels reported the same violations after
  each pass as in R7 (IHP 26,933, 14,887, 14,011, 635, 6, 0, then 571 in the
  first antenna round; ASAP7 19,220, 5,542 in its first passes),
* IHP ``6_final.v``, ``6_final.def`` and ``6_final.sdc`` are identical,
  ``6_final.spef`` differs only in its header lines (``*DATE``,
  ``*VERSION``, ``*PROGRAM``), and ``6_final.gds`` (72,277,084 bytes each)
  in 520 bytes, the date fields of its structures,
* the ``.odb`` files from global route on differ as files, while the
  netlist, placement and routing written from them are the same.

So the IHP level of release 1.1 rebuilds from an empty build folder to the
same layout. Sign-off was not run on the rebuilt database, since it would
have run beside the ASAP7 detailed route (section 5 of run record R7). The
ASAP7 rebuild was still in detailed routing when the session's work was
committed; it had not reached ``eco``, ``eco2`` or ``eco3``.

7 What this run leaves
======================

* The serial repair-buffer trees are rebuilt only on the reset net, by an
  ECO round on the routed database. Design repair at placement still makes
  them: 109 trees at least 3 deep on the R7 database, and the worst path
  of the release (+13.1 ps) runs through one of them (``access_write[0]``,
  11 deep). Building such trees at placement, after design repair, would
  change the placement stage and rebuild both levels; it has not been
  tried.
* The ECO rounds swap pins on parasitics that they cannot update (section 7
  of run record R7).
* CI (``make ci``) passed 17 of 17 at commit 9f95dfc in a clean clone with
  an empty home, in 1,116 s, beside the ASAP7 detailed route of section 4.

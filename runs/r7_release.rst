.. ------------------------------------------------------------------
.. r7_release.rst  Clean rebuild of both levels, record, release 1.1
.. ------------------------------------------------------------------

=====================================================
Run R7: Clean Rebuild of Both Levels and Release 1.1
=====================================================

Run R7 built both levels of the revised RTL (commit ee42a00, frozen in
section 9 of the specification) from synthesis to GDS in a clean clone of
commit c3b3d08 whose build folder started empty, ran ``make signoff`` with
``RECORD=1`` on each level, and then the release run. The flow inputs of
c3b3d08 equal those of 133afac (the commits after it change only documents).
ASAP7 ran with 8 threads and IHP with 5, side by side. Figures are at the
slow corner in mode ``func`` unless a line says otherwise.

1 IHP build
===========

=========================== ==========================================
Stage                       Figure (log of the stage)
=========================== ==========================================
synthesis                   34 s, 47,142 cells by sign-off's count
placement                   378 s, setup +0.04 ns, TNS 0
clock tree                  112 s, setup +0.03 ns, hold +0.10 ns
global route                728 s, setup +0.094 ns after repair (620
                            resized, 232 inserted), overflow 0, 34.3% of
                            Metal2 to Metal5 used
detailed route              4,137 s on 5 threads; passes left 26,933,
                            14,887, 14,011, 635, 6 and no violation; two
                            antenna rounds then 571, 42, 36, 0 and 47, 0
ECO                         566 s; its own extraction read setup -0.05
                            ns and hold +0.08 ns, it resized 2 cells,
                            routed 28 nets again (70, 42, 28, 0
                            violations) and then read +0.07 ns
final database and GDS      154 s
=========================== ==========================================

2 IHP sign-off
==============

``LEVELS=ihp RECORD=1 NUM_CORES=5 make signoff`` on that build passed every
own check and ``signoff run``:

.. code-block:: text

   PASS  final_ihp
   PASS  floorplan_ihp
   PASS  slices_ihp
   PASS  clocks_ihp
   PASS  scan_ihp
   PASS  views_ihp
   PASS  xcheck
   SIGNOFF PASS ortalis_ihp: 28 passed; not applicable: lock, frozen, macros, levels, faults, record
   PASS  signoff_ihp
   8 passed, 0 failed

Lines of ``signoff run`` (from ``build/signoff_logs/signoff_ihp.txt``):

.. code-block:: text

   PASS  rebuilt      4 of 4 items passed, 0 s
   PASS  slack        30 of 30 items passed, 105 s
   PASS  mutants      2 of 2 items passed, 214 s
         note: survivor 99 (control): rtl/ortalis_schedule.sv:111: bit 4 of the value after 'if (reset) begin' stuck at 0, in the logic of u_schedule.remaining (Yosys's $mux, pin Y, bit 4 of 5)
         note: survivor 103 (control): rtl/ortalis_correct.sv:316: u_access.reset stuck at 0 as the condition of 'if (reset) begin', in the logic of u_correct.sum_valid
   PASS  routing      6 of 6 items passed, 306 s
   PASS  ir           2 of 2 items passed, 318 s
   PASS  lvs          8 of 8 items passed, 415 s
   PASS  drc          3 of 3 items passed, 1234 s
         note: density was not checked

Its figures, which ``--record`` wrote to ``runs/signoff.csv``:

============================== ===================== =====================
Figure                         Release 1.0 (run R5)  Run R7
============================== ===================== =====================
setup, slow                    -0.938 ns             +0.074 ns
worst setup path               write-back            ``reference_index[0]``
                                                     to ``level_read[13]``
hold, fast                     +0.100 ns             +0.085 ns
synthesized cells              41,060                47,142
cell area                      827,490 um2           868,934 um2
utilization                    68.3%                 71.8%
wire                           2.52 m                2.74 m
power (workload, typical)      72.67 mW              81.80 mW
IR drop, VDD and VSS           0.13%, 0.12%          0.143%, 0.123%
clock-pin slew, typical        57 ps                 35.5 ps
port skew, core_clk            n/a                   0.045 ns
DRC, LVS                       clean                 clean
============================== ===================== =====================

The own checks on the final database: utilization 71.8% of the core
(57% to 73%), regions west 73.0%, array 74.8%, east 26.6%, 94 signal pins on
their sides, chains 7 x 776 to 777 and 145 (within 0.13%), 5,580 of 5,580
scan flops on chains, 1,472 slice registers with a worst move of 0.000 um
against two rows, the scan shift simulation of every chain, the four-state
check (1,337 core and 475 fabric cycles). ``make views`` wrote 15 files with
``SYMMETRY X``, the port arcs had every margin at least 0, and the parent
check passed (94 of 94 pins reached without overflow, setup +1.417 ns and
hold +0.237 ns at slow, +2.195 ns and +0.069 ns at fast).

``make clock-report`` (sign-off's capacitance factor at slow and fast):

======= ======= ======== ======== ========= ======== ===========
Clock   Corner  Earliest Mean     Insertion Skew     Target skew
======= ======= ======== ======== ========= ======== ===========
core    slow    1.719 ns 1.803 ns 2.016 ns  0.202 ns 0.273 ns
core    typical 1.080 ns 1.132 ns 1.259 ns  0.120 ns 0.273 ns
core    fast    0.714 ns 0.750 ns 0.838 ns  0.084 ns 0.273 ns
fabric  slow    0.588 ns 0.604 ns 0.653 ns  0.035 ns 1.000 ns
fabric  typical 0.363 ns 0.379 ns 0.419 ns  0.036 ns 1.000 ns
fabric  fast    0.233 ns 0.249 ns 0.283 ns  0.037 ns 1.000 ns
======= ======= ======== ======== ========= ======== ===========

By class at slow, the ungated registers arrive at 1.801 ns on average and
those behind the gates of ``u_correct``, ``u_estimate``, ``u_schedule`` and
``u_update`` at 1.792 to 1.809 ns, so the gated trees are balanced against
the ungated one within 0.01 ns on average (release 1.0: 1.60 against 1.75
to 1.78 ns).

The remaining worst path is the same class as in run R6: the reference
index through its fanout buffers and the level table's read tree to
``level_read``. It meets by 0.074 ns.

3 ASAP7 build
=============

=========================== ==========================================
Stage                       Figure (log of the stage)
=========================== ==========================================
synthesis                   75 s, 40,608 cells by sign-off's count
placement                   368 s, setup -32.6 ps with ideal clocks
clock tree                  141 s, setup +12.0 ps, hold +16.9 ps
global route                389 s, setup +10.3 ps after repair, 62 hold
                            buffers, overflow 0, 30.2% of M2 to M7 used
detailed route              11,017 s on 8 threads (peak 35.6 GB); 19
                            passes left 19,220, 5,542, 5,264, 396, 72,
                            27, 25, 24, 24, 4, 4, 3, 3, 3, 3, 1, 1, 1 and
                            no violation; the last 24 were M3 spacing and
                            shorts against the VDD and VSS via stacks of
                            the M2 to M5 connection
ECO                         3,285 s; its own extraction read setup -7.27
                            ps and hold +17.76 ps; it inserted 20
                            buffers in 10 nets for slew, sized 27 setup
                            endpoints, inserted 102 hold buffers, routed
                            232 nets again (1,263, 733, 717, 18, 0
                            violations) and then read +0.30 ps by wire
                            load on the changed nets
final database and GDS      132 s
=========================== ==========================================

4 ASAP7 sign-off: the level is not signed off
==============================================

``signoff run signoff/ortalis_asap7.toml --record --only
bench,size,placement,routing,power,slack,constrained,exceptions`` on that
build (the groups that carry the recorded figures) failed on slack alone:

.. code-block:: text

   FAIL  slack        25 of 30 items passed, 86 s
         fail setup/func/SS: -0.022074 ns (at least 0), u_reset_core/delayed_n$_DFF_P_/QN to u_correct/g_entry[28].offset_entry[2]$_SDFFE_PP0P_/D; 40 of 11327 endpoints miss, by 0.4134 ns in all
         fail hold/func/TT: -0.00098 ns (at least 0), u_estimate/g_entry[29].entry_select$_DFF_P_/QN to u_estimate/g_entry[30].level_entry[9]$_DFF_P_/SI; 1 of 11322 endpoints miss, by 0.00098 ns in all
         fail hold/func/FF: -0.004737 ns (at least 0), u_estimate/g_entry[29].entry_select$_DFF_P_/QN to u_estimate/g_entry[30].level_entry[9]$_DFF_P_/SI; 1 of 11322 endpoints miss, by 0.004737 ns in all
   figures: ... cell_area_um2=6046.1 wire_length_um=2.2172e+05 power_mw=17.035 period_ns=0.8888 setup_slack_ns=-0.022074 hold_slack_ns=-0.004737 ...

The other groups of that run passed (placement, bench, size, power,
exceptions, constrained, routing with no router violation). Its figures
were not committed to ``runs/signoff.csv``, which keeps the ASAP7 rows of
release 1.0, and the item stands in ``tb/pending``. The rest of sign-off
(DRC, LVS, equivalence, clocks, electrical, the own checks) was not run on
this build.

Setup. The 40 endpoints are the synchronous-reset inputs of the segment
table. The path runs from ``u_reset_core/delayed_n`` through 15 buffers of
the placement's design repair in series (``wire6505``, ``load_slew6504``
down to ``u_correct/load_slew6339``, 14 to 89 loads each, 0.63 ns) to an
``OA211x2`` at each entry, launched from the ungated tree behind its two
delay buffers (0.259 ns) and captured behind an entry's clock gate (0.216
ns). The chain was already in the routed database before the ECO. ``make
correlate KIT=asap7`` on the final database read the same miss with the
flow's own extraction and sign-off's capacitance factor (extracted -22.074
ps, TNS -413.4 ps; global route +11.0 ps, placement +29.4 ps), so
extraction agrees with sign-off and global-route estimates read this path
about 33 ps better than extraction.

Hold. With the ECO's own input parasitics on the routed database,
``entry_select`` of entry 29 drove 20 loads (23.3 fF, 65.9 ps) and its
scan path to entry 30's ``SI`` met hold by 33.3 ps at the fast corner. In
the final database it drives 4 loads (3.4 fF, 35.9 ps) and the same path
misses by 4.7 ps: the ECO's design repair had moved 16 of its loads onto new
buffers, and the ECO timed the driver's net on its old extracted parasitics,
so its hold repair saw nothing to fix there.

5 Attempts stopped
==================

* The first release try of IHP (``RELEASE=1 LEVELS=ihp make signoff``) ran
  beside the ASAP7 detailed route, whose router held 35 GB in its stubborn
  passes. The kernel's OOM killer ended one of sign-off's OpenROAD sessions
  (6.3 GB) at 46 of 47 GB in use; the run was stopped by hand and its result
  discarded. The sign-off processes had been started with an OOM score
  adjustment of 1000, so the router was not the one ended.
* A trial ECO with ``ECO_SETUP_MARGIN_asap7=20`` and ``HOLD_SLACK_MARGIN=30``
  (not committed) found 3,599 hold endpoints under its margin and 154 setup
  endpoints, and was stopped before its repair finished: such a margin
  buffers most of the block for one path, and the ECO would still read the
  one hold miss on the stale parasitics.

6 IHP under the release bars
============================

``RELEASE=1 LEVELS=ihp make signoff`` on the same IHP build, at commit
07783bf (whose flow inputs equal those of c3b3d08; it adds the IHP record
and documents), ran alone on the ASAP7 ECO's 17 GB and passed:

.. code-block:: text

   PASS  final_ihp, floorplan_ihp, slices_ihp, clocks_ihp, scan_ihp, views_ihp, xcheck
   PASS  drc          3 of 3 items passed, 442 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS ortalis_ihp: 29 passed; not applicable: lock, frozen, macros, levels, faults

This is not the release run of release 1.1, which needs both levels from one
commit; it shows that the IHP level of the revised RTL passes the release
bars and reproduces its record.

7 Second ECO round on ASAP7
===========================

Both misses of section 4 are read exactly by the flow's own extraction of
the ECO's result, so a second ECO round on that result can see them, where
the first round could not (its design repair rebuffered nets that it then
timed on their old parasitics). Stage ``eco2`` (``ECO2_asap7 = 1``, IHP 0)
copies the first round's saved database (``5_4_eco.odb``, which the ``eco``
stage now keeps), extracts it, and runs ``flow/common/eco.tcl`` again without
design repair, with setup sizing to a margin of 5 ps and hold repair to the
flow's 20 ps. The IHP stamps are unchanged by it (``make final KIT=ihp``:
every stage up to date).

On the R7 ASAP7 build (a copy of its build folder, so that the stamps hold),
the round read the misses as sign-off did and repaired them in its own
view:

.. code-block:: text

   eco: extracted parasitics
   worst slack max -22.07
   worst slack min -4.74
   tns max -413.37
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0043] Swapped pins on 3 instances.
   [INFO RSZ-0046] Found 8 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0970] eco: 18 nets routed again
   eco: after repair, changed nets by wire load
   worst slack max 6.77
   worst slack min 20.01

Its detailed route of the 18 nets left 499 violations after the first
pass, since the router checks the whole block again; the first round's
route had left 1,263 there and taken 55 minutes to none. The first round's
pin swaps (5) did not break the layout: ``signoff run --only lvs,drc`` on
the first round's final database passed both (LVS 72 s, DRC 214 s).

The route then needed five passes (499, 413, 407, 3, 0 violations; stage
``eco2`` 3,031 s), and the final database 143 s. ``signoff run --only
slack,routing`` on it:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 84 s
         fail setup/func/SS: -0.013001 ns (at least 0), u_reset_core/delayed_n$_DFF_P_/QN to u_correct/g_entry[28].offset_entry[3]$_SDFFE_PP0P_/D; 32 of 11327 endpoints miss, by 0.2318 ns in all
   PASS  routing      6 of 6 items passed, 187 s
   figures: wire_length_um=2.2173e+05 period_ns=0.8888 setup_slack_ns=-0.013001 hold_slack_ns=0.020013

Hold is met at every corner (+20.0 ps), and the setup miss fell from -22.1
ps on 40 endpoints to -13.0 ps on 32. The round had read +6.77 ps after its
pin swaps: a swapped pin keeps the net's extracted parasitics of the old
pin, so the round's view of those paths was about 20 ps kinder than the
extraction after routing. The rest of sign-off was not run on this
database, and ``make signoff`` has not been run on commit 64521ff.

What stays: the reset net's 15 repair buffers in series (0.63 ns from
``delayed_n`` to the entries) is the structure behind the setup miss, and no
ECO sizing removes it. The next attempt should give the reset net a
balanced tree at placement (or one copy of ``delayed_n`` for each unit), and
the ECO rounds should not swap pins on parasitics that they cannot update.

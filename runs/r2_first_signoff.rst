.. ------------------------------------------------------------------
.. r2_first_signoff.rst  First final databases and whole sign-off runs
.. ------------------------------------------------------------------

==================================================
Run R2: First Final Databases and Sign-off Runs
==================================================

Run R2 took both levels from the global-routed databases of run R1 to GDS
and ran ``signoff run`` whole on each (``make signoff`` with ``RECORD=1``, one
level at a time, in a clean clone whose ``build/`` kept the stages of run R1
where their input hashes matched).

1 IHP, hold-only ECO (commit 7d3d040)
=====================================

The routed database of run R1 (no violation) went through an ECO that
repaired hold alone (``ECO_SETUP_ihp = 0``): 19 hold buffers took the worst
hold slack from -0.07 to +0.03 ns at global-route estimates, 92 nets were
routed again, and the router reached no violation in 4.5 minutes. The final
stage took 153 s.

The project's own checks on the final database:

=================== ====================================================
Check               Result
=================== ====================================================
floorplan           passed: utilization 66.0% of 1,210,345 um2, ratio
                    1.600, 8 chains (7 x 752 and 145), 5,409 of 5,409
                    scan flops on chains, supplies on the grid
slices              passed: 1,464 registers, worst move 0.000 um
clock report        failed at the slow corner: ``core_clk`` skew
                    0.309 ns against 0.273 ns (insertion 1.902 ns
                    against 2.185 ns); passed at typical (0.204 ns) and
                    fast (0.137 ns); ``fab_clk`` passed at all three
scan shift          passed on every chain of the final netlist
views               passed: all files written for the three corners
four-state check    passed
=================== ====================================================

``signoff run signoff/ortalis_ihp.toml`` ended SIGNOFF FAIL after 2,023 s.
All layout checks passed, among them ``drc``, ``lvs``, ``ir``,
``antenna``, ``routing``, ``grid``, ``parasitics``, ``corners``, ``clocks``,
``gatesim``, ``equiv``, ``rtl``, ``structure`` and ``crossings``. The
pending list still held rows for those items ("no final database yet"),
which the check reports as failures ("nothing fails under the pending
row: remove the row"); they are now narrowed to ASAP7. Two items were open:

* ``slack``: ``func`` setup at the slow corner -1.7077 ns, 1,845 of 10,993
  endpoints, -859.1 ns in all. The worst path runs from
  ``u_correct/g_entry[8].gain_select`` through five ``sg13g2_buf_1``
  fanout buffers, each loaded with 70 to 160 fF, to a gain entry; hold met
  (+0.024 ns).
* ``electrical``: the root buffer of the ``fab_clk`` tree drove 32 leaf
  buffers (Liberty fanout limit 8), and ``fanout33526/X`` drove 325.6 fF
  (limit 300 fF).

The flow's own extraction of the same database read the worst path at
-1.27 ns (TNS -493 ns). Timed in the flow's session with sign-off's slow
SPEF, the same database reads -1.71 ns and -859 ns, so the constraints agree
and the gap is in the parasitics: sign-off notes that the kit's extraction
rules are nominal only and takes 1.12 times their capacitance at the slow
corner.

2 ASAP7 (commit 7d3d040)
========================

The router, capped at five passes (``DRT_ITER_asap7 = 4``), repeated the
counts of run R1 on the same database (30,869, 11,760, 10,712, 3,252 and
2,311 violations, 3 h 13 min on 7 threads) and wrote its database with
2,311 violations. Since an ECO pass over those violations would have taken
about as long as a router pass, the run was stopped after the route stage and
resumed with a hold-only ECO (``ECO_SETUP_asap7=0 ECO_ITER_asap7=0`` in the
environment of ``make signoff``). Hold was met at ``HOLD_SLACK_MARGIN``, so
no net changed and the router did not run.

=================== ====================================================
Check               Result
=================== ====================================================
floorplan           passed: utilization 62.5% of 9,124 um2, ratio 1.600,
                    8 chains (753 to 754, 145), 5,418 of 5,418 scan
                    flops on chains, SLVT 521 of 38,658 cells (1.3%)
slices              passed
clock report        failed: ``core_clk`` skew 0.057 ns at slow and
                    0.045 ns at typical against 0.044 ns, 0.040 ns at
                    fast; insertion 0.349 ns at slow against 0.355 ns;
                    ``fab_clk`` passed
scan shift          passed on every chain of the final netlist
views               passed
four-state check    passed
=================== ====================================================

``signoff run signoff/ortalis_asap7.toml`` ended SIGNOFF FAIL. Apart from
the stale pending rows, the items below were open; ``ir``, ``grid``,
``power``, ``parasitics``, ``corners``, ``clocks``, ``crossings``,
``equiv``, ``gatesim`` and the other layout items passed. Hold was met
(+0.9 ps).

* ``routing``: 1,992 violations in the router's own check. 1,623 of them lie
  within x 0 to 20 um and y 40 to 80 um, the top of the west fence, where the
  estimator's 64 entries sit with their clock gates; most name the gated
  clock nets ``clknet_*_u_estimate/g_entry[k].entry_clock``. Another 214 lie
  in the segment correction's entries (x 40 to 60 um, y 20 to 40 um).
* ``drc``: spacing and bend rules on M4 to M7 and V3 to V5 at the same
  places (the deck ran on 36 of the die's 104 windows).
* ``lvs``: 53 shorts on those routing violations, one of them VDD to VSS.
* ``slack``: ``func`` setup -58.9 ps at the slow corner, 100 of 11,003
  endpoints, -1.31 ns in all; the worst path runs from
  ``u_correct/g_entry[20].gain_select`` to a gain entry.
* ``electrical``: 678 pins over the Liberty slew limit of 0.32 ns at the slow
  corner (worst 0.373 ns), on the same select nets.

The routed picture (``doc/images/ortalis_asap7_routed.png``) shows the west
fence's cells packed into its top half at the density of 0.78, with the lower
half left to the grid.

3 IHP, ECO with setup sizing (commits 6c897e0 and 88bbfe5)
===========================================================

The ECO now times on parasitics extracted from the routed database, in a
session of its own (``flow/common/eco_extract.tcl``). Estimating global-route
parasitics first and reading the SPEF over them stopped ``repair_design``
with EST-0104 (inconsistent parasitics state), so the ECO reads the SPEF
alone, and the nets that it changes are timed by the wire-load model until
the final extraction (EST-0027). It splits clock nets over the Liberty
fanout limit (the ``fab_clk`` root's 32 loads went to four new branch
buffers), runs ``repair_design`` (14 buffers on 11 nets over the fanout
limit), sizes cells for setup to a margin of 0.45 ns (the gap to sign-off's
slow-corner parasitics found above), and repairs hold. Unchanged cells are
locked during legalization, so that only new and resized cells move.

In the flow's view the worst setup slack went from -1.27 to -0.39 ns and
the total from -493 to -148 ns, with 1,919 cells sized up and 322 pin swaps;
hold stayed met (+0.04 ns). 3,336 nets were to be routed again. Routed
around the old wires, they gave the counts below (4 threads); the run was
stopped after the sixth pass.

====== ========== ==========
Pass   Violations Time
====== ========== ==========
0      42,402     26 min
1      19,408     15 min
2      17,548     12 min
3      7,031      13 min
4      4,655      10 min
5      3,494      8 min
====== ========== ==========

The resized cells land under wires of nets that were not changed, so the
router must move those as well, and the count fell more slowly than in the
first full route of run R1 (30,382 to 0 in seven passes). The ECO stage then
took ``ECO_REROUTE = 1`` on IHP (commit 88bbfe5), which routes every signal
net again from the updated global routes, followed by antenna repair as in
the flow's own routing step. Run through ``make eco`` in a scratch worktree
whose ``build/ihp`` held the release run's stages up to routing, the same
repair was followed by a route of 50,343 nets (8 threads):

====== ========== ==========
Pass   Violations Time
====== ========== ==========
0      50,321     14 min
1      34,230     13 min
2      31,391     15 min
3      8,119      12 min
4      4,949      9 min
5      3,104      6 min
6      1,861      6 min
7      1,539      8 min
8      1,158      10 min
====== ========== ==========

It was stopped after the ninth pass to give the cores to the ASAP7 route, so
this ECO has no final database and no sign-off run, and the IHP figures of
run R2 remain those of the hold-only ECO. The same placement before sizing
routed clean in seven passes, so the 1,919 upsized cells, legalized around
locked neighbours, leave a placement that routes much more slowly. Sizing
before detailed routing, at the clock tree or at global route with a margin
for the gap between the estimates and sign-off's parasitics (-0.93 ns at
global route against -1.71 ns at sign-off), is the next step; the ECO would
then keep to hold and the electrical limits.

Without setup sizing and full reroute (commit ff4c1e0), the ECO split the
``fab_clk`` root (four branch buffers), ran ``repair_design`` (14 buffers on
11 nets) and found no hold violation; 30 nets were routed again and reached no
violation, and one antenna round followed. ``signoff run --only
electrical,slack`` on its final database: the fanout item passed, but setup
read -2.60 ns (TNS -910 ns): a new ``sg13g2_buf_1`` from ``repair_design``
drove 279 fF of routed wire on an estimator select net, since the ECO times
the nets that it makes by the wire-load model. Barring ``sg13g2_buf_1`` and
``buf_2`` from that repair (commit c3de91d) gave -3.25 ns and two new
capacitance misses (325.9 and 304.3 fF). ``repair_design`` is therefore left
out of the IHP ECO (``ECO_REPAIR_DESIGN_ihp = 0``, commit after c3de91d),
which keeps the clock split and hold repair; the single net over 300 fF
stays open.

With ``repair_design`` left out (the committed IHP ECO), the clock split
and hold check changed 5 nets, which routed clean, and one antenna round
followed. ``signoff run --only electrical,slack`` on that final database:
the fanout limit is met, one net stays over the capacitance limit
(``fanout33526/X``, 325.8 fF against 300), setup is unchanged at -1.708 ns
(1,846 endpoints, -858.6 ns) and hold is met (+0.019 ns). No whole sign-off
run has been made of it.

4 ASAP7 placement for routability (commit 2acca85, trial)
=========================================================

The ASAP7 violations of run R1 sat mostly on M2 and M3 (22,000 of 30,869 after
the first pass: end-of-line keep-out, shorts and spacing), while global
routing used M4 to M7 at 27% down to 3%. A trial placed the cells at a
density of 0.66 instead of the common 0.78 and kept more of M2 and M3 free in
global routing (reserves of 0.45, 0.40, 0.25 and 0.20 on M2, M3, M4 and M5 to
M7, in place of the platform's 0.25 on all). The grid was left as it was.

============================== =============== ===============
Figure                         R1 (0.78)       trial (0.66)
============================== =============== ===============
setup after the tree (flow)    -4.44 ps        -2.95 ps
setup after global-route
repair (flow)                  +0.6 ps         +0.05 ps
global-route wire length       284,083 um      298,045 um
M2 / M3 global-route usage     49% / 45%       60% / 55%
violations after pass 0        30,869          20,403
violations after pass 1        11,760          5,931
violations after pass 2        10,712          5,729
============================== =============== ===============

The committed settings were then routed in the working build on 14 threads
(capped at five passes, 2 h 41 min): 20,403, 5,931, 5,729, 1,123 and 594
violations, against 2,311 after five passes at the density of 0.78. That
routed database has not yet gone through the ECO, final stage or sign-off.

The trial ran on 4 threads at about 40 minutes a pass, the same processor
time as before, and was stopped after its third pass to free the cores. The
settings are committed for the next ASAP7 run; the release run of this
record was placed with the old ones.

.. ------------------------------------------------------------------
.. r9_trees.rst  Fanout trees at placement, trials T11 to T13
.. ------------------------------------------------------------------

==================================================
Run R9: Fanout Trees at Placement, Trials T11-T13
==================================================

Run R9 built the release 1.1 flow again from an empty build folder (a clean
clone of commit 165fb73, whose stage inputs equal release 1.1's), ASAP7 on
6 threads and IHP on 4, up to global route, and judged three ways of
building the nets of many loads against it. The trials took that build's
floorplan and ran placement, clock tree and global route again, each in a
folder of its own on 4 threads. Figures are at the slow corner in mode
``func``: at placement with ideal clocks and placement parasitics, at
global route with the built tree and global-route parasitics, before and
after the stage's setup repair.

1 Cause
=======

Design repair at placement buffers a net of many loads by walking its
Steiner tree and putting a buffer wherever slew, capacitance or fanout runs
out, so a net that spans a unit comes out as buffers in series. ABC does
the same by required time on ASAP7, where its buffers stay in the netlist.
The new check ``make check-depth`` (``scripts/buffer_depth.tcl``, run by
``make check``) follows each net from its driver through every buffer, and
fails a net of more than 32 loads whose deepest string exceeds

.. code-block:: text

   ceil(log8(loads / leaf)) + 1 + floor(span / spacing) + 1

with leaves of 32 loads on ASAP7 and 8 on IHP, and a spacing of 172 um and
1,387 um, the longest wire that ``repair_design`` leaves unbuffered
(``rsz::find_max_wire_length`` on the placed database). On the placed
databases of the release 1.1 flow it failed as it must:

.. code-block:: text

   net                                           loads  depth  allowed   span_um  verdict
   scan_en                                        5742     18        6     174.8  FAIL
   u_correct/_01428_                               289     16        4      63.7  FAIL
   u_correct/_01432_                               289     13        4      69.6  FAIL
   u_schedule/_0084_                               391     13        4      30.8  FAIL
   access_write\[0\]                              1258     11        4      74.8  FAIL
   u_correct/centre_upper\[0\]                     285     11        4      73.1  FAIL
   core_reset                                      186      7        3      90.8  FAIL
   buffer_depth: 200 nets of more than 32 loads, 46 deeper than allowed (leaf 32, branch 8, spacing 172 um)

   buffer_depth: 231 nets of more than 32 loads, 111 deeper than allowed (leaf 8, branch 8, spacing 1387 um)

The first block is ASAP7, the last line IHP, where the deepest were
``scan_en`` (11 over 5,742 loads) and ``core_reset`` (7 over 367). The IHP
Liberty's fanout limit of 8 already makes ``repair_design`` repair fanout
on every such net, so a fanout limit in the flow's SDC would give the same
strings. On ASAP7 the worst path at global route ran from the segment
table's select to ``u_correct/g_entry[26].gain_entry[14]`` (-102.6 ps
before repair, 701 endpoints).

2 The tool's gain buffering (trial T11)
=======================================

The installed ``repair_design`` takes ``-pre_placement`` (``-buffer_gain``
is its deprecated name), which buffers by gain before cells have places.
Run on the ASAP7 floorplan in a scratch session, it inserted 7,277 buffers
in 13,907 nets, took the worst setup slack with ideal clocks and no wires
from +33.6 to -89.6 ps, and left 68 nets too deep for the check, against 36
before it (ABC's strings). It was not carried further.

3 Trees at placement (trials T12 and T13)
=========================================

``flow/common/place_trees.tcl`` runs after design repair in the resize step
(``POST_RESIZE_TCL``), ahead of legalization. Every net of more than 32
loads whose string is deeper than a tree and its wire need loses all its
buffers, and ``scripts/fanout_tree.tcl`` drives its loads through a tree
built by bisection: groups of at most 32 loads on ASAP7 and 8 on IHP,
split at the median of the longer side of their box, each driven by a
buffer at its centroid, then groups of 8 buffers. ``repair_design`` then
runs again for the new trees' long branches. In T12 the last level stood
at its loads' centroid, with at most four buffers on the driver; in T13 the
tree goes up to one buffer placed at the driver. Both used
``BUFx16f_ASAP7_75t_L`` and ``sg13g2_buf_8``.

In T12, 12 IHP nets of 36 loads failed the check at placement and after the
clock tree, each with two ``sg13g2_buf_2`` that the second
``repair_design`` put between a weak driver and the top buffer:

.. code-block:: text

   wire27934 sg13g2_buf_2 (235,769) loads 1
     wire27933 sg13g2_buf_2 (230,769) loads 1
       fanout_tree_23_buf_8 sg13g2_buf_8 (228,772) loads 8

With the top buffer at the driver (T13) no net failed. The trials compare
as follows (``make check-depth`` on each stage's database):

========================== ================ ================ ================
Figure                     Release 1.1 flow T12              T13
========================== ================ ================ ================
ASAP7 nets rebuilt         none             74               74
ASAP7 placement            -32.58 ps        +11.83 ps        +9.49 ps
ASAP7 after clock tree     +12.04 ps        +9.58 ps         +8.84 ps
ASAP7 grt, before repair   -102.6 ps, 701   -28.8 ps, 310    -29.2 ps, 262
ASAP7 grt, after repair    +10.29 ps        +10.04 ps        +10.13 ps
ASAP7 depth check          46 fail          0 fail           0 fail
ASAP7 cell area at grt     6,066.7 um2      6,184.1 um2      6,209.4 um2
IHP nets rebuilt           none             209              209
IHP placement              +0.04 ns         +0.12 ns         +0.03 ns
IHP after clock tree       +0.03 ns         +0.08 ns         -0.04 ns
IHP grt, before repair     -0.392 ns, 1,553 -0.373 ns, 1,489 -0.383 ns, 1,501
IHP grt, after repair      +0.094 ns        -0.033 ns        +0.028 ns
IHP depth check            111 fail         12 fail          0 fail
IHP cell area at placement 776,220 um2      839,610 um2      839,866 um2
========================== ================ ================ ================

On ASAP7 the trees took the segment table's select and write strobe off the
worst paths: the worst path at global route now ends in the predictor's
partial sums (``u_predict/partial_carry[181]``, -29.2 ps before repair),
and the endpoints that missed fell from 701 to 262. No register's fanout
limits timing there any more, so the write strobes and the reset are not
duplicated in the RTL. On IHP the worst paths at global route are the
predictor's partial sums and single-load wire strings (six ``wire``
buffers in series on one net of ``u_correct``), which the trees do not
touch; its setup repair at global route, which aims at 0.50 ns, ended
0.07 to 0.13 ns lower in T12 and T13 than in the release 1.1 flow, each
time on a partial sum of the predictor. The ``sg13g2_buf_8`` trees raised IHP utilization
from 72% to 77% at global route, so the IHP trees use ``sg13g2_buf_4``.

Placement took 507 to 554 s against 372 to 386 s (the rebuild and the
second ``repair_design`` take about 40 s, the rest is legalization of the
new buffers), and global route 618 to 950 s against 581 and 936 s.

4 Settings of the release 1.2 build
===================================

T13 went into the flow (commit c9ea780) with ``sg13g2_buf_4`` on IHP. Stage
``eco3``, which rebuilt the reset net's buffers on the routed database, is
retired with ``scripts/reset_tree.tcl`` and ``flow/common/eco_tree.tcl``.
ASAP7 runs one ECO round (``ECO2_asap7 = 0``). The ECO rounds size for
setup without pin swaps, cloning or buffer removal, since the nets that
those change kept their old parasitics (run R7). To aim at the 27 ps of
setup that the job asks on ASAP7, the global-route repair margin rose from
10 to 40 ps and the ECO round's from 0 to 30 ps: in run R7 the extraction
after detailed routing read the worst path 17.6 ps below its global-route
estimate.

.. ------------------------------------------------------------------
.. integration.rst  Datasheet of the hard macro for chip integration
.. ------------------------------------------------------------------

=================================
Ortalis-CAL Integration Datasheet
=================================

1 Design
========

Ortalis-CAL is the skip-and-fill background calibrator of a two-step
subranging ADC. It takes the raw coarse and fine codes of the ADC backend on
its west edge, drives the reference strobe back to the ADC on the same edge,
and delivers one calibrated or filled 14-bit sample per core cycle to the
channelizer on its east edge, 12 core cycles after the sample entered. A
16-bit valid/ready configuration stream on the fabric clock enters and
leaves on the north edge.

The block is delivered as one flat hard macro per kit, with the cell name
``ortalis_cal`` on both. It holds only standard cells. The ports and their
cycle behaviour are those of the interface specification
(``doc/interface.rst``), and the port budgets are those of the committed
constraints, ``constraints/ortalis_asap7.sdc`` and
``constraints/ortalis_ihp.sdc``.

The status of the two levels is given below. Every figure in this datasheet
names the run that produced it (``runs/runs.rst``).

=============== ============ ====================================================
Level           Kit          Status
=============== ============ ====================================================
ortalis_asap7   ASAP7        SIGNOFF PASS, release 1.2 (commit 257c680), run R11
ortalis_ihp     IHP SG13G2   SIGNOFF PASS, release 1.2 (commit 257c680), run R11
=============== ============ ====================================================

This datasheet describes the databases of release 1.2, which its release
run R11 (``runs/r11_release.rst``) built from an empty build folder in a
clean clone of commit 257c680 and passed on both levels under the release
bars. Release 1.2 has the ports, outline and latency of release 1.1
(commit a476876). Its flow builds the nets of many loads as balanced trees
at placement and its RTL holds only the information bits of each read
value (run records R9 and R10), so the clock trees, the models and the
power differ from release 1.1. In release 1.0 (commit 82d9c6d) the IHP
macro missed setup at the slow corner by 0.94 ns; release 1.1 revised the
RTL and both flows for that item (run records R6 to R8).

2 Outline and orientation
=========================

The outline is a 1.6:1 rectangle with its long side from west to east,
along the data path from the ADC backend to the channelizer. The outlines
are given below.

======= ======================== ============= ================================
Kit     Die (width x height)     Die area      Source
======= ======================== ============= ================================
ASAP7   123.758 x 77.349 um      9,572.6 um2   final database, run R11
IHP     1,413.835 x 883.645 um   1.2493 mm2    final database, run R11
======= ======================== ============= ================================

The ADC backend must face the west edge and the channelizer the east edge.
The placements that keep them there are listed below. Every figure of this
datasheet was measured in R0.

=========== ============ ============ ===============================================
Orientation West, east   North, south Effect
=========== ============ ============ ===============================================
R0          kept         kept         as drawn
MX          kept         swapped      ``cfg_*`` and ``fab_clk`` face south,
                                      ``core_clk`` faces north, and the west and
                                      east pin orders run from north to south
MY          swapped      kept         ADC pins on the east, channelizer on the west
R180        swapped      swapped      ADC pins on the east, channelizer on the west
=========== ============ ============ ===============================================

Only R0 and MX are usable. The abstract declares ``SYMMETRY X``, so a tool
that honours it allows exactly these two. In MX the macro's own origin, its
lower left corner as drawn, becomes the upper left corner of the placed
outline. That origin must lie on a row boundary and a site column of the
parent, so that the rows of the macro continue those of the parent. The
ASAP7 outline is not a whole number of rows high, so the lower edge of a
mirrored ASAP7 copy lies off the row grid.

3 Views
=======

``make views KIT=asap7`` (or ``KIT=ihp``) reads the final database
``6_final.odb`` of the kit's results folder and writes the views to
``build/asap7/views/`` (or ``build/ihp/views/``). ``VIEW_ODB`` and
``VIEW_GDS`` name another database and its GDS. The views are listed below.

================================ =================================================
File                             Content
================================ =================================================
``ortalis_cal.lef``              abstract with outline, pins and obstructions
``ortalis_cal.gds``              layout, a copy of ``6_final.gds``
``ortalis_cal.v``                gate netlist without supply pins
``ortalis_cal_func.sdc``         constraints of mode ``func``, as read after the
                                 clock tree
``ortalis_cal_shift.sdc``        constraints of mode ``shift``, as read after the
                                 clock tree
``ortalis_cal_CORNER.lib``       timing model of mode ``func``, one for each
                                 corner of section 3.1
``ortalis_cal_CORNER.spef``      parasitics, one for each corner of section 3.1
``ortalis_cal_pins_EDGE.csv``    pin order of the west, east, north and south edge
================================ =================================================

The abstract blocks every layer that the block uses over the whole outline.
The rows are filled densely, so the parent routes around the macro and
reaches it only at its pins. The netlist leaves out the cells without a
signal pin (taps, fillers and decaps).

Each SDC is the committed one, read in its mode with the clock tree built,
so every port delay carries the ``-reference_pin`` of the register nearest
the mean clock arrival over the three corners. The two modes are read in
separate sessions, because OpenSTA cannot clear a design's constraints. In
``shift`` both clocks run at the shift frequency, ``scan_en`` and
``test_mode`` are held at 1, and every port delay is 30% of its clock's
period.

``make views`` ends with ``make views-check``, which fails when a view is
missing or empty or when the abstract does not declare ``SYMMETRY X``. For
a final database it then prints the port timing table of section 6.3, which
fails when a margin is negative or a figure cannot be read, and runs the
parent check of section 3.3.

The pin-order files of both kits are committed in ``views/asap7/`` and
``views/ihp/``. Sign-off compares them with the files that ``make views``
has just built (``[[rebuilt]]`` in ``signoff/NAME.toml``), so a pin that
moves fails the ``rebuilt`` check until the committed files are copied from
``build/KIT/views/`` again. The files were written from the final databases
of runs R4 (ASAP7) and R5 (IHP), and the release runs of releases 1.1
and 1.2 rebuilt them unchanged. LEF, Liberty, netlist, SPEF and GDS are not
committed.

3.1 Corners
-----------

The corners and the libraries behind them are given in the following table.
The ASAP7 models are built from the NLDM libraries of the three threshold
voltages that the flow uses (LVT, RVT and SLVT).

======== ============================ ================================
Corner   ASAP7                        IHP SG13G2
======== ============================ ================================
slow     SS, 0.63 V, 100 C            slow, 1.08 V, 125 C
typ      TT, 0.70 V, 25 C             typ, 1.20 V, 25 C
fast     FF, 0.77 V, 0 C              fast, 1.32 V, -40 C
======== ============================ ================================

The extraction rules of each kit hold one process corner, so the SPEF files
of the three corners come from the same nominal extraction, and the corners
differ only in their cell libraries. Sign-off reads the IHP slow and fast
corners with its own RC corners (about 11% from nominal), so the IHP models
are slightly optimistic at slow and pessimistic at fast against sign-off.
Each model is written in an OpenROAD session of its own that has loaded only
that corner's libraries, because a model written with several corners
loaded can take another corner's clock-to-output times.

3.2 Trial views of a placed database
------------------------------------

``make views VIEW_STAGE=place VIEW_ODB=...3_place.odb`` writes the views of
a placed database. It writes no SPEF and no GDS, and says so in its output.
Its models rest on placement estimates with ideal clocks, and its pin-order
files say that they come from a placed database, so they never pass for the
committed ones.

3.3 Parent check
----------------

``make parent-check KIT=asap7`` (or ``KIT=ihp``) reads the abstract, the
slow and fast models and the constraints of mode ``func`` from
``build/KIT/views/`` into a small parent, as the products use the macro:
four instances on ASAP7, the lower two in MX, and one on IHP
(``scripts/parent_check.tcl``). It writes the parent's netlist and
constraints, its reports and its log to ``build/KIT/parent/``. Each
instance's signal pins go to parent ports of their own, and the two clock
pins to shared ports. The instances are placed FIRM with 10 um (ASAP7) or
40 um (IHP) between them and around them, with the macro's origin on the
parent's site grid and every pin on a routing track of its layer. The
parent's pins are then placed, every signal net is routed globally on the
block's routing layers, and the parent is timed with global-route
parasitics at the slow and fast corners.

Every port constraint of ``ortalis_cal_func.sdc`` is repeated on the parent
ports of each instance. A port delay counts from the instance's clock pin,
moved by the model's clock tree path at the end that is worse for the check,
as in section 6.3. An input delay is increased by the longest path for setup
and by the shortest for hold, and an output delay is reduced by the shortest
path for setup and by the longest for hold. The parent has no clock tree.
Its clock ports take an ideal edge, and its clock wires are timed without
derates. The parent's slacks are therefore the margins of section 6.3, less
the derates on the models' arcs and the parent's wires and loads.

The check fails on any of the following:

* a missing or empty input, an SDC line that it cannot read, a crash or a
  run over 15 minutes,
* a pin that the abstract and a model do not share, or a timing arc that a
  pin's constraints need and a model lacks,
* an orientation that the abstract does not allow, an instance off the
  manufacturing or site grid, outside the core or over another, or a pin off
  the tracks of its layer,
* an unplaced parent pin, an unconnected pin, global-route overflow, or a pin
  that the route does not reach on its own layer,
* an entry of ``check_setup`` other than the reset inputs, which have only a
  maximum delay in the block's SDC too, or a negative slack.

The results on the views of the release run of release 1.2 (run R11) are
given below.

========================== ======================== ==========================
Figure                     ASAP7                    IHP
========================== ======================== ==========================
Instances                  4 (2 R0, 2 MX)           1 (R0)
Parent die                 277.516 x 184.698 um     1,493.835 x 963.645 um
Block pins on tracks       376                      94
Signal nets, parent pins   370                      94
Global route               overflow 0, 14,049 um    overflow 0, 3,801 um
Block pins reached         376                      94
Setup, slow                +115.4 ps (adc_ref_sel)  +1.249 ns (adc_fine)
Hold, slow                 +44.0 ps (scan_out)      +0.19 ns (scan_out)
Setup, fast                +279.9 ps (cal_fill)     +2.134 ns (cal_data)
Hold, fast                 +15.7 ps (scan_out)      +0.04 ns (scan_out)
Run time                   18 s                     1 s
========================== ======================== ==========================

The smallest slacks are the holds at the fast corner, both on scan
outputs: ``scan_out[6]`` on ASAP7 (+15.7 ps) and ``scan_out[3]`` on IHP
(+0.04 ns in the report's two decimals). The scan ports are not among the
interfaces of section 6.3. The smallest hold of a functional output is
+27.4 ps on ASAP7 (``adc_fine[3]``) and +0.08 ns on IHP
(``cal_data[11]``).

``make parent-check-fails`` runs the check on three broken inputs, and fails
unless the check fails on each: an abstract without the pin ``cal_valid``, an
abstract without ``SYMMETRY``, and the last instance moved west by half its
width, onto its neighbour (ASAP7) or off the core (IHP). The check does not
route in detail, so pin access by the detailed router is not covered, and it
reads neither the netlist, the SPEF, the typical model nor mode ``shift``.

4 Pins
======

4.1 Pin-order files
-------------------

Each pin-order file begins with one comment line, starting with ``#``, that
names the command which wrote it. A header ``pin,layer,x_um,y_um`` follows,
and then one row per pin in order along its edge. West and east run from
south to north, north and south from west to east. The position is the
centre of the pin shape in micrometres from the lower left corner of the
die. A reader must skip lines that begin with ``#`` (in Python, filter them
out before ``csv.DictReader``). The files are written by query from the
database, so they follow the placed pins.

The edges of the final databases are given below.

====== ===== ============ ============ =============================================
Edge   Pins  ASAP7, R11   IHP, R11     Order
====== ===== ============ ============ =============================================
west   20    M4           Metal3       ``adc_skip``, ``adc_ref_sel[0:5]``,
                                       ``adc_coarse[0:4]``, ``adc_fine[0:7]``
east   16    M4           Metal3       ``cal_valid``, ``cal_fill``,
                                       ``cal_data[0:13]``
north  38    M5           Metal2       ``cfg_*``, ``fab_clk``, ``fab_rst_n``,
                                       in the order of the pin placer
south  20    M5           Metal2       ``core_clk``, ``core_rst_n``, scan and test
                                       pins, in the order of the pin placer
====== ===== ============ ============ =============================================

The west and east pins are placed as one ordered group each, with indices
rising from south to north. Their positions are given below.

====== ========= ========================= =========================
Kit    Pitch     West (ADC backend)        East (channelizer)
====== ========= ========================= =========================
ASAP7  0.096 um  y = 22.860 to 24.684 um   y = 19.980 to 21.420 um
IHP    0.84 um   y = 344.820 to 360.780 um y = 196.980 to 209.580 um
====== ========= ========================= =========================

4.2 Supply pins
---------------

The macro has one supply pin ``VDD`` and one ground pin ``VSS``. Both are
straps of the block's top grid layer, which the parent grid must strap or via
down to. They are listed below.

====== =========== ====================================================
Kit    Layer       Straps of VDD and VSS in the final database
====== =========== ====================================================
ASAP7  M9          vertical, 1.6 um wide, 22 of VDD and 23 of VSS (R11)
IHP    TopMetal2   horizontal, 2.2 um wide, 23 of each (R11)
====== =========== ====================================================

The netlist has no supply pins, so the parent connects ``VDD`` and ``VSS``
by its own global connection rules.

5 Clocks
========

``core_clk`` enters on the south edge and ``fab_clk`` on the north edge. The
two clocks are asynchronous, and every crossing is synchronized inside the
block, so the parent needs no relation between them. Each clock pin is the
root of the block's own tree.

The insertion delay and skew of each tree at the three corners are given
below, from ``make clock-report`` on the final databases with extracted
parasitics (for IHP with sign-off's capacitance factor at slow and fast).
Each register's arrival is the midpoint of its early and late arrival under
the SDC's 5% derates, with the SDC's driving cell at the clock pin. The mean
is the figure to balance the parent's tree against. Insertion is the latest
late arrival, and skew is the spread of the midpoints.

===== ======== ======= ========= ========= ========== ========= ===
Kit   Clock    Corner  Earliest  Mean      Insertion  Skew      Run
===== ======== ======= ========= ========= ========== ========= ===
ASAP7 core_clk slow    275 ps    294 ps    336 ps     39 ps     R11
ASAP7 core_clk typical 199 ps    213 ps    244 ps     29 ps     R11
ASAP7 core_clk fast    156 ps    167 ps    192 ps     24 ps     R11
ASAP7 fab_clk  slow    83 ps     85 ps     94 ps      3 ps      R11
ASAP7 fab_clk  typical 60 ps     61 ps     68 ps      3 ps      R11
ASAP7 fab_clk  fast    47 ps     48 ps     54 ps      3 ps      R11
IHP   core_clk slow    1.827 ns  1.890 ns  2.107 ns   0.180 ns  R11
IHP   core_clk typical 1.131 ns  1.183 ns  1.317 ns   0.123 ns  R11
IHP   core_clk fast    0.738 ns  0.780 ns  0.866 ns   0.087 ns  R11
IHP   fab_clk  slow    0.604 ns  0.615 ns  0.652 ns   0.016 ns  R11
IHP   fab_clk  typical 0.374 ns  0.384 ns  0.409 ns   0.016 ns  R11
IHP   fab_clk  fast    0.240 ns  0.249 ns  0.269 ns   0.016 ns  R11
===== ======== ======= ========= ========= ========== ========= ===

The specification's targets are a skew of 44 ps and 125 ps (ASAP7) or
0.273 ns and 1.0 ns (IHP) and an insertion of 355 ps (ASAP7) or 2.185 ns
(IHP), all met. Against release 1.1 the ASAP7 core clock's slow-corner
insertion rose from 283 to 336 ps and its skew from 33 to 39 ps. The tree
builder balanced the register tree against the gated trees with 10 delay
buffers at its root, against 7 in release 1.1's flow; whether they account
for the rise, and why the gated trees came out later, has not been
analysed.

The timing models give each clock pin's shortest and longest path to a
register (``min_clock_tree_path`` and ``max_clock_tree_path``, section 6.3).
The models are written without derates and without a driving cell on the
clock pins, so these paths are shorter than the figures above. The driving
cell is left out because ``write_timing_model`` would add its delay to every
arc, and the parent times its own clock driver into the clock pin.

6 Port timing
=============

6.1 Budgets the block assumes
-----------------------------

Every input is captured by a register with no logic ahead of it, except
``cfg_out_ready``, and every output is driven straight from a register. The
SDC counts every port delay from the mean clock arrival at the block's
registers, so the parent's registers on these paths must be balanced to that
mean (section 5). The budgets of mode ``func`` are listed below. An input
delay is the time after the clock edge at which the parent delivers data,
and an output delay the time that the parent needs after the data leaves
the pin.

====================================================== ======== ========== ==========
Ports                                                  Clock    ASAP7      IHP
====================================================== ======== ========== ==========
``adc_coarse``, ``adc_fine`` (input)                   core_clk 355 ps     2.2 ns
``adc_skip``, ``adc_ref_sel`` (output)                 core_clk 400 ps     2.45 ns
``cal_data``, ``cal_fill``, ``cal_valid`` (output)     core_clk 445 ps     2.7 ns
``cfg_in_*``, ``cfg_out_ready`` (input)                fab_clk  1,250 ps   10 ns
``cfg_out_*``, ``cfg_in_ready`` (output)               fab_clk  1,250 ps   10 ns
``scan_in[0:6]``, ``scan_out[0:6]``                    core_clk 266.6 ps   1.639 ns
``scan_in[7]``, ``scan_out[7]``                        fab_clk  750 ps     6.0 ns
====================================================== ======== ========== ==========

Every port's minimum delay is 0. The clock periods are 888.8 ps and 2.5 ns
(ASAP7) or 5.464 ns and 20 ns (IHP), with a setup uncertainty of 27 ps or
0.165 ns and a hold uncertainty of 8 ps or 0.050 ns, and 5% derates early
and late. Every input is driven by ``BUFx2_ASAP7_75t_R`` or
``sg13g2_buf_2``, and every output drives 4 fF or 15 fF.

In mode ``shift`` both clocks run at 10 ns (ASAP7) or 40 ns (IHP), and
every port delay is 30% of the period. The resets are bounded to one period
of the capturing clock with ``set_max_delay -ignore_clock_latency`` and have
no hold check, because each reset is synchronized inside the block.
``scan_en`` and ``test_mode`` are static.

6.2 Timing the block guarantees
-------------------------------

The timing models describe the macro at its pins in mode ``func``. They are
computed by ``write_timing_model`` from the routed block with propagated
clocks and the corner's SPEF, and contain these arcs:

* setup and hold of every data input against its clock,
* clock-to-output delay and output transition of every output, as tables
  over the load,
* setup of ``core_rst_n`` and ``fab_rst_n``, from the bounds of their
  synchronizer paths, with no hold,
* the shortest and longest clock tree path of each clock pin, and the
  capacitance of every pin.

No path runs from an input to an output without a register, so the models
have no combinational arc. They contain neither the block's internal paths,
the crossings between the clocks, the timing of mode ``shift`` (the scan
ports have arcs at the functional clocks only), the uncertainty nor the
derates, which the parent applies in its own analysis.

6.3 Models against budgets
--------------------------

The table below sets each model's port arcs against the SDC's budgets and
against the block's own timing, per kit, corner and interface. It was made
by ``python3 scripts/port_timing.py asap7 build/asap7/views
build/signoff/ortalis_asap7/timing/func ihp build/ihp/views
build/signoff/ortalis_ihp/timing/func`` on the views and the sign-off
timing of the release run of release 1.2 (commit ``257c680``, run record
R11). ``make views`` prints the same table without the two sign-off
columns.

``Delay`` is the SDC's maximum port delay. For inputs the next two columns
are the worst setup and hold of the interface's pins. For outputs they are
the longest and shortest clock-to-output delay at the SDC's load.
``Insertion`` is the model's shortest and longest clock tree path. Because
the SDC counts from one register inside the tree and the model counts from
the clock pin, each margin takes the end of the insertion range that is
worse for it, and subtracts the SDC's uncertainty:

* input setup margin = period - setup uncertainty - delay - longest path -
  setup,
* input hold margin = shortest path + minimum delay - hold uncertainty -
  hold,
* output setup margin = period - setup uncertainty + shortest path - delay -
  longest clock-to-output,
* output hold margin = shortest clock-to-output - longest path + minimum
  delay - hold uncertainty.

The two sign-off columns give ``signoff run``'s own worst setup and hold
slack of the interface's port paths, with propagated clocks, derates and
extracted parasitics. ASAP7 times are in ps and IHP times in ns.

===== ====== ============================= === ====== ============= ============ ============== ============ =========== ============== =============
Kit   Corner Ports                         Dir Delay  Setup, CQ max Hold, CQ min Insertion      Setup margin Hold margin Sign-off setup Sign-off hold
===== ====== ============================= === ====== ============= ============ ============== ============ =========== ============== =============
asap7 slow   adc_coarse, adc_fine          in  355.0  -79.4         153.8        227.3 to 277.3 +309.0       +65.5       +290.6         +46.4
asap7 slow   adc_skip, adc_ref_sel         out 400.0  526.0         468.2        227.3 to 277.3 +163.2       +183.0      +176.8         +187.0
asap7 slow   cal_data, cal_fill, cal_valid out 445.0  441.9         371.7        227.3 to 277.3 +202.3       +86.5       +213.0         +99.8
asap7 slow   cfg_in_*, cfg_out_ready       in  1250.0 241.4         -29.0        61.8 to 69.9   +911.7       +82.9       +889.2         +69.1
asap7 slow   cfg_out_*, cfg_in_ready       out 1250.0 237.1         182.6        61.8 to 69.9   +1047.8      +104.7      +1045.3        +95.2
asap7 typ    adc_coarse, adc_fine          in  355.0  -71.2         121.3        170.2 to 205.8 +372.2       +40.9       +360.1         +27.9
asap7 typ    adc_skip, adc_ref_sel         out 400.0  369.8         337.8        170.2 to 205.8 +262.2       +123.9      +272.0         +128.1
asap7 typ    cal_data, cal_fill, cal_valid out 445.0  315.2         270.6        170.2 to 205.8 +271.8       +56.8       +279.5         +67.4
asap7 typ    cfg_in_*, cfg_out_ready       in  1250.0 165.7         -12.9        46.3 to 52.7   +1004.6      +51.2       +989.3         +42.2
asap7 typ    cfg_out_*, cfg_in_ready       out 1250.0 168.4         130.6        46.3 to 52.7   +1101.0      +69.9       +1099.4        +64.1
asap7 fast   adc_coarse, adc_fine          in  355.0  -66.9         106.4        137.3 to 165.8 +407.8       +22.9       +399.1         +13.5
asap7 fast   adc_skip, adc_ref_sel         out 400.0  283.1         261.3        137.3 to 165.8 +316.1       +87.4       +324.5         +92.0
asap7 fast   cal_data, cal_fill, cal_valid out 445.0  244.3         212.3        137.3 to 165.8 +309.8       +38.5       +317.0         +47.8
asap7 fast   cfg_in_*, cfg_out_ready       in  1250.0 126.4         -1.8         37.5 to 43.2   +1053.5      +31.3       +1042.2        +25.1
asap7 fast   cfg_out_*, cfg_in_ready       out 1250.0 130.7         99.7         37.5 to 43.2   +1129.9      +48.5       +1129.0        +45.0
ihp   slow   adc_coarse, adc_fine          in  2.200  0.222         0.641        1.247 to 1.431 +1.446       +0.556      +1.273         +0.436
ihp   slow   adc_skip, adc_ref_sel         out 2.450  2.289         1.930        1.247 to 1.431 +1.807       +0.449      +1.748         +0.696
ihp   slow   cal_data, cal_fill, cal_valid out 2.700  2.146         1.833        1.247 to 1.431 +1.700       +0.352      +1.634         +0.490
ihp   slow   cfg_in_*, cfg_out_ready       in  10.000 1.434         -0.038       0.391 to 0.407 +7.994       +0.379      +7.808         +0.328
ihp   slow   cfg_out_*, cfg_in_ready       out 10.000 0.992         0.894        0.391 to 0.407 +9.234       +0.437      +9.186         +0.448
ihp   typ    adc_coarse, adc_fine          in  2.200  0.085         0.445        0.815 to 0.949 +2.066       +0.320      +1.993         +0.241
ihp   typ    adc_skip, adc_ref_sel         out 2.450  1.490         1.265        0.815 to 0.949 +2.174       +0.266      +2.168         +0.411
ihp   typ    cal_data, cal_fill, cal_valid out 2.700  1.396         1.195        0.815 to 0.949 +2.018       +0.197      +2.020         +0.277
ihp   typ    cfg_in_*, cfg_out_ready       in  10.000 0.893         -0.016       0.252 to 0.268 +8.674       +0.218      +8.595         +0.183
ihp   typ    cfg_out_*, cfg_in_ready       out 10.000 0.633         0.572        0.252 to 0.268 +9.454       +0.254      +9.436         +0.260
ihp   fast   adc_coarse, adc_fine          in  2.200  0.009         0.343        0.575 to 0.672 +2.418       +0.182      +2.391         +0.128
ihp   fast   adc_skip, adc_ref_sel         out 2.450  1.039         0.891        0.575 to 0.672 +2.385       +0.168      +2.400         +0.256
ihp   fast   cal_data, cal_fill, cal_valid out 2.700  0.976         0.838        0.575 to 0.672 +2.197       +0.116      +2.229         +0.163
ihp   fast   cfg_in_*, cfg_out_ready       in  10.000 0.570         0.003        0.174 to 0.190 +9.075       +0.121      +9.046         +0.098
ihp   fast   cfg_out_*, cfg_in_ready       out 10.000 0.429         0.386        0.174 to 0.190 +9.580       +0.146      +9.577         +0.150
===== ====== ============================= === ====== ============= ============ ============== ============ =========== ============== =============

Every margin is positive, so a parent that meets the SDC's budgets meets the
models too. The margins leave out the 5% derates that the parent will apply
to the models' arcs. Sign-off's slacks agree with the margins within 23 ps
(ASAP7) and 0.25 ns (IHP). Sign-off reads the input hold slack up to 19 ps
(ASAP7) or 0.12 ns (IHP) below the model's margin. The models carry no
derates, so the parent's hold analysis of these inputs must apply its own.
The IHP output hold margins lie below sign-off's slacks, since each margin
takes the latest end of the insertion range. The smallest margins are hold
margins at the fast corner: of the ADC inputs, 22.9 ps (ASAP7), where
sign-off reads +13.5 ps, and of the channelizer outputs, 38.5 ps (ASAP7)
and 0.116 ns (IHP). Against release 1.1 the ASAP7 model's clock tree
paths grew (at the slow corner the longest from 231 to 277 ps), and the ADC
inputs' hold arcs more than the shortest path, so their hold margin at the
fast corner fell from 38.8 to 22.9 ps.

7 Resets
========

``core_rst_n`` and ``fab_rst_n`` are asynchronous and active low. Each is
synchronized inside the block, for assertion and release, to every clock
that it reaches, so the parent may drive them from any source. The minimum
lengths are given below, in cycles of each clock (interface specification,
section 5.3). They hold at every ratio of the two periods. Both clocks must
run during either reset, and either may stop outside a reset.

========== ================ ===============
Reset      core_clk cycles  fab_clk cycles
========== ================ ===============
core_rst_n 8                4
fab_rst_n  8                4
========== ================ ===============

The lengths cover the five core cycles in which an access issued from a
request that the reset drops raises its acknowledge, and both crossing
delays of at most one capturing period each, before the fabric can raise its
next request.

At power-up both resets are asserted together and held for the lengths above
with both clocks running. They may be released in either order, since a
reset of one domain alone is allowed at any time (interface specification,
sections 5.1 and 5.2). ``cfg_in_ready`` stays low while either reset is in
effect. With h the first ``fab_clk`` edge at which both pins are sampled
high, the first word can be transferred at edge h + 4. Let R be the third
``core_clk`` edge at which ``core_rst_n`` is sampled high. The samples
captured at edges R + 1 to R + 16 are invalid, so ``cal_valid`` first rises
with the sample captured at edge R + 17, launched at edge R + 28. While
``cal_valid`` is low, ``cal_data`` and ``cal_fill`` are 0.

A core reset alone clears every table and coefficient and the strobe in
flight, and the fabric side keeps a response that is being sent. A fabric
reset alone drops a partly received request and a partly sent response, and
the sample path runs on undisturbed.
``scan_en`` and ``test_mode`` must be held at 0 in functional operation.
With ``test_mode`` high the synchronizers are bypassed and the reset pins
act directly as synchronous resets.

8 Configuration bring-up
========================

After a core reset every enable is 0, so the block passes the corrected
samples with the nominal segment terms (offset 0, gain 2.0), issues no
strobe and does not adapt. The registers are written through request
packets on ``cfg_in_*``, each answered by one response of four words on
``cfg_out_*`` (interface specification, section 4). A write is a header
(bits 15:14 = 1, a tag in bits 13:10, the word address in bits 8:0)
followed by data bits 31:16 and 15:0. The block takes one request at a time.

The bring-up order is given below. The step that matters most is the start
predictor. In the model at ten taps, adaptation from zero coefficients
reached only 17.7 dB (5 to 204 MHz) and 14.7 dB (5 to 42 MHz) of prediction
gain after five million samples, against 19.1 dB and 15.2 dB from the
bounded least-squares predictor (block specification, section 6).

==== ================ ===============================================================
Step Addresses        Content
==== ================ ===============================================================
1    0x080 to 0x0BF   reference level L[r] of each reference that the ADC converts,
                      in output LSBs with 4 fraction bits
2    0x0C0 to 0x0FF   reference sequence, and its length N at 0x102
3    0x101, 0x103     skip period P (64 to 1,024) and the ADC's return delay D (1 to 16)
4    0x040 to 0x047   start predictor c_1 to c_8, the band's least-squares predictor
                      held to plus or minus 2, in Q2.16
5    0x000 to 0x03F   segment offsets and gains, where a foreground calibration
                      gives better values than the nominal ones
6    0x104 to 0x106   step shifts s, so and sg, where the reset values (8, 4, 8)
                      do not suit the product
7    0x100            enables: calibration (bit 0), adaptation (bit 1), estimation
                      (bit 2), last
==== ================ ===============================================================

The start predictors below are those on which the model's adaptation
settled for the two bands of the specification, on band-limited Gaussian
noise of 1,200 LSB rms, with a fill error of 147.3 and 228.9 LSB rms
(``make -f tb/Makefile fill-error`` at commit 4a61e98, as in section 6 of
the block specification). A product whose signal differs computes its own from the
band's autocorrelation. A value of 2.000 stands for the largest code,
131,071, because +2 lies outside Q2.16.

=============== ======= ======= ======= ======= ======= ======= ======= =======
Band            c_1     c_2     c_3     c_4     c_5     c_6     c_7     c_8
=============== ======= ======= ======= ======= ======= ======= ======= =======
5 to 204 MHz    2.000   -1.023  -1.425  2.000   0.134   -2.000  1.661   -0.496
5 to 42 MHz     2.000   -2.000  0.333   1.473   -2.000  1.094   -0.182  -0.140
=============== ======= ======= ======= ======= ======= ======= ======= =======

The design has eight taps, so a write to 0x048 to 0x04B is refused with the
error flag. Writes that change a value while calibration runs are allowed at
any time, and their interaction with the sample path is given in section 4.5
of the interface specification. The status word at 0x107 counts the
estimator's write-backs and shows a strobe in flight, which lets software
confirm that calibration runs.

9 Power and supply
==================

9.1 Power
---------

The power per instance is that of the workload run of the testbench
(``test=workload``, seed 1), simulated on the final netlist with its
parasitics at the typical corner in mode ``func``, at the periods of that
mode.
The activity comes from a simulation without cell delays, so glitch power is
left out. The figures are given below. The ASAP7 SoC carries four instances,
70.2 mW in all.

====== ========= ============ ============ =========== ========= ======= ===
Kit    Total     Internal     Switching    Leakage     Clock     Supply  Run
====== ========= ============ ============ =========== ========= ======= ===
ASAP7  17.55 mW  10.99 mW     6.52 mW      0.040 mW    3.43 mW   25.1 mA R11
IHP    80.18 mW  53.43 mW     26.73 mW     0.013 mW    27.89 mW  66.8 mA R11
====== ========= ============ ============ =========== ========= ======= ===

The supply current is the total power at the typical supply (0.70 V or
1.20 V). The clock figure is the share of the clock network within the
total.

9.2 Static IR drop
------------------

The specification limits the static drop to 2% (ASAP7) or 3% (IHP) of the
supply on each rail, measured at the cells. Sign-off measures the block's own
drop at the workload's power with ideal supplies on the block's supply pins.
The drops of the block and of the chip's grid add, so the chip's grid must
keep its own drop at the block's straps within the remainder, as given
below.

====== ===== ========== ================= ========================= ===
Kit    Rail  Limit      Block's own drop  Left for the chip's grid  Run
====== ===== ========== ================= ========================= ===
ASAP7  VDD   2%, 14 mV  0.39%, 2.72 mV    1.61%, 11.3 mV            R11
ASAP7  VSS   2%, 14 mV  0.25%, 1.78 mV    1.75%, 12.2 mV            R11
IHP    VDD   3%, 36 mV  0.17%, 1.99 mV    2.83%, 34.0 mV            R11
IHP    VSS   3%, 36 mV  0.14%, 1.71 mV    2.86%, 34.3 mV            R11
====== ===== ========== ================= ========================= ===

The percentages are of the typical supply. The chip's figure must hold with
all four ASAP7 instances drawing their workload current at once, at every
strap of the block.

10 Open items
=============

The following is open or has not been run:

* detailed routing to the macro's pins and flat timing with the netlist and
  SPEF in a parent (the parent check of section 3.3 stops at global route
  and the models).
* the ASAP7 block's internal hold margin is thin: sign-off reads +2.3 ps at
  the fast corner (``u_estimate/g_entry[27].entry_select`` to
  ``g_entry[28].level_entry[2]``), against +20.0 ps in release 1.1. The
  timing models hide internal paths, so only a flat analysis of the parent
  with the netlist and SPEF would show how the parent's own derates and
  clock source move it; that analysis has not been run.

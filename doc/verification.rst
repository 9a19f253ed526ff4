.. ------------------------------------------------------------------
.. verification.rst  Testbench, reference model and runs
.. ------------------------------------------------------------------

==================================
Ortalis-CAL Verification Plan
==================================

1 Testbench
===========

The top-level testbench ``ortalis_tb`` drives ``ortalis_cal`` at its pins
only, from the interface specification. ``core_clk`` runs at the period given
by ``+period_ns`` and ``fab_clk`` at the fabric period of the same kit
(2.5 ns with the ASAP7 core period, 20 ns with the IHP one, or
``+fab_period_ns``), with a random phase between them. An ADC model converts band-limited noise
(5 to 204 MHz at 1,125 MS/s), random codes or directed patterns through a
two-step converter with per-segment offset and gain errors, and answers each
``adc_skip`` with the conversion of the selected reference level D cycles
later. A configuration driver sends request packets on ``cfg_in_*``, and a
receiver on ``cfg_out_*`` takes the responses under one of four ready
patterns (always ready, long holds, ready one cycle after valid, random).

The bench-side files are listed below.

=========================== ==================================================
File                        Content
=========================== ==================================================
``tb/ortalis_tb.sv``        top, clocks, ADC model, driver, receiver, checks
``tb/ortalis_tb_tests.svh`` the runs of section 4
``tb/adc_stimulus_pkg.sv``  band-limited noise, converter, random numbers
``model/ortalis_model.sv``  bit-exact cycle model and register map
``tb/fill_error.sv``        fill error of the adapted predictor, model only
``tests/model/``            formula and schedule checks of the model
``tests/xcheck/``           Icarus four-state check of the control outputs
``tests/read_stage_tb.sv``  segment reads against write-backs and core reset
                            sweep, the extra bench of section 7
``tests/read_review_tb.sv`` configuration reads against the tables, the
                            read review bench of section 8
``tests/read_review.sh``    its runs and failing mutants
``tb/Makefile``             ``bench``, ``model-check``, ``fill-error``,
                            ``xcheck`` and ``xcheck-fails``
``tb/scan/``                scan shift bench and its failing-netlist check
=========================== ==================================================

2 Reference model
=================

The model is a class that takes one core edge at a time: the raw sample
captured at that edge, whether the core logic is in reset at it, and the
configuration access that executes at it. It returns the outputs after the
edge and the read data of the access, which is the register contents after
the previous edge. It follows the arithmetic of interface section 2 and the
edge schedule of section 3 at the unit boundaries, and holds every register
of section 4.4.

The model runs behind the design. Each response stamp gives the execution
edge E of its request as R + stamp, with R taken from the reset pin as the
third core edge at which it is sampled high. The model does not pass the
acceptance edge of a request whose response has not arrived, so every write
is applied at its own edge and every read is checked against the contents
after E - 1.

Two cases have no single execution edge. A write that reached the core before
a core reset and executed again after it is tried at every edge of the window
before the reset, and the edge that reproduces the recorded outputs is kept
(the reset clears any difference). A write whose response a fabric reset
dropped leaves its register holding the old or the written value, and the
next read of that register decides which. The runs give such writes only to
registers that no output depends on.

3 Checks
========

Every run makes the checks listed below. A run ends with ``BENCH PASS`` only
when none has failed.

================================ ===============================================
Check                            Rule
================================ ===============================================
Outputs                          ``adc_skip``, ``adc_ref_sel``, ``cal_valid``,
                                 ``cal_fill`` and ``cal_data`` equal the model
                                 on every core edge from the first reset on
Invalid samples                  ``cal_data`` and ``cal_fill`` are 0 while
                                 ``cal_valid`` is low
Reference leak                   a reference conversion leaves as a fill or
                                 with ``cal_valid`` low
Scan output                      ``scan_out`` is 0 in functional mode
Responses                        one response per accepted request, header
                                 with tag and error flag, zero data for writes
                                 and errors, zero stamp for errors
Read data                        equal to the model at the stamped edge
Request handshake                no header before the previous response ends,
                                 ``cfg_in_ready`` low while a request is held
Reset window                     ``cfg_in_ready`` low from edge b + 3 to edge
                                 h + 3 (interface section 4.3), no response
                                 word taken in that window of a fabric reset
Response handshake               a word offered stays unchanged until taken,
                                 and the next word of a response follows with
                                 no gap
================================ ===============================================

4 Runs
======

The runs are the plusargs entries of the sign-off bench, each finished by
``+period_ns``. The following table gives what each run does and the
design-review case that it covers.

=============================== ==================================================== ==================
Run                             Content                                              Review case
=============================== ==================================================== ==================
``test=workload +seed=1``       marker sample for the latency, then skip period 64,  throughput and
                                adaptation and estimation on band-limited noise with latency figures
                                reads and writes of coefficients and segment terms;
                                prints ``FIGURE latency_cycles`` and
                                ``FIGURE samples_per_cycle``
``test=resets +seed=2``         core, fabric and both resets in traffic, each kind   L2, S1, S3
                                at minimum length started in each of 36 core cycles
                                of a transfer, core and fabric resets inside a write
                                packet, a reset pin falling 20 ps before a fabric
                                edge during a pending write, both resets at minimum
                                length from random states, accesses waiting for the
                                first ready cycle after every reset
``test=settings +seed=3``       skip period 64 and 1024, sequence length 64 and 1,   refused requests
                                return delay 16 and 1 and changed with a strobe in
                                flight, step shifts 0 and 15 with saturation, every
                                kind of refused request with the register read
                                before and after, range ends read back
``test=backpressure +seed=4``   traffic under long ready holds, ready one cycle      S2
                                after valid, random ready, gaps in ``cfg_in_valid``
``test=o1 +seed=5``             alternating y with c_1 = -1, three amplitude steps   O1
                                each giving one nonzero error, coefficients read
                                back against the sign-data rule computed in the
                                bench from the captured codes, then 48 fills whose
                                exact sum lies within 8 of the rounding boundary,
                                with random full-range coefficients and samples
``test=o2 +seed=6``             one segment 3 LSB off, so = 6, noiseless references  O2
                                at three fine positions; residual below 0.5 LSB,
                                then 64 references spread over all 32 segments
                                with errors up to 40 LSB, so = 0 and 2, and the
                                offsets read back while the write-backs land
``test=o3 +seed=7``             each term of all 32 segment entries written in       O3
                                alternating bit patterns and the other term read
                                back, then an offset or gain write to the estimated
                                entry placed by its stamp at m - 1 to m + 8; the
                                write-back is cancelled from m + 1 to m + 6 (value
                                and count read back)
``test=l1 +seed=8``             every register written, core reset in traffic,       L1
                                every register read at its reset value, no strobe
                                until calibration is enabled, then the first strobe
                                P edges after the enable
``test=l2 +seed=9``             sixteen resets of either domain at random fabric     L2
                                phases with ``cfg_in_valid`` and ``cfg_out_ready``
                                held high
``test=l3 +seed=10``            return delay 16, a minimum-length core reset started L3
                                in each of the 16 flight cycles of a strobe
``test=mixed +seed=11``         random configuration of every register, random       general
                                receivers and sender gaps, noise or random codes,
                                range ends of tables and coefficients, core resets
``test=testmode +seed=12``      ``test_mode`` high: the reset pins act directly,     synchronizer bypass
                                core, fabric and both resets between traffic
=============================== ==================================================== ==================

All twelve runs take about 3 s together on the RTL (``make -f tb/Makefile
bench``), with either kit's period.

A minimum-length reset in these runs holds the pins until four core and four
fabric edges have sampled them low. Four fabric edges take more than three
fabric periods, which hold at least eight core edges at both kits' clocks
(7.5 ns against 0.8888 ns, 60 ns against 5.464 ns), so each such reset has
the lengths of interface section 5.3. At a core period above 3/8 of the
fabric period the bench could hold the pins for fewer than eight core edges.

The rounding fills of ``test=o1`` arm a pattern of ten ADC codes ahead of
the next reference conversion. The bench draws all coefficients and samples at
random, then solves one coefficient, rotating over the taps, so that the
exact sum falls just below the half for one trial in two and on or just above
it for the other. Odd segments carry an offset of 1 LSB so that the solved tap
sees an odd sample. Any error in a tap product's low bits then changes the
fill, which the bench also compares with its own rounded sum.

The all-segment pass of ``test=o2`` programs two levels per segment whose Q4
codes differ in parity. With so = 0 a write-back does not depend on the stored
offset, so a wrong bit lasts only until the next write-back to that segment,
4,096 samples later at most. The offsets are therefore read in a loop that
covers all 32 segments several times within each pass.

5 Other checks
==============

The model's formulas and schedule are checked alone against hand-computed
cases by ``make -f tb/Makefile model-check``. The four-state check
(``make -f tb/Makefile xcheck``) simulates the RTL in Icarus from unknown
flop contents, applies both resets at their minimum length, runs
configuration traffic and a core reset, and fails when ``cal_valid``,
``cal_fill``, ``adc_skip``, ``adc_ref_sel``, ``cfg_in_ready`` or
``cfg_out_valid`` is unknown on any edge after the reset.
``make -f tb/Makefile xcheck-fails`` runs it with the core reset pin left
high and passes only if the check fails.

The scan shift simulation (``make scan-sim KIT=asap7`` or ``KIT=ihp``) runs
on a kit's final netlist, ``6_final.v`` by default, with cell models that
Yosys writes from the kit's typical Liberty at run time and a latch-and-AND
model of each clock gate cell. ``scripts/scan_trace.tcl`` first follows
every chain of ``scan_chains.csv`` through the netlist from ``scan_in`` to
``scan_out`` and derives its polarity (the ASAP7 scan flops drive only QN).
The bench then holds ``test_mode`` and ``scan_en`` high, shifts a
pseudo-random stream through every chain at once, and finds the one delay
and polarity at which each ``scan_out`` repeats its stream. A chain passes
only at its listed length and polarity with no unknown bit after flushing.
Verilator runs twice from different random flop contents, and Icarus runs
once in four states. The simulation has no delays, so it checks the chains'
connection and shift function, not their timing, and capture is not run.
``make scan-sim-fails`` breaks two chains in a copy of the netlist (a scan
enable tied low on chain 2, a flop bypassed on chain 7) and passes only if
exactly those two chains fail.

The flow's own checks of release 1.1 were each seen to fail on a bad
input. ``flow/common/pins_fixed.tcl``, which places every pin at its
committed place, stopped with "FLW-0992 pins_fixed: pin adc_fine[3] is in
no pin-order file" on a copy of the IHP west file without that pin.
``scripts/synth_timing.tcl`` (``make synth-timing``) exits 1 when a path
class finds no register, as it did with a pattern that matched no product
register. ``scripts/parent_check.tcl`` fails on an abstract without a pin,
one without symmetry and overlapping instances (``make
parent-check-fails``). ``flow/ihp/floorplan_ties.tcl`` stops when a tie net
reaches a port or a setting is missing; that stop was not provoked.

Release 1.2 adds the buffer-depth check ``scripts/buffer_depth.tcl``
(``make check-depth``, part of ``make check``; its rule is section 8.3 of
the block specification). It failed on the placed databases of the release
1.1 flow, built from an empty folder at commit 165fb73: on ASAP7 46 of 200
nets of more than 32 loads were too deep (``scan_en`` 18 levels,
``access_write[0]`` 11), on IHP 111 of 231 (run record R9). Its stops on a
missing setting, a missing block or an unknown kit were not provoked. The
fanout tree builder (``scripts/fanout_tree.tcl``) and the IHP placement of
the held read registers (``flow/ihp/place_held.tcl``) are flow steps, not
checks; the depth check and sign-off judge what they build.

The fill error is measured by ``make -f tb/Makefile fill-error`` (about a
minute). Band-limited Gaussian noise at 1,200 LSB rms is converted and
corrected by the model. The predictor starts from the least-squares solution
with the coefficients held to the Q2.16 range, adapts with s = 0, 4 and then
8 for 10^6 samples each, and is measured at s = 8 over two windows of
4·10^5 samples. The results are given below.

================================= ============ ============ ============== ==============
Band                              Fill error   Prediction   Bounded least  Unbounded
                                  (LSB rms)    gain (dB)    squares (dB)   optimum (dB)
================================= ============ ============ ============== ==============
5 to 204 MHz at 1,125 MS/s        133          19.1         19.1           35.2
5 to 42 MHz at 183 MS/s           210          15.2         15.2           28.6
================================= ============ ============ ============== ==============

Started from zero coefficients at s = 0, the predictor reaches 17.7 dB and
14.7 dB after 5·10^6 samples and is still rising slowly, because the
band-limited input leaves some directions of the coefficient space with very
small steps.

6 Mutation survivors
====================

The sign-off mutation check left the four survivors below; the last two
still survive in the whole sign-off run of IHP at commit 7d3d040 (mutants
99 and 103, at the lines that the check reports). Each was applied to
a copy of the RTL and run through all twelve runs.

============================================ =========== ==========================================
Mutant                                       Outcome     How
============================================ =========== ==========================================
``ortalis_correct.sv:78``, held bit 4 of     caught      ``test=o3``, offset 29 reads 0x15545 after
segment 29's offset stuck at 0                           a gain write, written 0x15555
``ortalis_predict.sv:108``,                  caught      ``test=o1``, rounding fills off by one
``g_multiplier[5].fifth_sum[3]`` stuck at 1              (about 20 errors), also with tap 6
``ortalis_schedule.sv:111``, bit 4 of the    equivalent  no output can change, see below
next ``remaining`` stuck at 0
``ortalis_correct.sv:316``, ``sum_valid``    equivalent  no output can change under resets of
not reset                                                the specified length, see below
============================================ =========== ==========================================

The first mutant sits on the hold input of the write-back multiplexer, which
the entry takes when a configuration write to its gain alone enables its
clock. Such a write cleared bit 4 of offset 29. The estimator never takes that
input, so write-backs alone cannot show it. ``test=o3`` now writes each term of
every entry and reads the other back, with patterns that hold every bit at 1
once and at 0 once.

The generate index of ``g_multiplier`` is the tap number k, so the second
mutant sits in the multiplier of c_5. Forcing the partial sum bit adds 8 to the
product, that is 2^-13 of an output LSB. It shows only when the exact sum lies
within 8 of the rounding boundary, which the rounding fills arrange.

The countdown ``remaining`` holds bit 4 only as the value 16, right after a
strobe that loads D = 16, since D is 1 to 16 and a write outside that range is
refused. The mutant holds 0 in that cycle. The next edge decrements either
value to 15, because 0 - 1 wraps to 31 and bit 4 is dropped, so both designs
agree from then on. In the cycle where they differ, neither value is 1, so
the return tag and ``strobe_in_flight`` (status bit 16) are unchanged. No new
strobe can load the counter while one is in flight, as P is at least 64, and a
core reset loads 0 in both designs. The proof would need the invariant that
the delay register holds 1 to 16. Only ``scan_en`` high could load an
unchecked delay, and ``scan_en`` is 0 in functional operation.

Without its reset condition, ``sum_valid`` still loads ``product_valid`` at
every edge, and ``product_valid`` is reset. The two designs therefore differ
only in the cycle after the first edge of a core reset. Both readers of
``sum_valid``, ``aligned_valid[1]`` in the output stage and ``level_active`` in
the estimator, are reset at the next edge. Interface section 5.3 requires
``core_rst_n`` to be low for at least eight core cycles, and the logic reset
then covers at least eight edges, in test mode as well. Only a reset of a single
edge, which the specification excludes, would let the stale valid bit reach
``cal_valid``. The proof treats the reset pin as a free input, which admits
that pulse. Every run already compares all outputs on every edge through and after
its core resets, and none fails with this mutant.

7 Segment read bench
====================

Both sign-off configurations carry a second bench of the same top,
``read_stage_tb`` in ``tests/read_stage_tb.sv``. It drives ``ortalis_cal`` at
its pins and is built with the model and the stimulus package of the main
bench. Each response is resolved to its execution edge E from the stamp as in
section 2, each read is checked against the model's contents after E - 1,
and the outputs are compared with the model on every core edge.
``make read-stage-bench`` builds it with the flags of ``tb/Makefile`` and runs
it at the clocks of both kits, in about 3 s for all six runs. The runs are
listed below.

================================ ==========================================================
Run                              Content
================================ ==========================================================
``test=read_stage +seed=1``,     reads of segment 16's offset (0x010) and gain (0x030)
``test=read_stage +seed=2``      while the estimator writes the entry back every 64 samples
``test=reset_sweep +seed=3``     a minimum-length core reset in each core cycle of a read
                                 and of a write, from the header to past the last
                                 response word
================================ ==========================================================

In ``test=read_stage`` the ADC holds coarse code 16 with random fine codes.
The bench sets level 0 at the segment centre (0x1000), skip period 64, return
delay 1, so = 0 and sg = 15, and enables calibration and estimation. Every
strobe launched at edge t then writes entry 16 back at edge t + 7. The bench
learns the delay from the transfer of a header to its execution edge. It
starts a read of one term at a fabric edge whose predicted execution edge
lies within one edge of a write-back, and reads the other term right after
it. A run passes only when each term has at least 50 reads whose write-back,
in the model, changes the term at E - 1, at E and at E + 1. The fine code of
a reference conversion keeps one sign for 32 strobes at a time. With random
signs the gain would shrink at sg = 15 on average at every write-back, to
about a seventh of its nominal value after 1,000 strobes, and the terms would
move in ever smaller steps. With the sign kept in blocks the gain stays within
30% of nominal over 3,000 strobes.

The counts on the RTL are given in the following table, as reads of the
offset and of the gain with a changing write-back at E - 1, E and E + 1.

============== ====== ============== ============== =============
Clocks (ns)    Seed   Offset reads   Gain reads     Reads checked
============== ====== ============== ============== =============
0.8888 / 2.5   1      60, 51, 60     60, 50, 60     686
0.8888 / 2.5   2      60, 50, 60     60, 50, 60     684
5.464 / 20     1      50, 60, 60     50, 60, 60     684
5.464 / 20     2      50, 60, 60     50, 60, 60     686
============== ====== ============== ============== =============

A read stage that loads ``read_data`` at E + 1 from the segment table's read
value, in place of ``segment_held``, returns the contents after E. Applied to
a copy of the RTL, it passes all twelve runs of the main bench at both kits'
clocks, because those reads meet a write-back of the same entry at E only by
chance. Both ``read_stage`` runs fail with it, with one mismatch for every
read that has a write-back at E (101 and 100 with the ASAP7 clocks, 120 and
120 with the IHP clocks).

``test=reset_sweep`` first measures a read and a write of level 5 without a
reset, from the fabric edge that takes the header to the one that takes the
last response word. They span 31 and 39 core cycles with the ASAP7 clocks and
37 and 51 with the IHP clocks. A minimum-length core reset then starts 0.3
cycles after each core edge from the header on, over 48 edges or the longer
span plus 4 (55 with the IHP clocks), once within a read and once within a
write. Each request must get exactly one response, and level 5 is read after
each reset and checked against the model at the stamped edge. Level 5 feeds
no output while calibration is off, so a write that executes before the reset
and again after it needs no model of its first execution. The sweep reaches
both sides of the reset: 41 reads and 29 writes execute before it with the
ASAP7 clocks, 44 and 30 with the IHP clocks. A copy of the RTL in which a core
reset also clears ``cfg_out_valid`` fails this run at both kits' clocks, with
no response to a read whose reset starts 7 (ASAP7) or 11 (IHP) cycles after
its header.

8 Read review bench
===================

The read review bench ``read_review_tb`` in ``tests/read_review_tb.sv``
checks the configuration reads of releases 1.1 and 1.2 against the design's own
tables, which it reads through hierarchical references to the segment
table, the coefficients and the level table. It uses no other internal
signal except the access unit's ports (request, acknowledge and write
strobes), so it cannot be a sign-off bench and runs from ``make
read-review-bench`` instead, in about 50 s. The execution edge E of each
access is the edge before its acknowledge rises (specification section 5).
Every run checks that no request rises while an access is busy, that each
stamp equals E - R with R taken from the reset pin, that each read returns
the table contents after E - 1 and that each write is in its register
after E. The runs are listed below, each at the ASAP7 and the IHP clocks.
Design review section 5 gives their results.

======================= =========================================================
Run                     Content
======================= =========================================================
``test=segment``        reads of segment 16 aimed at its write-backs, at least
                        50 of each term with a change at E - 1, E and E + 1
``test=coefficient``    3,000 coefficient reads and 375 writes with s = 0
``test=resets``         core, fabric and both resets in each core cycle of a
                        read and of a write, then a read in the first ready
                        cycle
``test=ratio``          fabric resets of the length of interface section 5.3
                        in each fabric cycle of a transfer, with the core
                        period 1.5 (``+seed=4``) and 1.2 (``+seed=6``) times
                        the fabric period, then of four core cycles, whose
                        faults are only counted
``test=unknown``        Icarus from unknown flop contents, every register
                        class read first, resets in every fifth core cycle
======================= =========================================================

Every reset in the bench lasts the minimum lengths, 8 core and 4 fabric
cycles, except the counted sweep of ``test=ratio``.
``make read-review-bench-fails`` applies four mutants of
``ortalis_access.sv`` to copies of the RTL and passes only when every run
listed for each fails at both kits' clocks: ``read_data`` from the live
segment value at E + 1, the stamp one edge late, a second access issued
before the acknowledge rises, and a stamp loaded by writes alone, which
leaves it unknown in Icarus.

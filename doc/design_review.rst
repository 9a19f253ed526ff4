.. ------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and their cover
.. ------------------------------------------------------------------

=========================
Ortalis-CAL Design Review
=========================

1 Result
========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan found three
more cases on resets and the configuration handshake. Each fault is listed
below with its failing case, its severity, the fix now in the specification
(or the reason for none), and the testbench run or flow run that covers it.
Testbench runs are named by their plusargs (section 4 of the verification
plan).

2 Sample path
=============

The faults in ordinary operation are listed in the following table.

==== ======== ============================================ ============================================ ==========================
Case Severity Failing case                                 Fix                                          Cover
==== ======== ============================================ ============================================ ==========================
O1   high     The error reached the accumulators at p + 13 The add at p + 14 applies e[p] with the sign  ``test=o1``
              with sgn y[p - k - 1], which is not          of y[p - k]. The sign line length follows
              sign-data LMS, and a model written from the  (k + 11 positions).
              same schedule agreed with it.
O2   medium   An absolute offset with 4 fraction bits      The offset is the deviation from the centre  ``test=o2``
              stalls on a 3 LSB error at so = 6.           512 c - 7936, with 8 fraction bits.
O3   medium   Spending a spare stage later moves the       The unit boundaries are fixed (m + 3, p + 2, ``test=o3``
              update delay and the write-cancel window.    p + 10). The predictor owns p + 3 to p + 10.
O4   medium   Q2.16 clips the best predictors for both     None. The format is the requirement's. The   fill-error run of the
              bands, losing prediction gain.               fill error reached is stated in section 6    model, ``make fill-error``
                                                           of the specification.
==== ======== ============================================ ============================================ ==========================

3 Resets, errors and modes
==========================

The faults at limits, errors and mode changes are listed below. Cases S1 to
S3 come from the second reading.

==== ======== ============================================ ============================================ ==========================
Case Severity Failing case                                 Fix                                          Cover
==== ======== ============================================ ============================================ ==========================
L1   high     A synchronous reset never reached gated      Every clock gate's enable includes the       ``test=l1``
              registers, so the enables and skip period    synchronized reset.
              kept random values after power-on.
L2   high     A synchronously reset ``cfg_in_ready`` took  ``cfg_in_ready`` is lowered from the         ``test=l2``,
              words on the first edge of a fabric reset,   synchronizer's second stage, one cycle       ``test=resets``
              and a whole packet during a core reset.      before the logic's reset (interface 4.3).
L3   high     A strobe in flight across a core reset       The first 16 samples after a core reset are  ``test=l3``
              leaked its reference level as a valid        invalid, whatever the return delay.
              sample.
L4   medium   With ``scan_en`` held in the flow's SDC,     The flow's SDC leaves ``scan_en`` and        placement run, check_setup
              shift paths behind clock gates got no hold   ``test_mode`` free. Only sign-off modes hold and shift hold slack
              repair.                                      them.
S1   high     An asynchronous clear of ``cfg_in_ready``    ``cfg_in_ready`` is a plain register,        ``test=resets``
              on a core reset can fall inside the          lowered through a ``fab_clk`` synchronizer
              sender's sampling window, so sender and      of the core reset. The parser is not reset
              block disagree about a word and the parser   by a core reset, and a held request
              slips out of step.                           executes after it.
S2   high     With ``cfg_out_ready`` registered at the     ``cfg_out_ready`` steers the next state of   ``test=backpressure``
              pin, a word is either repeated, lost, or     the ``cfg_out`` registers in the same
              offered for one cycle only.                  cycle, within its input budget.
S3   high     A reset asserted without synchronization     Both edges of each reset are synchronized    ``test=resets``
              reaches state flops and clock-gate enables   by plain flops. The minimum lengths include
              inside their setup window.                   these cycles (interface 5.3).
==== ======== ============================================ ============================================ ==========================

4 Budgets
=========

The budget faults are listed below.

==== ======== ============================================ ============================================ ==========================
Case Severity Failing case                                 Fix                                          Cover
==== ======== ============================================ ============================================ ==========================
B1   high     The limits' cell ceilings (92,000 and        None. The requirement's counts are planned   first synthesis, size
              60,000) read as relaxed targets.             sizes. The ceiling allows for synthesis      table in section 7 of the
                                                           settings, and ``TAPS`` holds the plan.       specification
B2   medium   A 105 x 66 um ASAP7 outline cannot hold the  The outline is sized from the synthesized    placement run,
              flops and logic at 60%.                      area with scan flops.                        floorplan check
B3   medium   The west region was overfull and the clock   Region widths follow the units' synthesized  placement run, region
              root sat away from most sinks.               area, and ``core_clk`` enters below the      utilization
                                                           west region's east edge.
B4   high     The IHP correction sum did not fit one       The gain product and the carry-propagate     placement run, paths from
              cycle with scan flop overheads of 0.76 ns.   add are split over m + 2 and m + 3.          m + 1 to m + 3 at slow
==== ======== ============================================ ============================================ ==========================

5 Release 1.1: configuration read stage
=======================================

The revision of commit ee42a00 holds each unit's read value at edge E and
writes the selected one to ``read_data`` at edge E + 1, with the
acknowledge. It was reviewed against the requirements and the changed plan
by working concrete cases through the RTL: reads of a segment entry whose
write-back lands at E - 1, E and E + 1, reads of coefficients during
adaptation, back-to-back requests, core and fabric resets in each stage of
a transfer, four-state values after reset and response timing, at both
levels' clocks.

The cases are simulated by the read review bench ``read_review_tb``
(section 8 of the verification plan), which reads the segment table, the
coefficients and the level table through hierarchical references, and by
the extra bench ``read_stage_tb``. The figures below are those of ``make
read-review-bench``, first with the ASAP7 clocks (0.8888 ns and 2.5 ns) and
then with the IHP clocks (5.464 ns and 20 ns).

In ``test=segment`` every read of segment 16 returned the contents after
E - 1. The offset was read 95, 75 and 60 times with a write-back that
changed it at E - 1, E and E + 1, and the gain 95, 74 and 60 times. With
the IHP clocks the counts were 61, 60 and 61 for the offset and 61, 60 and
60 for the gain. In ``test=coefficient`` all 3,000 coefficient reads during
adaptation returned the contents after E - 1, and 2,978 and 2,976 of them
met a coefficient that changed at both E - 1 and E. Every run checks each
access at the read stage's ports. No request rose while the access was
busy in any run, and every response stamp equalled E - R outside the
faults of ``test=ratio`` given below, in all 3,377 accesses of each
``test=coefficient`` run for example.

In ``test=resets`` a core reset started in each of 35 core cycles of a
read and 43 of a write (40 and 56 with the IHP clocks), and every request
got exactly one response. Fabric resets and both resets together at the
same places dropped only responses that were not complete at the third
fabric edge of the reset, and the read issued in the first ready cycle
after each reset got exactly one response. The acknowledge fell at least
14.52 ns (IHP 123.69 ns) before the first request after a fabric reset
rose. In ``test=unknown``, run in Icarus from unknown flop contents, none
of the 729 and 841 response words was unknown.

In ``test=ratio`` the core period is 1.5 fabric periods (``+seed=4``, 3.75
ns against 2.5 ns and 30 ns against 20 ns) or 1.2 fabric periods
(``+seed=6``, 3 ns and 24 ns). Fabric resets of the minimum lengths of
interface section 5.3, 8 core and 4 fabric cycles, placed in each fabric
cycle of a read and a write gave no fault. The acknowledge fell at least
12.52 ns and 14.29 ns (101.27 ns and 113.29 ns against 20 ns) before the
first request after the reset rose. At four core cycles, a sweep that only
counts faults, 2 and 1 reads (3 and 1 against 20 ns) took the acknowledge of
the access before them, with its data and stamp (R3, R9).

The same binary, run once outside the make target with ``test=resets`` and
both ``test=ratio`` seeds at core periods of 0.8888 to 20 ns against a 2.5
ns fabric period and of 5.464 to 160 ns against 20 ns (35 pairs of clocks,
105 runs), passed every run at the minimum lengths. At four core cycles the
fault appeared from a core period of 1.2 fabric periods up. The bench has no
delay on the crossing wires, and its sweep starts a fabric reset after the
edge that takes the header, so it does not place the header at edge b. Those
cases rest on the derivation in section 5 of the specification.

A read stage that loads ``read_data`` at E + 1 from the segment table's
value (mutant ``live`` of ``make read-review-bench-fails``) fails
``test=segment`` with 149 and 120 mismatches, one for every read with a
write-back at E. The findings:

==== ======== ============================================ ============================================ ==========================
Case Severity Failing case                                 Fix                                          Cover
==== ======== ============================================ ============================================ ==========================
R1   medium   Nothing places the held registers, so the    It happened in the first build of release    IHP global-route timing of
              wire from the segment table could still      1.2 (run R10): three held bits sat beside    run R6 (entry select to
              reach ``segment_held`` late (about 0.6 ns    ``read_data``, 420 um from the table, and    ``segment_held`` and held
              by an estimate from trial T10's path).       read -0.049 ns at the ECO. The IHP flow now  value to ``read_data``);
                                                           places the held registers of the segment     IHP global route of run
                                                           and level tables beside their table's read   R10, 0.047 ns after repair
                                                           driver (``flow/ihp/place_held.tcl``).        with the placement
R2   medium   A mutant that writes ``read_data`` at E + 1  An extra bench with back-to-back reads of    extra bench, section 7 of
              from the segment table's value directly      segment 16's terms while its estimator       the verification plan
              (the contents after E) passes all twelve     writes back, each read checked against the   (``test=read_stage``);
              runs of the bench.                           model at E - 1.                              review bench
                                                                                                        ``test=segment`` and
                                                                                                        mutant ``live``
R3   low      At a core period 1.5 times the fabric        Interface section 5.3: either reset lasts 8  review bench
              period, four core cycles of ``fab_rst_n``    core and 4 fabric cycles at every ratio,     ``test=ratio +seed=4``
              leave an acknowledge that a new request      which covers the five core cycles and two    (8 core cycles checked,
              takes: it gets the old access's data.        crossing delays from the last sample of a    4 counted); crossing
                                                           dropped request to its acknowledge           delays not simulated
                                                           (specification section 5).
R4   low      The comment in ``ortalis_access.sv`` says    Corrected in release 1.2: ``read_data`` is   none needed (a comment)
              ``read_data`` is written the cycle before    written at E + 1 as the acknowledge rises,
              the acknowledge rises.                       as specification section 5 says.
R5   low      Under hierarchical synthesis the held        Release 1.2 holds only the bits that carry   size table (section 7 of
              registers keep sign copies and constant      information (77 of 160) and rebuilds sign    the specification); the
              zeros: 83 of the 160 new flops, u_access     copies and zeros at the output. A segment    bench, ``test=read_stage``
              from 157 to 319 flops.                       read copies the offset's sign and gives      and review bench
                                                           zeros for a gain (address bit 5). u_access   ``test=segment`` on the
                                                           falls from 319 to 223 flops.                 revised RTL
R6   low      Interface section 5.1 said the reset values  Corrected: counting the first edge that      ``test=resets``
              start at the third edge that samples         samples it low as 1, the reset values start
              ``core_rst_n`` low; they start at the        at edge 4.
              fourth.
R7   low      The bench's reset sweep covers 36 core       The extra bench sweeps a minimum-length      extra bench,
              cycles of a transfer; with the extra stage   core reset over each core cycle of a read    ``test=reset_sweep``;
              a write's handshake lasts up to 40 (ASAP7)   and of a write, the measured span plus 4     review bench
              and 45 (IHP) core cycles until the fabric    (55 cycles on IHP, where a write takes 51    ``test=resets`` (core,
              sees the acknowledge low.                    from its header to its last response word).  fabric and both resets)
R8   low      Interface section 4.3 bounded no response    Section 4.3 bounds the response header at 7  none: no bench checks the
              time, so a hang could not be told from a     fabric plus 11 core cycles after the last    bound; the earliest
              slow answer.                                 request word, with one capturing period for  response is 7 or 8 fabric
                                                           each crossing of the handshake.              edges after the last
                                                                                                        request word on ASAP7, 7
                                                                                                        on IHP
                                                                                                        (``test=backpressure``)
R9   low      At a core period 1.2 times the fabric        As R3: 8 core and 4 fabric cycles at every   review bench
              period, four core cycles of ``fab_rst_n``,   ratio.                                       ``test=ratio +seed=6``
              which interface section 5.3 allowed below                                                 (8 checked, 4 counted)
              1.5 times, leave an acknowledge that the
              next request takes, with the stamp of the
              request before it.
==== ======== ============================================ ============================================ ==========================

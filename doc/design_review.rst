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

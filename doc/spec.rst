.. ------------------------------------------------------------------
.. spec.rst  Block specification and implementation plan
.. ------------------------------------------------------------------

=================================
Ortalis-CAL Block Specification
=================================

1 Design
========

Ortalis-CAL calibrates a two-step subranging ADC in the background. Once per
skip period the block has the ADC convert a known reference level in place of
the input. The missing output sample is filled with a linear prediction from
the preceding samples, and the reference conversion refines the offset and
gain of the segment that it fell into. The output carries one calibrated
sample per core cycle, continuous through the skip slots, at a fixed latency
of 12 core cycles.

One SystemVerilog RTL, top module ``ortalis_cal``, is hardened flat on two
kits. The following table names the two sign-off levels.

=============== ============ ===================== ============ ============ =========== ============
Level           Kit          Core clock            Fabric clock Shift clock  Cells       Utilization
=============== ============ ===================== ============ ============ =========== ============
ortalis_asap7   ASAP7        1.125 GHz (888.8 ps)  400 MHz      100 MHz      46,000      60%
ortalis_ihp     IHP SG13G2   183 MHz (5.464 ns)    50 MHz       25 MHz       30,000      58%
=============== ============ ===================== ============ ============ =========== ============

ASAP7 is timed at SS, 0.63 V, 100 C and IHP at slow, 1.08 V, 125 C for
setup. Hold is also met at the fast corner of each kit. The cell counts are
the planned sizes, and section 7 gives the synthesized counts. There are no
macros.

The ports, number formats, cycle schedule, register map, packet format and
reset behaviour are specified in the interface specification
(``doc/interface.rst``), which is the reference for the testbench and the
model. This document gives the structure behind it.

2 Units
=======

The block consists of the units below. Each unit is one module in ``rtl/``.

================ ========== ================================================
Instance         Clock      Function
================ ========== ================================================
u_correct        core_clk   input register, segment table, correction
u_predict        core_clk   delay line, tap products, adder tree
u_update         core_clk   error distribution and coefficient accumulators
u_estimate       core_clk   level table and reference estimator
u_schedule       core_clk   strobe counter, reference sequence, return tag
u_output         core_clk   alignment, fill mux, output and error registers
u_registers      core_clk   enables, periods, step sizes, status
u_access         core_clk   core side of the configuration crossing
u_fabric         fab_clk    packet parser, response builder, fabric side
u_reset_core     core_clk   core reset synchronizer
u_reset_fab      fab_clk    fabric reset synchronizer
================ ========== ================================================

2.1 Segment correction
----------------------

The 32 segment entries are held in flops, each with an 18-bit offset and an
18-bit gain and its own clock gate. The table is read one edge after capture.
The gain product is formed at the second edge, together with a constant row
holding the segment centre, the offset and the rounding constant. The
carry-propagate add and the 14-bit saturation complete at the third edge, so
that y[m] enters the delay line at m + 3. The full-precision value v[m] is
registered at the same edge for the estimator.

2.2 Predictor
-------------

The predictor is a direct-form FIR with ``TAPS`` taps. The delay line holds
the corrected samples, and the coefficients are the top 18 bits of the
accumulators in ``u_update``. Eight register stages lie between the sampling
of the delay line and coefficients at p + 2 and the prediction register at
p + 10. The multiplier's first stage keeps its partial products in
carry-save form, the second resolves the 32-bit tap products, and the
adder tree, rounding and saturation take the remaining stages. The stage
cut inside the predictor can change without changing any result.

The newest tap is the tight case of the schedule. Sample n - 1 must be
corrected, multiplied and summed into the prediction for sample n before its
fill slot at edge n + 11, which leaves eight stages of one core period each.

2.3 Coefficient update
----------------------

The update is sign-data LMS with a power-of-two step. The error e[p] is
registered at p + 11 beside the output register, shifted by the step at
p + 12, and copied into one register per tap band at p + 13, so that no single
register drives all the accumulators. Each accumulator adds or subtracts its
copy at p + 14, a single-cycle loop of one 24-bit add with saturation.

The sign operand of tap k at edge p + 14 is sgn y[p - k]. Just before that
edge the first position of the delay line holds y[p + 10], so the sign of
y[p - k] sits at position k + 11. The sign delay line therefore extends the
sample delay line by 11 one-bit positions beyond tap ``TAPS``.

No update is made for a reference conversion, or for the ``TAPS``
predictions after it, whose delay line holds the corrected reference
conversion. No update is made from an invalid sample.

The Q2.16 coefficient format is the requirement's. The best 10-tap
predictors for both bands have coefficients beyond plus or minus 2, so the
saturating accumulators settle on a clipped predictor. Section 6 gives the
fill error that this reaches.

2.4 Reference estimator and scheduler
-------------------------------------

The scheduler raises ``adc_skip`` for one cycle per skip period and drives
``adc_ref_sel`` from a 64-entry reference sequence of programmable length.
One strobe can be in flight, because the skip period of at least 64 is longer
than the longest return delay of 16. The strobe stores its own return delay
and reference index, so a change of either while it is in flight leaves it
unaffected.

The estimator compares the full-precision value of each reference conversion
with the level of its reference index, taken from a 64-entry table of
18-bit levels with 4 fraction bits. It updates the offset and gain of the
conversion's own segment and writes them back at m + 6. The offset is held as
a deviation from the nominal segment centre with 8 fraction bits, so that a
3 LSB error at an offset step of 6 still moves it.

2.5 Configuration
-----------------

The fabric side parses request packets, decodes the address map and value
ranges, and answers errors without involving the core. A valid request is
held in command registers without reset and passed to the core by a
four-phase request and acknowledge, each synchronized by two flops. The core
executes the access once, at one core edge, and holds its read data and
stamp in registers without reset until the request falls. The stamp lets a
user, and the testbench, place each access on the sample timeline.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

``core_clk`` and ``fab_clk`` are asynchronous. All state used by the sample
path lives in the core domain. The fabric domain holds only the packet parser,
the response builder and its side of the handshake. Every crossing is a
two-flop synchronizer in a ``sync_cell`` wrapper, or data held stable by the
handshake while the other side samples it.

3.2 Resets
----------

Each reset pin is synchronized on both edges by plain flops in a
``reset_sync`` wrapper, and the synchronized reset is used as a synchronous
reset inside its domain. Assertion is synchronized as well as release, so
that no register sees the pin change inside its setup window and no clock
gate enable changes while the clock is high. Every other flop is a plain flop
with a scan twin on both kits. Every clock gate's enable includes its
domain's synchronized reset, so that a reset reaches the gated registers.

The wrapper's third stage delays the logic's reset by one cycle behind the
synchronizer's output. ``cfg_in_ready`` and ``cfg_out_valid`` are plain
registers that use the earlier output, so that the port closes before the
logic behind it enters reset and opens after the logic leaves it. A core
reset lowers ``cfg_in_ready`` through its own synchronizer on ``fab_clk``.
The effect and minimum length of each reset are given in section 5 of the
interface specification. A strobe issued before a core reset may still return
its conversion after the reset, so the first 16 samples after a core reset
are invalid whatever the return delay.

3.3 Modes
---------

Two modes are signed off. In ``func``, ``scan_en`` and ``test_mode`` are 0.
In ``shift``, both are 1 and both clocks run at the shift frequency, 100 MHz
on ASAP7 and 25 MHz on IHP. The flow's own constraints leave ``scan_en`` and
``test_mode`` free, because OpenSTA passes no clock edge through a gate whose
test enable is held at 1, and only the sign-off modes hold them by case
analysis. With ``test_mode`` high the reset synchronizers are bypassed.

3.4 Scan and clock gating
-------------------------

There are eight scan chains, seven on ``core_clk`` balanced to within 1% and
one on ``fab_clk``. No chain crosses domains, and none ends on a
synchronizer's first stage. Scan flops are swapped in after the floorplan and
stitched by location after global placement. The 13 flops listed below
stay out of scan on both kits. The synchronizer stages sample asynchronous
pins or the other domain's handshake, so a chain through them would carry a
crossing in capture. The third stage of each reset synchronizer only delays
the synchronized reset, which ``test_mode`` bypasses during scan. Every
other flop is on a chain.

===================================================== ===== ================================
Flops                                                 Count Role
===================================================== ===== ================================
``u_reset_core/u_sync/*``, ``u_reset_core/delayed_n`` 3     ``core_rst_n`` into ``core_clk``
``u_reset_fab/u_sync/*``, ``u_reset_fab/delayed_n``   3     ``fab_rst_n`` into ``fab_clk``
``u_fabric/u_core_reset_sync/*``                      3     ``core_rst_n`` into ``fab_clk``
``u_access/u_request_sync/*``                         2     request into ``core_clk``
``u_fabric/u_acknowledge_sync/*``                     2     acknowledge into ``fab_clk``
===================================================== ===== ================================

Clock gates sit behind the ``clock_gate`` wrapper, whose test enable is tied
to ``scan_en``. They gate the segment table entries, the level and sequence
entries, the configuration registers and the coefficient accumulators. The
delay line, products, adder tree and alignment run every cycle and are not
gated.

4 Interfaces
============

The ports, their budgets and their edges are listed in the interface
specification. Every port is registered inside the block with no logic
between the pin and its register, with one exception. ``cfg_out_ready``
steers the next state of the ``cfg_out_valid`` and ``cfg_out_data``
registers in the same cycle, because a valid/ready output cannot otherwise
hold a word until it is taken and move on in the next cycle. Its input budget
of 1.25 ns (ASAP7) or 10 ns (IHP) leaves half a fabric period for that logic.

5 Configuration crossing
========================

A request crosses into the core domain as a four-phase handshake. The fabric
side loads the command registers (operation, address and 32-bit data) as the
request words arrive, and raises the request after the last word while the
synchronized acknowledge is low. The core issues the access when it sees the
request high with its acknowledge low, and copies the command into its stage
registers at the issue. The parser takes no word from the last request word
until the response has been sent, and after a fabric reset the minimum reset
lengths keep new words away until an access that the dropped request issued
has copied its command, so the command is stable whenever the core may copy
it. The core decodes each unit's entry selects into registers, runs the
access at edge E two cycles after the issue, and captures the stamp there.
Each unit's read value is held at edge E as it stood after edge E - 1, the
selected one is written to the read data at edge E + 1, and the acknowledge
rises at that same edge. The held values split the wire from the segment and
level tables to the access unit into two cycles. The fabric side takes the
read data once it sees the acknowledge, and drops the request. The core
drops the acknowledge when it sees the request low.

The minimum reset lengths of interface section 5.3 follow from this
handshake. A fabric reset drops the request after edge b + 3, but the core
may have sampled it before it fell. The access that it then issues raises
the acknowledge for one cycle, five core cycles after the core last sampled
the request. After the reset the parser takes the next header at edge h + 4
at the earliest and raises the request after edge h + 6, so an acknowledge
that arrives later completes the new request with the old access's data and
stamp. The reset must therefore cover the five core cycles and both crossing
delays, each at most one period of its capturing clock, that is six core
cycles and one fabric cycle. The longer of 8 core cycles and 4 fabric cycles
covers that at every ratio of the periods.

A core reset clears the acknowledge. If the fabric took it in the reset's
first cycles, the fall of the request can reach the core after the core has
left reset, and the access executes again (interface section 5.1). With 8
core cycles and the same crossing delays that happens only at a core period
below 0.6 fabric periods, and the fabric is then still sending the first
execution's response. Its next request rises no earlier than ten fabric
cycles after it took the first acknowledge, after the second has ended.

6 Fill error
============

The Q2.16 format clips the best predictors of both bands, so the fill error
is set by the clipped predictor more than by the number of taps. The
following table gives the fill error reached by the model at ``TAPS`` = 8 on
band-limited Gaussian noise of 1,200 LSB rms (``make -f tb/Makefile
fill-error``). The adaptation was started from the least-squares predictor
held to plus or minus 2 and run at step shifts of 0, 4 and 8 for one million
samples each, then measured over two windows of 400,000 samples that agree
within 0.02 dB.

=========================== ============ ================ ================ =================
Band                        Fill error   Prediction gain  Best within ±2   Unclipped optimum
=========================== ============ ================ ================ =================
5 to 204 MHz at 1,125 MS/s  147 LSB rms  18.2 dB          18.2 dB          33.5 dB
5 to 42 MHz at 183 MS/s     229 LSB rms  14.4 dB          14.4 dB          27.6 dB
=========================== ============ ================ ================ =================

The LMS settles on the bounded least-squares predictor. The clipping costs
15.3 dB and 13.2 dB of prediction gain against the unclipped optimum. The
same measurement at ``TAPS`` = 10 gave 133 and 210 LSB rms (19.1 and 15.2 dB),
so the two taps removed for size cost about 1 dB in each band. From zero
coefficients at a step shift of 0, the 10-tap adaptation reached only 17.7 dB
and 14.7 dB after five million samples, so a product should load a start
predictor through the configuration port.

7 Size
======

The tap count was set from the first synthesis of both kits (run P1). One
tap costs about 2,270 cells on ASAP7 and 2,150 on IHP. At ``TAPS`` = 10 the
two kits gave 49,033 and 42,460 cells against the planned 46,000 and 30,000.
``TAPS`` = 8 comes nearest both together and is the design's value. The
synthesized counts per unit at ``TAPS`` = 8, with scan flops, are listed below
(run P2).

============ ====== =========== =========== ======
Unit         Region ASAP7 cells IHP cells   Flops
============ ====== =========== =========== ======
u_correct    west   14,187      11,820      1,445
u_estimate   west   7,532       6,517       1,427
u_schedule   west   2,418       2,007       484
u_fabric     west   783         752         150
u_access     west   683         701         155
u_registers  west   307         282         39
u_predict    array  12,330      13,380      1,122
u_update     array  3,705       3,669       418
u_output     east   432         297         144
total               42,408      39,460      5,390
============ ====== =========== =========== ======

The RTL of release 1.2 (commit 91db85c), synthesized by its own flow
settings (IHP without Yosys's generic ABC pass), gives the counts below
(``size_table.csv`` of run R10). The read stage holds only the bits of each
unit's read value that carry information, 77 flops (design review, R5),
and ``read_data`` takes 19, so ``u_access`` has 223 flops against 319 in
release 1.1.

============ ====== =========== =========== ======
Unit         Region ASAP7 cells IHP cells   Flops
============ ====== =========== =========== ======
u_correct    west   13,178      13,047      1,524
u_estimate   west   6,544       7,435       1,491
u_schedule   west   2,189       2,288       548
u_fabric     west   783         818         150
u_access     west   860         867         223
u_registers  west   307         265         39
u_predict    array  12,270      16,913      1,122
u_update     array  3,434       4,660       426
u_output     east   432         373         144
total               40,028      46,703      5,673
============ ====== =========== =========== ======

IHP stays 56% over its planned size at the smallest accepted tap count. The
segment table, the level table and the reference sequence hold 2,700 flops,
each with a write multiplexer, and their read multiplexers span 32 and 64
entries. These units are three times the plan's estimate on both kits.

8 Floorplan
===========

The die is a 1.6:1 rectangle, long side west to east, sized so that the
synthesized cell area with scan flops fills 60% (ASAP7) or 58% (IHP) of the
core. The regions follow the data flow. Their widths follow the synthesized
area of their units, with the east strip at least 4% of the core width.

=========== ============== ============== ==================================
Region      ASAP7 width    IHP width      Units
=========== ============== ============== ==================================
west        73.2 um        840.5 um       u_correct, u_estimate, u_schedule,
                                          u_registers, u_access, u_fabric
array       45.0 um        481.9 um       u_predict, u_update
east        4.9 um         55.2 um        u_output
=========== ============== ============== ==================================

In the tap array each bit of weight has one column, least significant at the
west, and each tap has one band of rows, tap 1 at the south. A band holds the
tap's delay-line register, accumulator, product register and adder-tree
registers, each group in its own rows. The slice placement script finds
these registers by name, places them at computed sites on both kits, writes
the table of sites and sets them firm.

On ASAP7 the level table and the segment table are placed as arrays, one
entry a row and one bit a column, with the entry's clock gate and select
flops in the middle of its row. An entry takes every second row, and a
column is 2.16 um wide, so that the read multiplexers and the write logic
fit between the flops. A segment table entry (36 data flops, two select
flops and the gate) takes two rows. Left to the placer, the flops of one
entry had spread by bit over the whole table, and the 96 gated clock trees
crossed one another in a corner that the router could not clear. The
arrays are firm, like the slice registers. On IHP the same arrays lengthened
the register read path by 0.6 ns at placement, so the IHP tables are left
to the placer.

``core_clk`` enters on the south edge below the boundary between the west
region and the tap array, because most of its sinks lie in those two
regions. The ``cfg_*`` pins, ``fab_clk`` and ``fab_rst_n`` sit on the north
edge above the west region, and the fabric logic sits below them.

The signal layers are M1 to M7 (ASAP7) and Metal1 to Metal5 (IHP). The
fences that hold each unit in its region guide global placement only. They
are released before the clock tree is built, because the tree's buffers and
the hold buffers belong where the tool puts them, and their bounds stay in
the database for the checks. The slice registers are firm and do not move.

8.1 Power grid
--------------

Both grids use followpin rails in the cell rows. On IHP the rails reach
TopMetal1 straps through via stacks, and TopMetal2 straps cross them. Both
strap layers have 2.2 um straps at a 37.8 um pitch, and the block's supply
pins are the TopMetal2 straps.

On ASAP7 the rails on M1 and M2 reach M9 straps (1.6 um at a 5.4 um pitch)
through stacks of four via columns. M8 runs along the rails, and the grid
generator drops the stack of every rail that lies under an M8 strap, so each
M8 strap (0.136 um) lies in the gap between two rails and joins the M9
straps only. Every cut from V6 up is set 0.114 um apart, because the
generator's own arrays break the via spacing rules. The stacks cover about
14% of the width of M3, M5 and M7.

8.2 Clock trees
---------------

The trees are built from the sink distribution given below, taken from the
clock tree stage's sink report (``4_cts_sinks.rpt``). Coordinates are in
micrometres.

===== ======== ===== ======================= ============= ==========
Kit   Clock    Sinks Sink box                Sink centroid Port
===== ======== ===== ======================= ============= ==========
ASAP7 core_clk 5,278 1 to 121 x 1 to 76      (56, 40)      (69, 0)
ASAP7 fab_clk  153   60 to 72 x 59 to 76     (66, 68)      (72, 77)
IHP   core_clk 5,269 37 to 1,389 x 8 to 832  (675, 387)    (835, 0)
IHP   fab_clk  153   746 to 865 x 488 to 820 (821, 699)    (871, 884)
===== ======== ===== ======================= ============= ==========

``core_clk`` reaches the whole core, and ``fab_clk`` only the fabric logic
under the north pins. The 162 clock gates on ``core_clk`` get a tree of
their own, which the tool balances against the register tree. On ASAP7 the
core is small enough for a tree of one strong LVT buffer (BUFx12) with
clusters of 20 sinks, and the clock wires are estimated on M5, where they are
routed, rather than at the platform's average resistance. On IHP the Liberty
fanout limit of 8 sets the cluster size, and the trunk across the 1,400 um
core has a repeater every 250 um. With one every 100 um the tree was 14
levels deep and reached the registers after 2.16 ns, and the 5% derates on
the parts of the tree that a launch and a capture do not share cost every
path between gated and free registers. With 250 um the registers are reached
after 1.72 ns. The IHP clock nets are routed at the default width and
spacing, without the tree's non-default rule, because the global router of
this tool version stopped on such nets in its incremental passes.

The tool's balance of gated against free branches leaves some leaves early,
on ASAP7 the register bank behind its gate and on IHP a few free leaves. After
the tree is built, each leaf net whose earliest register arrives more than
a set window before the latest register (30 ps on ASAP7, 0.18 ns on IHP, at
the slow corner) gets one buffer in front of its registers (BUFx4 or
sg13g2_buf_16), in up to two rounds. IHP clock nets over the fanout limit of
8 are split at the same point by one level of branch buffers.

The targets below are checked at the slow, typical and fast corners by
``make clock-report``. Skew is held to 5% of the functional period, the
share that the port budgets leave to it, and insertion to 40% of the core
period, so that an integrator can balance the block within a cycle.

========= ======== ============ =============
Kit       Clock    Skew         Insertion
========= ======== ============ =============
ASAP7     core_clk 44 ps        355 ps
ASAP7     fab_clk  125 ps       355 ps
IHP       core_clk 0.273 ns     2.185 ns
IHP       fab_clk  1.0 ns       2.185 ns
========= ======== ============ =============

8.3 Nets of many loads
----------------------

A net of many loads is built as a balanced tree at placement, not as the
buffers in series that design repair leaves where it follows the net's
Steiner tree. The tree has groups of at most L loads at its leaves (32 on
ASAP7; 8 on IHP, the Liberty fanout limit), at most B = 8 buffers under
each buffer above them, and its top buffer at the driver. It reaches N
loads in ceil(log_B(N / L)) + 1 levels. A wire needs a repeater every S
(172 um on ASAP7, 1,387 um on IHP: the longest wire that ``repair_design``
leaves unbuffered, from ``rsz::find_max_wire_length`` on the placed
database), so the driver's farthest load, at a Manhattan distance D, adds
floor(D / S) levels, and one more level is allowed for a hold or port
buffer at either end::

    allowed depth = ceil(log_B(N / L)) + 1 + floor(D / S) + 1

Every net of more than 32 loads, except the clock nets, whose trees the
clock tree builder makes, meets this rule in the final database of each
level. The depth of a net is its longest string of buffers from the driver
to a load that is not a buffer. For example, ``scan_en`` on ASAP7 reaches
5,646 loads within 174.5 um, so it is allowed ceil(log_8(176.4)) + 1 + 1 +
1 = 6 levels. ``make check-depth`` (``scripts/buffer_depth.tcl``, part of
``make check``) lists each such net with its depth and allowed depth and
fails where a net is too deep.

9 Sign-off
==========

Each level is signed off by the ``signoff`` command with
``signoff/NAME.toml``, which includes the specification's limits in
``signoff/NAME.limits.toml``, in the modes ``func`` and ``shift``. The block
is flat, so flat timing across a hierarchy does not apply. The targets that
the command does not measure (utilization, outline, pin sides, chains,
slice placement, SLVT share) are held by the project's own scripts.

The RTL is frozen at commit ``91db85c``: the files in ``rtl/`` are those of
that commit. Until release, an RTL change is allowed when a report, a
review finding or a failing test gives its reason; it reruns the bench,
coverage and mutants, and moves the freeze commit named here.

A release is named by its commit: release 1.0 is commit ``82d9c6d``,
release 1.1, whose RTL is that of commit ``ee42a00``, is commit
``a476876``, and release 1.2, whose RTL is that of commit ``91db85c``, is
commit ``257c680``.
After a release, a change to the design is one of two cases:

- A revision for an item that a release left open (a level not signed
  off, a limit not met). Its reason is a report line, quoted in the
  commit. It changes the RTL, the constraints or the flow as the reason
  needs, moves the freeze commit named here when the RTL changes, reruns
  the bench, coverage and mutants, and rebuilds and signs off both levels
  from that one RTL. It is released as a new release, named by its commit,
  with its own release run.
- An ECO, where a change is asked for as an ECO. It is a script on the
  released routed database of its level, in a flow variant of its own,
  and its sign-off configuration includes the same limits and a
  ``[frozen]`` table whose start is that released database, so that the
  released build stays as it is and sign-off shows what the ECO changed.

The outline stays fixed from the freeze: what closure adds must fit in it. The
outlines at the planned utilization, from the synthesized netlists of that
RTL with scan flops, are given below; the specification's limits hold them
as ``die_area_um2`` goals of at most 9,580 um2 (ASAP7) and 1,250,000 um2
(IHP).

======== ================= ================== ====================
Kit      Die width         Die height         Die area
======== ================= ================== ====================
ASAP7    123.758 um        77.349 um          9,572 um2
IHP      1,413.834 um      883.646 um         1.2493 mm2
======== ================= ================== ====================

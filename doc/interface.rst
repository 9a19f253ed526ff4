.. ------------------------------------------------------------------
.. interface.rst  Ports, registers, packets and cycle behaviour
.. ------------------------------------------------------------------

=====================================
Ortalis-CAL Interface Specification
=====================================

1 Ports
=======

Ortalis-CAL has two clock domains, ``core_clk`` for the sample path and
``fab_clk`` for configuration. The ports are listed in the following table.
Every output is driven straight from a register. Every input is captured by a
register with no logic ahead of it, except ``cfg_out_ready``, which steers the
next state of the ``cfg_out_*`` registers in the same cycle (section 4.3).

============== ===== ===== =========== ====== ===========================================
Port           Dir   Width Clock       Edge   Function
============== ===== ===== =========== ====== ===========================================
adc_coarse     in    5     core_clk    west   coarse code, 0 to 31
adc_fine       in    8     core_clk    west   fine code, 0 to 255
adc_skip       out   1     core_clk    west   reference strobe, one cycle per skip period
adc_ref_sel    out   6     core_clk    west   reference index for the strobe
cal_data       out   14    core_clk    east   calibrated or filled sample, two's complement
cal_fill       out   1     core_clk    east   ``cal_data`` is a prediction
cal_valid      out   1     core_clk    east   ``cal_data`` and ``cal_fill`` are valid
cfg_in_data    in    16    fab_clk     north  request word
cfg_in_valid   in    1     fab_clk     north  request word valid
cfg_in_ready   out   1     fab_clk     north  block accepts a request word
cfg_out_data   out   16    fab_clk     north  response word
cfg_out_valid  out   1     fab_clk     north  response word valid
cfg_out_ready  in    1     fab_clk     north  receiver accepts a response word
core_clk       in    1                 south  sample clock
core_rst_n     in    1     async       south  core reset, active low
fab_clk        in    1                 north  fabric clock
fab_rst_n      in    1     async       north  fabric reset, active low
scan_en        in    1     static      south  scan shift enable
test_mode      in    1     static      south  scan test mode
scan_in        in    8     shift       south  chain inputs (chain 7 on ``fab_clk``)
scan_out       out   8     shift       south  chain outputs
============== ===== ===== =========== ====== ===========================================

A transfer on a valid/ready pair happens at a rising edge at which both are
high. ``scan_en`` and ``test_mode`` are 0 in functional operation. Each
``scan_out`` follows the last flop of its chain in every mode, so its value
in functional operation carries no meaning. The RTL ties the scan outputs
low, because the chains are stitched only after placement.

2 Number formats
================

All quantities are two's complement unless marked unsigned. The formats are
given in the following table, with the number of fraction bits.

=================== ====== ======== ==== ===========================================
Quantity            Width  Signed   Frac Range or meaning
=================== ====== ======== ==== ===========================================
coarse code c       5      no       0    segment 0 to 31
fine code f         8      no       0    0 to 255, centre 128
segment centre      15     yes      0    512 c - 7936
segment offset O    18     yes      8    deviation from the centre at f = 128
segment gain G      18     no       15   output LSBs per fine code, nominal 2.0
full value v        31     yes      15   centre + O + G (f - 128)
corrected sample y  14     yes      0    -8192 to 8191
coefficient c_k     18     yes      16   Q2.16, top 18 bits of the accumulator
accumulator a_k     24     yes      22   -2 to 2 - 2^-22
tap product         32     yes      16   c_k y
prediction sum      36     yes      16   sum of the tap products
prediction x        14     yes      0    rounded and saturated sum
error e             15     yes      0    y - x
reference level L   18     yes      4    absolute level in output LSBs
=================== ====== ======== ==== ===========================================

Rounding is half up: a value with F fraction bits is rounded by adding
2^(F-1) and shifting right by F with the sign kept (floor). Saturation clips
to the most negative and most positive values of the destination width.
Arithmetic shifts right are floor shifts.

2.1 Segment correction
----------------------

For a raw sample (c, f), with d = f - 128 (range -128 to 127)::

    v = (512 c - 7936) * 2^15 + O * 2^7 + G * d
    y = sat14((v + 2^14) >>> 15)

2.2 Prediction
--------------

For each sample p the prediction uses the corrected samples y[p-1] to
y[p-TAPS] and the coefficients c_1 to c_TAPS::

    s    = sum over k of c_k * y[p-k]          (36 bits, exact)
    x[p] = sat14((s + 2^15) >>> 16)
    e[p] = y[p] - x[p]                         (15 bits, exact)

2.3 Coefficient update
----------------------

With the LMS step shift s (0 to 15) and sgn(y) = +1 for y >= 0 and -1 for
y < 0, each accumulator is updated as::

    d_p  = sext24(e[p]) >>> s
    a_k  = sat24(a_k + sgn(y[p-k]) * d_p)
    c_k  = a_k[23:6]

The update for sample p is made only when all of the following hold:
adaptation is enabled, samples p to p-TAPS are all valid, and none of
samples p to p-TAPS is a reference conversion.

2.4 Reference estimation
------------------------

For a reference conversion (c, f) with reference index r, the level L = level[r],
the full value v of section 2.1, the segment's offset O and gain G, the offset
step so and the gain step sg (0 to 15 each)::

    eref = L * 2^11 - v                                  (32 bits, exact)
    O'   = sat18(O + (eref >>> (7 + so)))
    G'   = usat18(G + sgn0(d) * (eref >>> sg))

where sgn0(d) is +1, 0 or -1 for d above, at or below zero, and usat18 clips
to 0 and 2^18 - 1. When d = 0 the gain is unchanged.

3 Cycle behaviour of the sample path
====================================

3.1 Schedule
------------

Core clock edges are counted from edge m, at which sample m is captured from
``adc_coarse`` and ``adc_fine``. The schedule at the unit boundaries is given
below and is exact.

======== ===========================================================
Edge     Event
======== ===========================================================
m        input register captures sample m
m + 1    segment table read: O, G and d of sample m
m + 3    y[m] enters the delay line, v[m] is registered
p + 2    the delay line holds y[p-1] to y[p-TAPS], and the
         coefficients used for prediction p are the accumulator
         contents after this edge
p + 10   prediction x[p] is registered
m + 11   ``cal_data``, ``cal_fill`` and ``cal_valid`` of sample m are
         launched, together with the error register e[m]
p + 14   the accumulators take the update for sample p (section 2.3),
         with the step shift s read at edge p + 12 and the adaptation
         enable read at edge p + 14
m + 6    the estimator writes O' and G' back for reference conversion m,
         using level[r] read at edge m + 4 and so, sg read at edge m + 5
======== ===========================================================

A value read at edge X is the contents after edge X - 1, so a write that
executes at X is not seen.

The latency from the west pins to the east pins is therefore 11 core edges
from capture to launch, and the downstream channelizer captures sample m at
edge m + 12, which is the stated latency of 12 cycles.

The segment table values used for sample m are those after edge m. A write
to the table that executes at edge E (from configuration or from the
estimator) is seen by every sample m >= E.

3.2 Valid samples
-----------------

The core leaves reset at edge R, defined in section 5. The samples captured at
edges R + 1 to R + 16 are invalid, and every later sample is valid. A sample
is output with ``cal_valid`` high 11 edges after its capture. While
``cal_valid`` is low, ``cal_data`` and ``cal_fill`` are 0.

3.3 Skip strobes and reference conversions
------------------------------------------

The scheduler keeps a sample counter k (0 to 1,023) and a sequence pointer q
(0 to 63). At every core edge, with the skip period P, the sequence length N,
and the calibration enable read before that edge:

* if calibration is disabled, k becomes 0 and ``adc_skip`` becomes 0, and q
  keeps its value;
* else if k >= P - 1, k becomes 0, ``adc_skip`` becomes 1,
  ``adc_ref_sel`` becomes sequence[q], and q becomes q + 1, or 0 when
  q + 1 >= N;
* else k becomes k + 1 and ``adc_skip`` becomes 0.

``adc_ref_sel`` keeps its value between strobes. After a core reset k, q,
``adc_skip`` and ``adc_ref_sel`` are 0.

When ``adc_skip`` rises after edge t, the return delay D (1 to 16) read at
edge t is stored with the strobe, and the sample captured at edge t + D is the
reference conversion for index ``adc_ref_sel``. Because P >= 64, at most one
strobe is in flight. A later change of D, P, N or the enables does not change
a strobe already issued. Disabling calibration stops new strobes only.

3.4 Fill
--------

For a valid reference conversion m, ``cal_data`` carries x[m] and
``cal_fill`` is 1. For every other valid sample, ``cal_data`` carries y[m]
and ``cal_fill`` is 0. The delay line always holds the corrected values y,
including those of reference conversions.

3.5 Estimator write-back
------------------------

For a valid reference conversion m with estimation enabled at edge m + 6, the
segment entry of the conversion's own coarse code receives O' and G' at edge
m + 6. The O and G used are those of section 3.1, read after edge m. The
write-back is cancelled, for both terms, if a configuration write to that
segment's offset or gain executes at any edge from m + 1 to m + 6. The status
count (section 4.4) counts only write-backs that take place.

4 Configuration port
====================

4.1 Packets
-----------

Requests arrive on ``cfg_in_*`` and responses leave on ``cfg_out_*``. A
request is a header word, followed for a write by two data words. Every
request gets exactly one response of four words. The block handles one request
at a time: it takes the next header only after the last word of the previous
response has been transferred.

The request header is laid out as follows.

====== ====================================================
Bits   Field
====== ====================================================
15:14  operation: 0 read, 1 write, 2 and 3 reserved
13:10  tag, returned in the response
9      reserved, ignored in a request
8:0    word address
====== ====================================================

A write is followed by data bits 31:16 and then 15:0. A request with a
reserved operation is one word long.

The response is four words: the header, data bits 31:16, data bits 15:0 and
the stamp. The response header repeats the request header with bit 9 as the
error flag. The data words are 0 for a write and for an error. The stamp is
defined in section 4.2 and is 0 for an error.

A request is refused with the error flag, and changes nothing, when its
operation is reserved, its address is not in the map, its address names a
coefficient at or above TAPS, or it writes a value outside the register's
range.

4.2 Execution and stamp
-----------------------

Each accepted request executes once in the core domain, at one core edge E.
A write's value is in the register after edge E. A read returns the register
contents after edge E - 1, all bits from the same cycle. The stamp is
(E - R) mod 2^16, where R is the core edge of section 5 at which the core
left its last reset.

When a configuration write and the sample path write the same register at
the same edge (a coefficient update, an estimator write-back), the
configuration write wins and the sample path's value is lost.

4.3 Handshake timing
--------------------

``cfg_in_ready`` is a plain register. It is low while a request is held or its
response is pending, and while either reset is in effect. It is high in at
most one cycle of two, because each word is decoded in the cycle after its
transfer, so request words are taken at up to half a word per fabric cycle. Let b be the first
``fab_clk`` edge at which ``core_rst_n`` or ``fab_rst_n`` is sampled low.
``cfg_in_ready`` is low after edge b + 2, so no request word is transferred at
edge b + 3 or later until the reset has ended. A word transferred at edge
b + 1 or b + 2 is taken by the parser as usual. With h the first ``fab_clk``
edge at which both pins are sampled high, the first word can be transferred
at edge h + 4.

``cfg_out_valid`` and ``cfg_out_data`` are plain registers. A response word is
offered with ``cfg_out_valid`` high and stays unchanged until the edge at which
``cfg_out_ready`` is high. The next word follows in the next cycle, with no
gap, whatever the receiver does. A receiver may hold ``cfg_out_ready`` low or
high for any number of cycles. Outside resets, a response header is offered
at most 7 ``fab_clk`` cycles plus 11 ``core_clk`` cycles after the edge at
which the last word of its request is transferred.

4.4 Address map
---------------

The word addresses are listed below. Values are right-aligned in the 32-bit
data and sign-extended where the register is signed. Reset values apply after
a core reset.

============= ========================== ======= ========== =============
Address       Register                   Width   Reset      Write range
============= ========================== ======= ========== =============
0x000-0x01F   segment offset O[c]        18 s    0          any
0x020-0x03F   segment gain G[c]          18 u    65536      any
0x040-0x04B   coefficient c_k, k = 1..   18 s    0          any
0x080-0x0BF   reference level L[r]       18 s    0          any
0x0C0-0x0FF   reference sequence[i]      6 u     0          any
0x100         enables                    3 u     0          any
0x101         skip period P              11 u    1024       64 to 1024
0x102         sequence length N          7 u     1          1 to 64
0x103         return delay D             5 u     1          1 to 16
0x104         LMS step shift s           4 u     8          0 to 15
0x105         offset step shift so       4 u     4          0 to 15
0x106         gain step shift sg         4 u     8          0 to 15
0x107         status                     17 u    0          read only
============= ========================== ======= ========== =============

Address 0x040 + k - 1 holds coefficient c_k. A coefficient write sets the
accumulator to the value times 2^6, and a read returns the accumulator's top
18 bits. The enables are calibration (bit 0), adaptation (bit 1) and
estimation (bit 2). The status word holds the count of estimator write-backs,
modulo 2^16, in bits 15:0, and a strobe in flight in bit 16. Bit 16 is
high after edges t to t + D - 1 of a strobe launched at edge t and low from
the capture edge t + D. A write to the
status word is refused. Data bits above a register's width must be 0 for an
unsigned register and equal to the sign bit for a signed one, or the write is
refused.

4.5 Requests that meet
----------------------

The outcome where requests meet on one register is given below.

================================================ ===============================================
Case                                             Outcome
================================================ ===============================================
write to a segment entry, estimator write-back   the configuration write wins at the same edge,
of the same entry                                and cancels a write-back within m + 1 to m + 6
write to c_k, LMS update of c_k at one edge      the configuration write wins, the update is lost
write to c_k before or after an update           each takes effect at its own edge, in order
read of a changing value                         the contents after edge E - 1, all bits together
enable, period, length or delay changes          read at each edge as in section 3.3, a strobe
with a strobe in flight                          in flight is kept
step size changes                                s read at p + 12, so and sg at m + 5
level or sequence writes                         level read at m + 4, sequence read at the strobe
================================================ ===============================================

5 Resets
========

Each reset pin is synchronized to each clock that it reaches through plain
flops, for both its assertion and its release. Two flops form the
synchronizer, and a third delays the reset that the logic uses by one more
cycle, so that a port can close one cycle before the logic behind it enters
reset and open one cycle after it leaves.

Let R be the third core edge at which ``core_rst_n`` is sampled high after a
reset. Edge R is the last edge at which the core registers take their reset
values, and edge R + 1 is the first edge of normal operation.

5.1 Core reset
--------------

Counting the first core edge at which ``core_rst_n`` is sampled low as edge
1, the core registers take their reset values from edge 4 up to edge R. ``core_rst_n`` resets every
register of the core domain: configuration
registers and tables to their reset values, coefficients to 0, the scheduler,
the strobe in flight, the valid bits and the core side of the configuration
crossing. It does not reset the fabric side, and a response being sent on ``cfg_out``
continues unchanged. The fabric logic sees the core
reset through its own synchronizer on ``fab_clk`` and lowers ``cfg_in_ready``
for it. A request accepted before that is held and executes once the core has
left reset. A request that executed just before the reset starts either
keeps the result it had, cleared by the reset, or executes again after the
reset, and it gets exactly one response in both cases. The order between the
two is free. The response carries the stamp of either execution, so a stamp
from before the reset does not show that the result was cleared.

5.2 Fabric reset
----------------

``fab_rst_n`` resets the packet parser, the response builder and the fabric
side of the crossing, and clears ``cfg_in_ready`` and ``cfg_out_valid``. With
b the first ``fab_clk`` edge at which the pin is sampled low, no word is
transferred on either port from edge b + 3 until edge h + 4 (section 4.3).
``cfg_out_valid`` falls after edge b + 2, so a response word can still be
transferred at edge b + 1 or b + 2. A partly received request and a partly
sent response are dropped. A request received in full but not yet answered
executes at most once, and its response is not sent. The core domain and the
sample path continue undisturbed.

5.3 Minimum lengths
-------------------

The minimum length of each reset is given below, in cycles of each clock. It
holds at every ratio of the two periods.

========== ================ ===============
Reset      core_clk cycles  fab_clk cycles
========== ================ ===============
core_rst_n 8                4
fab_rst_n  8                4
========== ================ ===============

The lengths cover the five core cycles in which an access issued from a
request that the reset drops raises its acknowledge, and both crossing
delays of at most one capturing period each, before the fabric can raise its
next request (specification, section 5).

Both clocks must run during either reset. Outside a reset either clock may
stop, and the block continues when it restarts. With ``test_mode`` high the
synchronizers are bypassed and the reset pins act directly as synchronous
resets.

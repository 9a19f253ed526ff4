.. ------------------------------------------------------------------
.. p1_first_placement.rst  First placement of both kits
.. ------------------------------------------------------------------

========================================
Run P1: First Placement at TAPS = 10
========================================

1 Result
========

Both kits were synthesized and placed at full size and at the full clocks
from commit 1e70fac, with scan flops swapped in, chains stitched and the
tap-array registers at their scripted sites. ASAP7 reached -27.5 ps of
worst setup slack in ``func`` mode, inside the -44 ps allowed at this
stage. IHP reached -0.74 ns against the -0.27 ns allowed.

2 Cells per unit
================

The synthesized counts per unit are listed below (``size_table.csv`` of the
run). The planned totals are 46,000 and 30,000 cells.

============ ====== =========== =========== =========
Unit         Region ASAP7 cells IHP cells   Flops
============ ====== =========== =========== =========
u_correct    west   13,738      10,574      1,445
u_estimate   west   7,932       6,578       1,428
u_schedule   west   2,483       2,017       484
u_fabric     west   790         761         150
u_access     west   612         468         110
u_registers  west   307         282         39
u_predict    array  15,449      16,849      1,449
u_update     array  7,253       4,599       514
u_output     east   432         297         144
total               49,033      42,460      5,769
============ ====== =========== =========== =========

One tap costs about 2,270 cells on ASAP7 and 2,150 on IHP. The segment
table, the level table and the reference sequence are larger than the
plan's estimate, because each entry has its own write multiplexer and the
read multiplexers span 32 and 64 entries.

3 What failed on the way
========================

* The first detailed placement stopped with ``[ERROR DPL-0017] cannot
  place instance wire9708``. Timing-driven placement and routability
  inflation added buffers that join no fence group, so the west fence
  could not be legalized. The placement now keeps no overflow buffers
  (``GPL_KEEP_OVERFLOW = 0``), runs without routability inflation, and uses
  a density of 0.78, because a target derived from the whole core was below
  what the fenced west region needs.
* The ASAP7 grid could not get straps on M8. pdngen stopped with
  ``PDN-0179`` for three strap widths and pitches, because it cannot keep
  the vias from the M1 rails to M9 clear of a horizontal M8 strap. The grid
  is M1 and M2 rails with straps on M9 and the supply pins on M9. This
  misses the specification's M8 and M9 grid and stays open.
* The flow's own SDC leaves ``test_mode`` free, so the flow timed the reset
  bypass from ``core_rst_n`` to about 5,000 flops at the functional period
  (-0.24 ns on IHP). Sign-off holds ``test_mode`` at 0 in ``func``, so the
  figures above are taken with the ``func`` mode of the committed SDC.

4 Worst paths
=============

The worst ``func`` paths at the slow corner were the two below.

=================================================== ========= =========
Path                                                ASAP7     IHP
=================================================== ========= =========
``u_access/access_address`` to ``read_data``        -27.5 ps  -0.74 ns
``u_estimate/offset_step`` to the 32 offset entries met       -0.73 ns
=================================================== ========= =========

The configuration read selected across every table in one cycle. The
estimator write-back added the shifted error and saturated it in the same
cycle that fans out to the 32 table entries.

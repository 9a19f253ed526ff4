.. ------------------------------------------------------------------
.. p2_taps_and_paths.rst  Tap count, read path and supplies
.. ------------------------------------------------------------------

=============================================
Run P2: TAPS = 8, Read Path and Supply Check
=============================================

1 Changes
=========

Run P2 was made from commit 82571cf with three changes against run P1.

* ``TAPS`` is 8. At 10 taps the two kits gave 49,033 and 42,460 cells
  against 46,000 and 30,000. Eight taps come nearest both together, at
  42,408 and 39,460. The model's fill error rose by about 1 dB in each band
  (section 6 of the specification).
* The configuration read decodes its address region one cycle ahead, and the
  estimator registers its write-back terms earlier.
* The floorplan check now holds every supply pin to a supply net. On the
  first placed database of IHP it failed with ``FAIL supplies 12664 supply
  pins off the grid nets u_estimate/fanout37122/VDD``, because repair
  buffers are added after the floorplan's ``global_connect``. Placement
  repair now ends with ``global_connect``, and the check passes on both kits.

2 Result
========

The figures before and after are listed below, in ``func`` mode at the slow
corner, from a session of openroad on ``3_place.odb`` with the committed SDC.

============================ ============ ============ ============ ============
Figure                       ASAP7 P1     ASAP7 P2     IHP P1       IHP P2
============================ ============ ============ ============ ============
synthesized cells            49,033       42,408       42,460       39,460
placed cells, no taps        42,370       38,767       50,709       47,178
die (um)                     130.8 x 81.8 125.2 x 78.3 1451 x 907   1393 x 871
utilization                  59.8%        59.6%        60.0%        59.9%
worst setup slack            -27.5 ps     +0.3 ps      -0.74 ns     -0.43 ns
total negative slack         -283 ps      0            -529 ns      -163 ns
SLVT share                   3.1%         0.7%         n/a          n/a
============================ ============ ============ ============ ============

ASAP7 now meets setup at placement. IHP still misses the -0.27 ns allowed
at this stage. Its worst path runs from ``u_estimate/step_offset`` through
the variable shift, the 18-bit add and the saturation into
``u_correct/g_entry[15].offset_entry[7]``, arriving at 5.35 ns against
4.92 ns required. The IHP placed cells include about 5,500 tie cells that
hold the reset pins of its scan flops.

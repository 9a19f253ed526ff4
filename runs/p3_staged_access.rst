.. ------------------------------------------------------------------
.. p3_staged_access.rst  Staged configuration strobes and write-back
.. ------------------------------------------------------------------

=====================================================
Run P3: Staged Configuration Strobes and Write-back
=====================================================

1 Changes
=========

Run P2 left IHP 0.16 ns past the placement allowance, on the estimator
write-back into the 32 offset entries and on the configuration read. The RTL
of run P3 makes three changes, none of which moves an edge of the interface
schedule.

* Each unit gets its own copy of the write strobe and the address, and the
  table entries register their select one cycle before the strobe, so that
  no single register drives every entry decoder.
* The configuration read takes each table's value from entries that are
  already selected, and the tables are ORed, in place of one wide
  multiplexer on the address.
* The estimator stages its write-back terms so that the variable shift, the
  add and the saturation do not share a cycle with the 32-way fanout.

The testbench passes all twelve runs on this RTL.

2 Result
========

The figures before and after are listed below, in ``func`` mode at the slow
corner, from a session of openroad on ``3_place.odb`` with the committed SDC.

============================ ============ ============ ============ ============
Figure                       ASAP7 P2     ASAP7 P3     IHP P2       IHP P3
============================ ============ ============ ============ ============
synthesized cells            42,408       39,855       39,460       41,060
placed cells, no taps        38,767       36,632       47,178       48,854
die (um)                     125.2 x 78.3 123.8 x 77.4 1393 x 871   1414 x 884
worst setup slack            +0.3 ps      +2.7 ps      -0.43 ns     -0.268 ns
total negative slack         0            0            -163 ns      -110 ns
SLVT share                   0.7%         0.5%         n/a          n/a
============================ ============ ============ ============ ============

Both kits are now within 5% of the period at placement (at least -44 ps and
-0.27 ns). The worst IHP path is now the configuration read into
``u_access/read_data[8]``, arriving at 5.18 ns against 4.91 ns required.
The floorplan, scan, supply and slice checks pass on both kits, with seven
core chains of 722 to 723 (ASAP7) and 752 (IHP) flops.

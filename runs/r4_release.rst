.. ------------------------------------------------------------------
.. r4_release.rst  Release build from a clean checkout, IHP trials
.. ------------------------------------------------------------------

=====================================================
Run R4: Release Build From a Clean Checkout
=====================================================

Run R4 built both levels from a clean clone of commit c772718, with
``build/`` linked to an empty folder, and ran the project's checks and
``signoff run`` on the result. Beside it, five IHP trials went after the
setup misses of run R3 in the flow. Figures are at the slow corner in
``func`` mode unless a line says otherwise.

1 Build
=======

@BUILD@

2 IHP trials
============

Sign-off's worst IHP paths of run R3 end in the segment table. The table
holds 32 entries of an 18-bit offset and an 18-bit gain, each entry behind
its own clock gate. The misses group by launch and capture as below (the
worst slack of each group, ``signoff run`` of run R3).

======================================================= ==========
Launch to capture                                       Worst (ns)
======================================================= ==========
``u_access/access_write`` to segment entries            -1.81
segment entry selects to segment entries                -1.51
level entries to ``u_access/read_data``                 -1.34
segment entries to ``u_access/read_data``               -1.15
``table_coarse`` to ``read_offset``                     -1.11
``u_estimate/step_offset`` to segment entries           -0.99
``u_estimate/step_gain`` to segment entries             -0.80
``u_update/band_negative`` to ``accumulator``           -0.64
``u_predict/delay_line`` to ``partial_sum``             -0.55
======================================================= ==========

The worst path spends 3.9 of its 6.3 ns of data path in fanout buffers.
Each entry's write strobe (``access_write`` and the entry's select, one
``sg13g2_nand2_1``) drives the entry's 36 data multiplexers and its clock
gate through three levels of ``sg13g2_buf_2``, and the offset enable
(``sg13g2_o21ai_1``, 137 fF, 2.05 ns of slew) through three more. On run
R3's final database the flops of one entry spread over 292 x 374 to
390 x 476 um of the table's 470 x 589 um, while one bit of all 32 entries
lies within 132 to 141 x 154 to 249 um. The placer groups the table by
bit, around each bit's read multiplexer and write data, so every entry's
enable crosses the table. The write-back paths from the estimator
have 4.7 ns of logic (the 21-bit add and saturation at m + 6) before the
fanout to the 32 entries.

Each trial ran in a build folder of its own to global route, on 3 threads,
from the committed flow with the change named. ``buf_2 barred`` adds
``sg13g2_buf_2`` to the level's dont-use list, so that repair builds fanout
trees from ``sg13g2_buf_4`` and up; ``footprint`` sets
``MATCH_CELL_FOOTPRINT = 0`` (the platform restricts sizing to cells of the
same Liberty footprint at placement and after the tree); ``TNS 100``
repairs every violating endpoint instead of the worst 20%.

======= ============================================== ============ ============ =================
Trial   Change                                         Placement    Clock tree   Global route
======= ============================================== ============ ============ =================
R4      committed flow (clean build of section 1)      -0.27 ns     -0.68 ns     -1.32 / -1.04 ns
T1      buf_2 barred, footprint, TNS 100               -0.46 ns     stopped      not run
T2      as T1, ``SLEW_MARGIN = 30``                    -0.44 ns     stopped      not run
T3      as T1, delay cells barred from buffering       -0.50 ns     -1.12 ns     not run
T4      as T3, ``SLEW_MARGIN = 30``                    -0.41 ns     -1.28 ns     not run
T5      ``PLACE_DENSITY = 0.70`` (0.78 committed)      -0.58 ns     -0.87 ns     -1.37 / -1.21 ns
======= ============================================== ============ ============ =================

The global-route column gives the repair's own figure before and after it
repairs (global-route estimates with sign-off's capacitance factor). Run
R3's flow gave -0.39, -0.69 and -1.32 / -1.02 ns on the outline of that run.

With ``sg13g2_buf_2`` barred, the weakest buffers left were the delay cells,
and repair_design used them for 4,528 of its 5,632 tree buffers in T1
(``sg13g2_dlygate4sd3_1`` 3,634, ``sd2`` 688, ``sd1`` 206), so T1 and T2 were
stopped. T3 and T4 barred the delay cells from the resize and placement
repairs and the buffers came out as ``sg13g2_buf_4``, but the larger trees
and the sizing left less room: legalization after the tree moved cells by
up to 154 um and grew the wire by 18% (9% in the committed flow), and setup
after the tree fell to -1.12 and -1.28 ns. T5 spread the cells to a density
of 0.70 to leave the tree's buffers room nearby; legalization then grew
the wire by 5% at placement, but the longer wires cost more than the room
gave. None of the trials beat the committed flow at global route, so the
flow stays as it was, and the trial scripts were not committed.

Run R3 had tried slew and capacitance margins (``SLEW_MARGIN = 60``,
``CAP_MARGIN = 20``). That run's log shows the repair at global route
starting from -1.469 ns, against -1.322 ns without the margins, before its
antenna round stopped with GRT-0232.

@RESULT@

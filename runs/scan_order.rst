Scan chains by leaf cluster, runs prove-6d1fab6 and scan-leaf
==============================================================

Run prove-6d1fab6 is the full flow run of commit 6d1fab6, in which the chains
are stitched by location after global placement and kept to the end. Run
scan-leaf starts from that run's ``10_place.odb`` and runs the clock stage
and global routing with the chains restitched in the clock stage
(``flow/scripts/cts_scan.tcl``). Both runs build the same clock tree: each
reads insertion 320.0 to 360.4 ps and skew 81.4 ps on ``clk_core`` at SS.

The links were measured with ``tests/scan/scan_links.tcl`` on each run's
``11_cts.odb``, with the clock stage's parasitics (placement estimates, clock
wires on M6) and the func constraints. For each flop-to-flop link it takes
the capture flop's late clock arrival less the launch flop's early arrival
less the common pessimism at the last clock net the two share, as the hold
check on the scan input sees them. It sorts the links by that net: the same
leaf net, the same leaf tree (below one clock gate or cluster buffer), the
same tap, or none. On the link from
``u_rx.u_compare.g_unit_group[2].g_unit[1].g_present.u_unit.error_reg`` to
``compare_done_reg`` of run prove-6d1fab6 it reads 25.1 ps, which is
``report_checks``' capture clock at 212.43 ps less the launch clock at
175.13 ps less 12.16 ps of pessimism.

Cause
-----

The stitch orders flops by location before the tree exists, so more than half
of the links join flops on different leaf nets, and more than a third join
flops behind different clock gates or cluster buffers. Below the branch point the
hold check gets no credit for the common path, and the 1.11 late and 0.95
early cell derates on the gate and its leaf tree alone make the capture clock
late by 13.6 ps on average within one tap and 22.4 ps across taps at FF.

The hold-free window of a link is its hold slack plus that skew, less the
repair's 5 ps margin: the skew the link takes before hold repair puts a
buffer on it. On the 7,576 unbuffered links of run prove-6d1fab6 it is 9.3
ps at least, 16.3 ps median and 24.4 ps at the 90th percentile (clock to
QN about 29 ps at FF, less the scan input's hold time and 8 ps of
uncertainty). Every hold buffer on a flop-to-flop link sat on a link between
leaf nets::

   shared        links  mean ps   max ps   over 16.3 ps   with buffers  buffers
   leaf net       3923      0.2      5.0              0              0        0
   leaf tree      1830      5.9     25.2             14             14       14
   tap            2743     13.6     27.9            639           1074     1118
   none            734     22.4     39.4            645            566      743

Fix
---

The clock stage traces the 16 chains after the tree is built and balanced,
and before ``repair_design`` and hold repair. It orders each domain's flops
depth first down its clock tree from the domain's first scan input. Above the
leaf trees the branches of a net are taken latest clock first. Inside a leaf
tree each net starts on its earliest branch and ends on its latest, with the
others nearest first between them, so that the link to the next leaf tree
leaves late and lands early. The flops of one leaf net are taken nearest
first. The order is cut into the domain's chains at their present lengths,
and a synchronizer's two stages stay together, in order, and never end a
chain. The stage then reconnects the scan inputs, removes the buffers left
driving nothing (11 in run scan-leaf), traces the chains again and stops if
they differ from the plan or if a chain changes domain, changes length by
more than one flop or ends on a synchronizer stage.

Results
-------

.. list-table:: Flop-to-flop links at FF on each run's ``11_cts.odb``
   :header-rows: 1

   * - Shared branch
     - Links, prove-6d1fab6
     - Links, scan-leaf
     - Mean skew (ps), before / after
     - Over the median window, before / after
     - Hold buffers, before / after
   * - leaf net
     - 3,923
     - 8,137
     - 0.2 / 0.2
     - 0 / 0
     - 0 / 0
   * - leaf tree
     - 1,830
     - 834
     - 5.9 / 5.7
     - 14 / 4
     - 14 / 2
   * - tap
     - 2,743
     - 249
     - 13.6 / 8.0
     - 639 / 12
     - 1,118 / 1
   * - none
     - 734
     - 10
     - 22.4 / 22.1
     - 645 / 7
     - 743 / 0

The median window of run scan-leaf is 15.6 ps, measured the same way on its
9,227 unbuffered links. The links between the scan ports and the chains carry
76 hold buffers in run prove-6d1fab6 and 19 in run scan-leaf.

.. list-table:: Skew of the 9,230 flop-to-flop links (links a bin)
   :header-rows: 1

   * - Skew (ps)
     - FF, before
     - FF, after
     - SS, before
     - SS, after
   * - below 0
     - 371
     - 896
     - 295
     - 764
   * - 0 to 5
     - 4,401
     - 7,655
     - 3,665
     - 7,405
   * - 5 to 10
     - 1,441
     - 550
     - 1,650
     - 754
   * - 10 to 15
     - 1,220
     - 104
     - 423
     - 171
   * - 15 to 20
     - 1,106
     - 16
     - 296
     - 38
   * - 20 to 30
     - 611
     - 8
     - 1,641
     - 77
   * - 30 to 40
     - 80
     - 0
     - 837
     - 14
   * - 40 and over
     - 0
     - 1
     - 423
     - 7

.. list-table:: Clock stage and global routing
   :header-rows: 1

   * - Figure
     - prove-6d1fab6
     - scan-leaf
   * - Hold buffers at the clock stage: total, scan, functional, macro
     - 5,391, 1,905, 3,478, 8
     - 3,472, 8, 3,451, 13
   * - Clock stage setup at SS, ``clk_core`` (WNS, TNS, failing endpoints)
     - -3.35 ps, -10.2 ps, 6
     - -2.41 ps, -7.1 ps, 4
   * - Clock stage hold at FF, ``clk_core`` / ``clk_rx`` / ``clk_sb``
     - +3.83 / +5.04 / +5.13 ps
     - +5.14 / +3.82 / +4.70 ps
   * - Instances and area after the clock stage
     - 62,655, 11,409 um2
     - 61,171, 11,317 um2
   * - Flop-to-flop scan wire (Manhattan)
     - 18,826 um
     - 26,623 um
   * - Global route usage and overflow
     - 38.53%, 0
     - 39.42%, 0
   * - Global route wire on M2 to M7 after its repairs
     - 504,143 um
     - 507,669 um
   * - Global route setup at SS, ``clk_core`` / ``clk_rx``
     - +24.5 / +39.7 ps
     - +15.9 / +42.8 ps
   * - Global route hold at FF, ``clk_core`` / ``clk_rx`` / ``clk_sb``
     - +2.3 / +5.1 / +3.6 ps
     - +5.3 / +5.3 / +5.5 ps
   * - Instances and area after global routing
     - 64,121, 11,658 um2
     - 62,405, 11,557 um2

The scan class of the clock stage's count takes the buffers whose loads end
on scan inputs. The buffers in front of ``scan_out`` load a port only and
are counted as functional.

The worst ``clk_core`` setup path at global routing of run scan-leaf runs
from ``lp_irdy`` to the enable of ``u_tx.u_beat.g_group[6].u_gate.u_icg``
at +15.9 ps. Its repair put two buffers (``wire23556``, ``wire23557``) on the
net from ``place9691`` to ``place9690``, which run prove-6d1fab6 left
unbuffered at +41.8 ps on its own global route. The path holds no scan flop,
so the loss comes from the changed routes around it, not from the chains.

A second run of the clock stage from the same placement, with the committed
scripts, wrote the same ``11_cts.odb`` as run scan-leaf (md5 sum
8e9fb3f1...).

Checks
------

``tests/scan/run.sh`` shifted all 16 chains of run scan-leaf's
``11_cts.odb`` and ``12_global_route.odb`` with Verilator and passed, and
``tests/scan/bad_case.sh`` failed each of its three faults on both. A
Verilog netlist of a database before the finish stage declares 21 clock
cells under their output nets' names, which Verilator rejects, so each check
read a copy of the database with those cells renamed as the finish stage
renames them. The bad case first stopped on the new order, because its
fault script matched only ``SDFHx1`` and chain 6 now starts on an ``SDFHx2``
(``scan_faults: no CLK pin on u_rx.physical[487]_reg``). The script now
takes every size.

The shift constraints (``flow/sdc/lphy_shift.sdc``) were read on each run's
``12_global_route.odb`` with global-route estimates. Hold at FF is met on
every clock in both runs, at +5.27, +5.30 and +5.48 ps on ``clk_core``,
``clk_rx`` and ``clk_sb`` in run scan-leaf against +5.07, +5.11 and +3.65 ps
in run prove-6d1fab6, and setup at SS has more than 6.5 ns in hand.

The clock stage's checks were run once on bad input, on run scan-leaf's
database. Each stopped::

   lengths: stopped with: chain 0 would hold 618 flops instead of 620
   domains: stopped with: chain 12 on clk_core would hold u_rx.captured\[309\]_reg from another domain
   synchronizer: stopped with: chain 0 would end on the synchronizer stage u_sideband.u_tx_queue.u_write_flush.remote_request_sync_reg
   restitch: stopped with: the traced chains differ from the plan
   open scan input: stopped with: scan input u_rx.u_compare.g_unit_group\[0\].g_unit\[0\].g_present.u_unit.reference\[0\]_reg/SI is open

Not run
-------

Detailed routing, the ECO, the finish stage and sign-off were not run with
the new order, so hold on the extracted wires in either mode is not known
for it. The windows are measured on placement estimates at the
clock stage, and the count over the window takes the median window for every
link, so it is a guide only: the hold repair itself buffered 3 flop-to-flop
links where 23 lay over the median. The scan wire grew by 41%, since the
order follows the clock tree rather than the shortest path.

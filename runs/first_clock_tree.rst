First clock tree and global route
=================================

Both runs start from the placed database of the RTL at 3ea9374 (51,876
instances, the placement of run place-fbab3c7 without its bump-map grid). They
are development runs of the new stages, not yet runs of ``make`` from a clean
checkout.

Designed clock tree (run cts-dev6)
----------------------------------

``flow/scripts/cts.tcl`` builds the ``clk_core`` trunk from the north-east pin
on M7 and M6 to an H-tree of 8 taps, leaf trees below the taps and below each
clock gate, the ``clk_rx`` trunk along the south band with 4 taps, and a local
``clk_sb`` tree. It takes the macro clock pins off the tree before building
it and hangs them back early afterwards, reads the constraints again with the
tree built, and repairs setup at SS and hold at both corners. The stage
reported, at SS with the derates::

   Setup at slow on clk_core: WNS 46.32 ps, TNS 0.0 ps, 0 failing endpoints
   Hold at fast on clk_core: worst 2.90 ps, 0 failing endpoints
   Setup at slow on clk_rx: WNS 21.73 ps, TNS 0.0 ps, 0 failing endpoints
   Hold at fast on clk_rx: worst 4.98 ps, 0 failing endpoints
   Clock clk_core: 7693 registers, insertion 292.1 to 352.2 ps, skew 117.5 ps at slow
   Clock clk_rx: 602 registers, insertion 202.1 to 231.2 ps, skew 67.5 ps at slow
   Clock clk_sb: 526 registers, insertion 190.1 to 203.0 ps, skew 52.2 ps at slow
   Clock buffers: 1205, 18 of them balancing gates
   Hold buffers: 5541
   Instances after the clock tree: 59455

Timing after the tree is met, but the ``clk_core`` tree misses both of its
own targets: the latest register is 2 ps over the 350 ps insertion limit, and
the skew of 117.5 ps is over the 80 ps limit (DR-8). Of the 30 macro clock
pins, 18 are 20 to 40 ps early, as DR-7 asks; the rest range from 28 ps late
to 89 ps early. The 5,541 hold buffers are about a tenth of the instances.

Global route (run route-dev)
----------------------------

The routing stages were first run behind a stock tree from
``clock_tree_synthesis``. Global routing on M2 to M7 left no overflow::

   Total          2199115        817960           37.19%             0 /  0 /  0
   Global route setup on clk_core at slow: WNS 14.0 ps, TNS 0.0 ps, 0 failing endpoints
   Global route hold on clk_core at fast: WNS 4.8 ps, TNS 0.0 ps, 0 failing endpoints
   Global route setup on clk_rx at slow: WNS 10.5 ps, TNS 0.0 ps, 0 failing endpoints
   Global route hold on clk_rx at fast: WNS 5.0 ps, TNS 0.0 ps, 0 failing endpoints
   Design area 11470 um^2 63% utilization.
   Instances after global routing: 65349

Detailed routing on eight threads left 25,287 violations after its first
pass, mostly end-of-line keep-out, spacing and shorts on M2 and M3, and was
stopped during its second pass, after 95 minutes in all. A second attempt with the
filler cells placed before routing was still in its first passes when this
record was written.

First clock tree and global route, runs cts-dev6, cts-3ea9374 and route-dev
===========================================================================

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

Designed clock tree (run cts-3ea9374)
-------------------------------------

The committed ``cts.tcl`` then moves each clock gate and its tree's root
beside its tap, puts the ungated registers behind 14 cluster buffers, and
hangs each macro clock pin on its own BUFx8 behind up to four delay buffers.
On the same placement it reported::

   Setup at slow on clk_core: WNS 52.90 ps, TNS 0.0 ps, 0 failing endpoints
   Hold at fast on clk_core: worst 2.87 ps, 0 failing endpoints
   Setup at slow on clk_rx: WNS 24.86 ps, TNS 0.0 ps, 0 failing endpoints
   Hold at fast on clk_rx: worst 2.85 ps, 0 failing endpoints
   Clock clk_core: 7693 registers, insertion 301.3 to 339.1 ps, skew 80.2 ps, clock pin slew up to 39.7 ps at slow
   Clock clk_rx: 602 registers, insertion 202.5 to 231.0 ps, skew 54.3 ps, clock pin slew up to 22.3 ps at slow
   Clock clk_sb: 526 registers, insertion 190.1 to 203.0 ps, skew 52.2 ps, clock pin slew up to 35.8 ps at slow
   Clock buffers: 1280, 45 of them balancing gates
   Hold buffers: 4764
   Instances after the clock tree: 58753

Insertion now meets its limit with 11 ps to spare, and the skew (the latest
late arrival less the earliest early arrival, without the 17.7 ps shared from
the root to the centre buffer) misses 80 ps by 0.2 ps, so
``tests/clock/check_clock.tcl`` fails this database. Without derates the
spread is about 34 ps. All 30 macro clock pins are 12.4 to 31.6 ps early, 19
of them inside the 20 to 30 ps window of DR-7. About 1,050 of the hold
buffers sit on input-port registers, where the minimum input delay of 0
against the mean clock arrival meets about 30 ps of derate on the unshared
clock path. These figures use placement parasitics; nothing is routed.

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
stopped during its second pass, after 95 minutes in all. With the fill
cells placed before routing, detailed routing later converged (First routed
layout).

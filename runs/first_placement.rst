First placement, run place-f9f37f7
==================================

Run place-f9f37f7 took the full RTL at commit f9f37f7 with ``COMPARE_LANES``
17 from synthesis to detailed placement in about ten minutes on four threads.

Floorplan
---------

Synthesis gave 41,925 cells with 8,817 flops and 8,726 um2 of cell area.
Counting every flop as its scan version and adding the 15 macros, cells and
macros take 9,530 um2. At 52% utilization and a 2:1 outline the core is
191.8 x 95.6 um. The flow reported::

   Cells and macros 9529.6 um2, core 191.754 x 95.580 um, utilization 52.0%
   Lane buffer 8 u_rx.u_buffer.u_edge_ram.u_macro at (184.464, 9.936) R0, lanes from 32
   Swapped 8811 flops to SDFHx1_ASAP7_75t_L
   Longest chain 592 flops, 592 with the best split 13 2 1

The nine lane buffers stand in one row above the south pin strip, ordered by
the lanes that they hold, with their pins on the west edge. The ninth is at
the east end. The six sideband macros form a 2 x 3 array in the south-west
corner.

Timing
------

Clocks are ideal. The figures include the SS corner, the derates for OCV and
aging, the setup uncertainty, scan flops and clock gates::

   Placed setup on clk_core: WNS 104.26 ps, TNS 0.0 ps, 0 failing endpoints
   Placed setup on clk_rx: WNS 112.19 ps, TNS 0.0 ps, 0 failing endpoints
   Placed setup on clk_sb: WNS 2709.25 ps, TNS 0.0 ps, 0 failing endpoints
   Design area 10126 um^2 55% utilization.
   Placed instances: 51897

The worst ``clk_core`` paths end in the training state machine's response
index and phase registers (104 ps of slack). The worst ``clk_rx`` paths end in
the lane buffer write data and address registers (112 ps). No RTL change was
needed for placed timing, so the target of WNS within 5% of the period is met
with margin on both 1 GHz clocks.

Not yet known
-------------

The clock tree is not built, so insertion delay, skew, the early macro clocks
(DR-7) and hold are not measured. Routing, parasitics and sign-off timing at
TT and FF have not been run. The placed slack will move once the tree's
latency and the extracted wires replace the ideal clocks and placement
estimates.

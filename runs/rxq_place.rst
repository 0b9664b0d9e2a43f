Receive-queue ring heads at placement, runs place-c42b07a and place-rxq
=======================================================================

Run place-c42b07a is ``make place`` at c42b07a, and run place-rxq is the same
with the pull of 294eaf3. Both took synthesis through the scan swap unchanged
from a full flow run of c42b07a (RTL of 09259fc, 43,564 cells with 9,258
flops), because the change acts only from global placement on. Both ran on four
threads.

The receive sideband queue keeps its entries in three 32 x 46 macros, which
stand mirrored in the upper row of the west block with their read data pins on
the east edge. Each of its three rings (training, completions, requests) has a
head register of its own (DR-13 in the Hornero-LPHY design review), which the
sideband router reads on ``clk_core``. Synthesis gates each read data bit with
the synchronous reset in one AND2 cell, and that cell feeds the heads of two or
three rings.

Cause
-----

After global placement the flow pulls each macro's read capture registers
beside its read data pins. For a register behind a gate it kept only the last
register on the gate's output, so only one head behind each shared gate was
pulled. The others stayed where the placer had put them, next to the router
logic that reads them, north of the receive row. In run place-c42b07a, 176 of
the 306 capture registers of the three receive macros lay there, up to 55 um
from their pins. Because the check splits the sides by x alone, 14 of them count
against the third macro, which spans x = 25.06 to 31.14 um:

.. list-table::
   :header-rows: 1

   * - Register
     - Ring
     - Macro pin
     - Placed at (um)
   * - ``u_sideband.rx_head[372]_reg``
     - requests
     - ``rdata_out[4]``
     - 13.72, 51.84
   * - ``u_sideband.rx_head[234]_reg``
     - completions
     - ``rdata_out[4]``
     - 13.45, 52.65
   * - ``u_sideband.rx_head[373]_reg``
     - requests
     - ``rdata_out[5]``
     - 21.71, 56.70
   * - ``u_sideband.rx_head[235]_reg``
     - completions
     - ``rdata_out[5]``
     - 21.06, 56.43
   * - ``u_sideband.rx_head[374]_reg``
     - requests
     - ``rdata_out[6]``
     - 7.45, 52.38
   * - ``u_sideband.rx_head[375]_reg``
     - requests
     - ``rdata_out[7]``
     - 9.50, 52.11
   * - ``u_sideband.rx_head[376]_reg``
     - requests
     - ``rdata_out[8]``
     - 11.34, 50.49
   * - ``u_sideband.rx_head[377]_reg``
     - requests
     - ``rdata_out[9]``
     - 6.48, 50.49
   * - ``u_sideband.rx_head[381]_reg``
     - requests
     - ``rdata_out[13]``
     - 22.14, 48.60
   * - ``u_sideband.rx_head[382]_reg``
     - requests
     - ``rdata_out[14]``
     - 13.88, 49.68
   * - ``u_sideband.rx_head[385]_reg``
     - requests
     - ``rdata_out[17]``
     - 21.65, 51.57
   * - ``u_sideband.rx_head[386]_reg``
     - requests
     - ``rdata_out[18]``
     - 21.60, 53.73
   * - ``u_sideband.rx_head[387]_reg``
     - requests
     - ``rdata_out[19]``
     - 16.09, 48.87
   * - ``u_sideband.rx_head[393]_reg``
     - requests
     - ``rdata_out[25]``
     - 21.71, 54.54

Each of them is clocked by its ring's head clock gate, and its D input comes
from an AND2 cell east of the macro that also feeds a pulled head. Its output
drives the router logic and the next scan flop at the same spot. Only the
receive-queue macros have shared gates: 42, 43 and 36 of their gates feed more
than one register, 180 registers beyond the first in all. Every gate of the
lane buffers and the transmit queue feeds exactly one register.

Fix
---

The pull in ``flow/scripts/global_place.tcl`` now takes every register behind
the gate, each in the next of the three columns beside the pin, and sets the
gate on the first. A gate that feeds one register is handled as before, so the
lane buffers and the transmit queue are placed as before. The floorplan check
then passes with no listed miss, and the row is removed from
``tests/flow/misses``. The logs read::

   Pulled 968 read capture registers beside their macros
   Placed setup on clk_core: WNS 84.78 ps, TNS 0.0 ps, 0 failing endpoints
   Placed setup on clk_rx: WNS 89.40 ps, TNS 0.0 ps, 0 failing endpoints
   Placed setup on clk_sb: WNS 2689.42 ps, TNS 0.0 ps, 0 failing endpoints
   Design area 10473 um^2 56% utilization.
   Placed instances: 54298
   Floorplan check passed with 0 listed misses

The read data pins of these macros lie in the lowest 4.5 um of the edge, and
the 3.6 um channel between two macros holds two register columns. Detailed
placement therefore sets 148 of the 306 registers in the channels, 6 just east
of the third macro's channel, and 152 in the 1.9 um gap between the transmit
and receive rows, some of them at the top of a transmit macro's channel. Every
one lies within 12.1 um of its pin.

Capture registers on the pin side of each macro:

.. list-table::
   :header-rows: 1

   * - Macro
     - Pins face
     - place-c42b07a
     - place-rxq
   * - Lane buffers 0 to 3
     - west
     - 64 of 64 each
     - 64 of 64 each
   * - Lane buffers 4 and 7
     - west
     - 61 of 64 (95.3%)
     - 61 of 64 (95.3%)
   * - Lane buffers 5 and 6
     - west
     - 62 of 64 (96.9%)
     - 62 of 64 (96.9%)
   * - Ninth lane buffer
     - west
     - 36 of 36
     - 36 of 36
   * - Transmit queue 0, 1, 2
     - west
     - 40 of 40, 38 of 38, 36 of 36
     - 40 of 40, 38 of 38, 36 of 36
   * - Receive queue 0
     - east
     - 112 of 112
     - 112 of 112
   * - Receive queue 1
     - east
     - 108 of 114 (94.7%)
     - 114 of 114
   * - Receive queue 2
     - east
     - 66 of 80 (82.5%)
     - 80 of 80

Other figures of the two runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - place-c42b07a
     - place-rxq
   * - Placed WNS ``clk_core`` / ``clk_rx`` / ``clk_sb`` (ps)
     - +84.78 / +89.40 / +2689.42
     - +84.78 / +89.40 / +2689.42
   * - Worst slack into / out of a ring head (ps)
     - +149.8 / +426.6
     - +129.8 / +400.8
   * - Pin to capture register, mean / worst, receive queue 0, 1, 2 (um)
     - 20.8 / 54.9, 17.8 / 40.9, 15.8 / 44.2
     - 5.7 / 12.0, 6.0 / 12.1, 4.9 / 7.2
   * - Buffers from ``repair_design``
     - 462 in 186 nets
     - 514 in 209 nets
   * - Placed instances
     - 54,246
     - 54,298
   * - Design area
     - 10,468 um2, 56%
     - 10,473 um2, 56%
   * - ``make place`` (global placement to placed timing)
     - 10 min 39 s
     - 12 min 39 s

The worst setup paths of each clock are the same in both runs, so the placed
WNS does not move. The ring heads now sit farther from the router. The worst
slack into and out of them drops by 20 and 26 ps, with at least 129 ps left,
and the repair adds 52 buffers. Global placement run again on the committed script wrote the same database.

Not checked
-----------

The clock tree, routing, hold and sign-off were not run on this placement,
and neither were ``make scan-sim`` and ``make gate-xprop``. The congestion of
the gap between the two sideband rows, which now holds about 150 registers,
is known only after global routing. ``make flow-check-bad`` passes. The bump
map comparison of ``make flow-check`` fails in both runs, because the outline
of this synthesis gives tiles of 32.688 um against 32.697 um in
``signoff/lphy.bumps.toml``. This change does not touch it.

Run int-0f6cd71 and trial-9152018
=================================

Run int-0f6cd71 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
0f6cd71 whose ``build/`` started empty. It adds two changes to run
prove-6d1fab6: the scan chains restitched down the clock tree in the clock
stage (run scan-leaf), and the cells that share their net's name renamed
before the detailed route is written, with the SPEF reader stopping on any
warning. Run trial-9152018 starts from its clock stage, adds the global-route
repair in locked passes (run gr-lock) and runs global routing, detailed
routing and the ECO with the scripts of 9152018. Both ran beside other
trials on a loaded machine, so their times are not compared.

Flow
----

.. list-table:: Stage results on ``clk_core``, setup at SS and hold at FF
   :header-rows: 1

   * - Stage
     - prove-6d1fab6
     - int-0f6cd71
     - trial-9152018
   * - clock stage hold buffers, total / scan
     - 5,391 / 1,905
     - 3,472 / 8
     - the clock stage of int-0f6cd71
   * - global route setup, hold (ps)
     - +24.5, +2.3
     - +15.9, +5.3
     - -0.5, -0.2
   * - detailed route setup, hold (ps)
     - +7.0, -7.8 (46)
     - +22.9, -2.1 (5)
     - -9.4 (15), -2.4 (7)
   * - slew pins after detailed routing, SS / TT / FF
     - 239 / 118 / 66
     - 149 / 20 / 9
     - 33 / 8 / 8
   * - ECO result setup, hold (ps)
     - +19.5, +5.0 (round 2)
     - +16.5, +5.0 (round 2)
     - +1.0, +4.7 (round 1)
   * - finish stage setup at SS, hold at FF (ps)
     - +19.5, +0.8
     - +16.2, +4.8
     - +1.0, +4.9

In run int-0f6cd71 the ECO's check of its kept round read +16.5 ps and +5.0
ps and the finish stage, one corner a session, read +16.2 and +4.8 ps, so the
SPEF name fix brought the ECO's view to within 0.3 ps of the final one (4.2 ps
apart on the macro write inputs of run prove-6d1fab6). Eight of the slew pins
at every corner, from detailed routing to the end, are the inputs of the
eight leaf buffers of the ``clk_core`` gated tree of
``u_rx.u_buffer.g_capture[3]``. Its root buffer ``clkbuf_0`` stands at (118,
43) um beside the gate, 55 um from the leaf buffers at (89 to 95, 9 to 16)
um. The routed net has 19.1 fF of wire, against 14.4 fF in run
prove-6d1fab6, and the inputs read 143.6 to 164.1 ps. The clock stage's
estimate puts 9.8 fF on it, so its upsizing saw no miss, and the ECO may not
change a clock net.

The worst setup paths of run trial-9152018 after detailed routing run from
the reset synchronizer ``u_core_reset.stage_sync[1]_reg``, through the chain
of placement buffers that fans the reset out, to ``u_tx.beat`` registers::

   341.96  clock network delay (propagated)  launch
   254.97  clock network delay (propagated)  capture
   1235.36 data arrival time
   -9.44   slack (VIOLATED)

The capture clock is 87 ps earlier than the launch clock on these paths. The
ECO's first round repaired them: its check read +1.0 ps of setup at SS and
+4.7 ps of hold at FF, and no slew pin but the eight of the ``clk_core`` clock
net at each corner. Its second round read +18.4 ps and +5.0 ps with the same
24 clock-net slew pins, and was dropped. The keep rule counts failing
endpoints and pins first and, at an equal count, compares only the negative
part of the worst slacks, so two rounds that both meet timing tie and the
first is kept. That rule left 17 ps of setup unused here. The finish stage read +1.0 ps of setup at SS and +4.9 ps
of hold at FF. The run had no sign-off.

Sign-off of run int-0f6cd71
---------------------------

::

   SIGNOFF FAIL lphy (not signed off): 25 passed; failed: slack; open: routing, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Classes that did not pass
   :header-rows: 1

   * - Class
     - prove-6d1fab6
     - int-0f6cd71
   * - slack
     - fails only on the stale pending row for hold
     - the same
   * - electrical
     - 3 pins at SS on the net of ``u_sideband.rx_entry[7]_reg``
     - 8 pins at SS, TT and FF on the ``g_capture[3]`` clock net, up to
       164.1 ps at FF; no data pin
   * - routing
     - 3 markers beside the trunk
     - 3 markers on M6, ``net24198`` 64 nm beside trunk net
       ``clk_core_centre18818``

``make check-clock`` read ``clk_core`` at 357.7 ps insertion and 97.0 ps
skew (late 302.1 to 357.7 ps, early from 241.9 ps) and fails both limits.
The bench, coverage, mutants, equivalence, LVS, DRC, power and IR drop
passed.

``lphy_route.png`` is the finished layout of run int-0f6cd71, reduced as
``make picture-route`` does.

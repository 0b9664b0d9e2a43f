Release 1.3, runs prove-e17eaa2 and prove-cc6cfbf
=================================================

Release 1.3 carries the RTL of commit 75ee84a, which mends four faults at the
ports, and the flow changes that its first layouts called for. Run
prove-cc6cfbf is its layout: ``make final`` in a fresh clone of cc6cfbf, with
stages 1 to 10 copied from run prove-e17eaa2, whose inputs are the same by
content (the stamps of those stages did not change, so make ran the clock
stage onward), then ``make views``, ``make -k layout-checks`` and ``signoff
run signoff/lphy.toml -j 8 --record`` in that clone. Flow stages ran on 4
threads and detailed routing and the ECO's routes on 8.

RTL
---

Each fault has a directed case that fails on the RTL before 75ee84a (commit
290fced) and passes on it, in the bench run ``port_faults`` or a unit test:

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause and mend
     - Case and failing line on the RTL before
   * - With CLK_IDLE at 0 the last flit of a burst stayed in the partner's
       lane buffer
     - The receiver writes a word at the ``clk_rx`` edge after the one that
       samples it, and the forwarded clock stopped right after the last word.
       ``tx_clk_en`` now stays 1 in the cycle after every data word.
     - tx unit "clock tail": ``FAIL cycle 1413: tx_clk_en held 0 cycles after
       the last word, expected 1, CLK_IDLE 0``; bench ``clock_tail``: ``burst
       of 1 flits in x32 with CLK_IDLE 0: traffic not drained``
   * - A partner PM request that met the end of the stall was never answered
     - The stall branch decided from ``partner_pm_q`` while the request taken
       in that cycle was only in ``partner_pm_n``. It now decides from
       ``partner_pm_n``.
     - train units ``pm_collision_l1`` and ``pm_collision_l2``: ``die 0 sent 0
       TRAIN_RSP PM for a partner request delivered 7 cycles after its adapter
       asked``
   * - An exit from Active without a stall sent the beats in flight with the
       map of RESET
     - ``lphy_tx_map`` formed the T3 and T4 selects from the live map. The
       transmit path now holds the map while taken beats are placed, and data
       mode for the second word of an x16 beat.
     - tx unit "exit with beats in flight": ``tx_lane_en is 3fffcffff,
       expected 3fffdffdf``; bench ``exits``: ``transmit beat 507 accepted at
       cycle 96211 differs at the partner``
   * - One valid-pattern error on a data word made every later flit wrong
     - The dropped entry shifted the flit count. While flits are delivered,
       the first word not written now closes the lane buffer until its next
       flush, and a valid-pattern error starts a retrain, as an overflow does.
     - rx unit: ``every delivered beat is a sent beat in place`` (250 passed,
       11 failed); bench ``valid_errors``: ``receive beat 100 ... differs on
       pl_data``

The mended RTL synthesizes to 43,674 cells with 9,279 flops, 137 cells and 20
flops more.

Runs to the layout
------------------

Run prove-75ee84a sized the floorplan for 52% on the mended RTL and got a die
of 196.506 x 99.360 um (19,524.8 um2), over the die area limit of 19,493 um2.
It also stopped at global routing with 374 overflows, most of them on M6 and
in the channel west of the sideband transmit queue. The floorplan now holds
the freeze outline of 196.182 x 99.360 um and starts at 52.1% (commit
e17eaa2). Run prove-e17eaa2 routed with no overflow and no marker, and
sign-off found three faults:

- ``equiv``: 6 of 9,279 registers' next states differ from the synthesized
  netlist (``laneid_match[2]_reg``, ``u_rx.logical[15]_reg`` and the other
  loads of physical lane 2 bit 15), and the workload on the final netlist
  reported lane 2 failed. The clock stage's scan restitch reconnected the pin
  that read the old last flop of each chain, and in chain 11 that pin was the
  input of a placement buffer (``wire18964``) that also drove the functional
  loads of ``u_rx.physical[47]_reg``. They moved to the new last flop, a
  compare reference register. The restitch now reconnects the scan output
  port itself (commit cc6cfbf), and a rerun of the clock stage keeps
  ``wire18964`` on ``u_rx.physical[47]_reg``.
- ``crossings``: the delivery level that now reaches the receive settings
  synchronizer had no entry, which commit 0c25b4d adds.
- ``electrical``: at FF, five loads of the gated clock root of
  ``u_sideband.u_rx_queue.g_heads.g_head[2]`` at up to 122.7 ps.

Run prove-b737a92 repeated the ECO on prove-e17eaa2's detailed route with the
clock net widened by the trunk's rule. The root then read 179.0 ps at FF and
hold -7.4 ps, so the round was not kept and the change was dropped.

Run prove-cc6cfbf
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock stage
     - ``clk_core`` 330.7 to 368.6 ps, skew 81.7 ps; ``clk_rx`` 205.3 to
       221.0 ps; ``clk_sb`` 185.2 to 209.3 ps; 3,510 hold buffers, 12 on
       scan shift paths
   * - Global route
     - no overflow, setup +49.2 ps, hold +5.0 ps, 0 of 1,565 clock nets
       changed, 2 slew pins left by the repair
   * - Detailed route
     - 0 violations, setup +74.4 ps, hold -2.9 ps on 2 endpoints
   * - ECO
     - round 1 kept (80 cells, 78 nets rerouted, 0 markers), setup +74.4
       ps, hold +5.0 ps; round 2 changed nothing; 9 slew checks left
   * - Sign-off
     - ``SIGNOFF FAIL``, 27 passed, ``electrical`` failed; setup +74.57 ps,
       hold +4.785 ps, power 156.48 mW (estimate), die 19,492.6 um2
   * - Own checks
     - ``check-clock`` fails (``clk_core`` 358.9 / 92.1 ps); the trunk,
       layout, scan shift and four-state checks pass; ``make views-check``
       passes

The ``electrical`` failures, at every corner in both modes::

    fail slew/func/SS: 2 pins over; worst scan_out[12] 0.2363 ns (at most 0.12), scan_out[5] 0.1982 ns (at most 0.12)
    fail slew/func/FF: 5 pins over; worst scan_out[12] 0.2299 ns (at most 0.12), scan_out[5] 0.1921 ns (at most 0.12)

The mended restitch leaves the last flops of chains 5 and 12 driving their
long port nets with no buffer, since the buffers that stood in front of the
ports drove nothing once the ports moved and were removed, and neither the
global-route repair nor the ECO buffers a port net. The other three pins at
FF are the ``g_head[2]`` root of run prove-e17eaa2 again (up to 122.2 ps).
Both stand in ``signoff/pending``; the next layout should buffer each scan
output port after the restitch and split that root at the clock stage.

Compared with release 1.2 (run prove-b6b3edf):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.3
     - Release 1.2
   * - Setup, hold
     - +74.6 ps, +4.8 ps
     - +8.7 ps, +4.6 ps
   * - Slew
     - 2 ports up to 236.3 ps, 3 clock pins at FF up to 122.2 ps
     - no pin over
   * - ``clk_core`` insertion / skew
     - 358.9 / 92.1 ps
     - 352.9 / 94.8 ps
   * - Die
     - 196.182 x 99.360 um
     - 196.128 x 99.360 um

The bench and unit tests ran on the RTL, not on this layout: the twelve
bench runs pass in sign-off's ``bench`` and ``gatesim`` on both netlists,
coverage and mutants pass (27 of 30 and 19 of 20 in run signoff-bench, the
sign-off's source checks on 75ee84a's RTL). CI passed in 16.9 minutes in run
ci-cc6cfbf. The timing models of ``make views`` in this clone were read back
and compared with the block by ``make views-check``, which passed; the
figures in the integration notes' *Views* come from the same check on run
prove-e17eaa2, whose routed block differs from this one in the clock stage
onward.

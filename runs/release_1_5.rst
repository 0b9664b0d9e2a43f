Release 1.5, run prove-ba30dfb
==============================

Release 1.5 lays out the RTL of release 1.4 (commit 75ee84a) again, with the
clk_core tap nets shared between each tap and a clone of it. Run
prove-ba30dfb is its layout: ``make final`` in a fresh clone of ba30dfb, with
stages 1 to 10 copied from run prove-base, a fresh clone of 7ed02dc that made
them from an empty build folder on this machine (placed setup +98.8 ps on
``clk_core`` and +125.1 ps on ``clk_rx``, 55,265 placed instances, as in
release 1.4), then ``make views``, ``signoff run signoff/lphy.toml -j 8
--record`` with the lock beside the clone, ``make -k layout-checks`` and
``make views-check`` in that clone. Flow stages ran on 4 threads, and
detailed routing and the ECO's routes on 8. ``make final`` took 73 minutes.

The change
----------

In run prove-8a222b6 (release 1.4) two input pins of the tap net of
``clk_core_tap_east_north_west`` read over the 60 ps of slew at SS that the
constraints set on clock paths (``set_max_transition -clock_path 60``):
``u_rx.u_compare.g_unit_group[1].u_gate.u_icg/CLK`` at 62.8 ps and
``clk_core_tap_east_north_west19304_cluster_019353/A``. Sign-off judged them
against the 120 ps data limit only, so ``electrical`` passed; ``make
check-clock``, which reads every input pin on a clock net, failed on them.
With the clock-path limit applied they are the items
``lphy:electrical:slew/func/SS`` and ``lphy:electrical:slew/shift/SS``. That tap
was one BUFx24 driving 26 gates and cluster buffers, some of which the clock
stage moves toward their registers, so that their clock inputs hang on long
wires of the tap net.

The clock stage now shares each of the eight ``clk_core`` tap nets between
its tap and a clone of the tap on the same H-tree net, once the gates and
cluster buffers stand legal around the tap. The loads are split in two
halves across the longer side of their box, and the clone drives the second
half. All eight taps are cloned alike, so that each H-tree net above them
gets the same added input (2.3 fF a clone) and the taps stay balanced. The
split of the nets below the taps, the gate balance and the macro clocks then
run on the shared nets.

Run prove-ba30dfb
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock stage
     - 8 taps cloned; 30 nets below the taps split; ``clk_core`` 333.1 to
       372.5 ps, skew 82.8 ps; ``clk_rx`` 221.3 to 239.0 ps; ``clk_sb``
       185.4 to 209.4 ps; 1,543 clock buffers, 122 of them balancing gates;
       3,713 hold buffers, 8 on scan shift paths; macro clocks 20.5 to 38.0 ps
       early on the placement estimate
   * - Global route
     - no overflow, setup +43.8 ps, hold +5.0 ps, 0 of 1,650 clock nets
       changed, no slew pin left by the repair
   * - Detailed route
     - 2 router markers, setup +78.4 ps, hold +0.2 ps, 19 slew checks at SS
   * - ECO
     - round 1 kept (74 wide wire segments patched), 0 markers, setup
       +78.4 ps, hold +4.9 ps, no slew or capacitance check left
   * - Sign-off
     - ``SIGNOFF PASS``, 28 passed (``lock`` among them); setup +78.43 ps
       (SS), hold +4.95 ps (FF), power 156.9 mW (estimate), die 19,492.6 um2
   * - Own checks
     - ``check-clock`` fails (``clk_core`` 352.7 / 84.0 ps, and the write
       clock of one sideband transmit queue macro 6.8 ps early); every
       clock-net pin within 60 ps; the trunk (98.2% on M6 and M7), layout,
       scan shift and four-state checks pass; ``make views-check`` passes

The clock check on the final database::

    Clock clk_core: 8076 registers, insertion 352.7 ps, skew 84.0 ps (late 308.5 to 352.7, early from 249.7, 19.0 ps shared credit)
    Clock clk_rx: 607 registers, insertion 230.1 ps, skew 44.9 ps (late 214.1 to 230.1, early from 173.7, 11.5 ps shared credit)
    Clock clk_sb: 596 registers, insertion 211.3 ps, skew 61.0 ps (late 182.0 to 211.3, early from 142.8, 7.5 ps shared credit)
    Clock nets: 11814 input pins, slew up to 57.3 ps at clkbuf_3_5_0_u_tx.u_scramble.g_group[4].lfsr_clk/A
    FAIL u_sideband.u_tx_queue.g_ram[1].u_ram.u_macro/wclk is clocked 6.8 ps early, outside 10 to 194 ps
    18 macro clock pins are outside 20.0 to 30.0 ps early

No input pin on a clock net is over 60 ps at SS: the worst is 57.3 ps, on a
leaf net below the ``g_group[4]`` scrambler gate of the transmit path, and
the two pins of release 1.4 now read within the limit. OpenSTA on the views
of this run (``lphy.v`` and ``lphy_slow.spef`` at SS with the ``func`` and
the ``shift`` constraints as ``signoff`` reads them,
``report_check_types -max_slew -violators``) lists no pin over its limit in
either mode; the pin with the least slew slack is a data pin at 118.8 ps
against 120 ps.

The clones cost one miss of the block's own clock check. The write clock of
``u_sideband.u_tx_queue.g_ram[1]`` now hangs on the clone of
``clk_core_tap_west_south_west`` behind two delay buffers, and is 6.8 ps
early routed against the 10 ps lower end of the window (plan, *Window from
the routed paths*); the clock stage placed it 20.7 ps early on its
placement estimate, inside its 20 to 30 ps aim. The routed figure is 13.9 ps
below the estimate, because its 289 launching registers (their clock
arrivals and the macro's clock path read at SS on the clock stage's database
with the placement estimate and on the detailed route's extraction), below the
sideband configuration gates and the west taps' clusters, arrive 25.5 ps
earlier routed than estimated and the macro's own path only 11.6 ps earlier.
The six pins of the sideband transmit queue macros read 2.4 to 13.9 ps less
early routed than on the estimate, and the other 24 pins within 7.7 ps of it.
Hold at that macro's inputs is timed by ``signoff`` at every corner and is
met (below).

The latest ``clk_core`` register is ``u_rx.physical[355]_reg`` (352.7 ps),
below the ``g_capture[5]`` gate of the receive lane buffer, which the
balance delayed by one ``BUFx2`` (30.1 ps routed) on the placement estimate.
The earliest early arrival is 249.7 ps on ``u_tx.position_words[56]_reg``,
below ``clk_core_tap_west_south_east``.

Compared with release 1.4 (run prove-8a222b6):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.4
   * - Clock-net slew at SS (60 ps)
     - no pin over; 57.3 ps at worst
     - 2 pins on 1 tap net, up to 62.8 ps
   * - ``clk_core`` insertion / skew
     - 352.7 / 84.0 ps
     - 351.3 / 85.7 ps
   * - Macro clocks early (10 to 194.4 ps)
     - 6.8 to 40.2 ps, 1 pin under 10 ps; 12 in the 20 to 30 ps aim
     - 16.4 to 34.4 ps; 22 in the aim
   * - ``clk_rx`` insertion / skew
     - 230.1 / 44.9 ps
     - 233.0 / 48.7 ps
   * - Setup, hold
     - +78.4 ps, +4.9 ps
     - +78.6 ps, +4.6 ps
   * - Final instances
     - 124,329
     - 124,289

The figures of the integration notes' *Views*, *Sign-off status* and clock
latencies come from this run's views and checks. The bench and unit tests
ran on the RTL, which is that of release 1.4.

Run release-53b049d is ``signoff run signoff/lphy.toml -j 8 --release`` on the
build of run prove-ba30dfb with commit 53b049d, which holds this record and
the run's figures in ``runs/signoff.csv``, checked out: ``SIGNOFF PASS``, 29
passed, ``lock`` and ``record`` among them. Release 1.5 is not signed off,
since ``make check-clock`` fails on ``clk_core`` insertion and skew and on
the one macro clock above. CI passed in 15.7 minutes in run ci-53b049d, a
fresh clone of 53b049d with an empty home folder beside that sign-off run;
the bench's sign-off checks took 14.3 minutes of it and placement 12.9.

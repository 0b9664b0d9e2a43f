Release 1.6, run prove-21f0544
==============================

Release 1.6 lays out the RTL of releases 1.4 and 1.5 (commit 75ee84a) again,
with two changes in the clock stage. Run prove-21f0544 is its layout: ``make
final`` in a fresh clone of 21f0544, with stages 1 to 10 copied from run
prove-ba30dfb, which took them from run prove-base (placed setup +98.8 ps on
``clk_core`` and +125.1 ps on ``clk_rx``, 55,265 placed instances, as in
releases 1.4 and 1.5), then ``make views``, ``signoff run signoff/lphy.toml
-j 8 --record`` with the lock beside the clone, ``make -k layout-checks`` and
``make views-check`` in that clone. Flow stages ran on 4 threads, and
detailed routing and the ECO's routes on 8.

Why
---

In run prove-ba30dfb (release 1.5) the write clock of
``u_sideband.u_tx_queue.g_ram[1]`` was 6.8 ps early routed, under the 10 ps
lower end of the macro clock window (plan, *Window from the routed paths*),
although the clock stage had hung it 20.7 ps early on its placement estimate,
inside its 20 to 30 ps aim. The clock stage sets each macro clock's offset on
the placement estimate, which reads the wires of the macro clocks' nets and of
the registers' leaf trees apart from the routed ones. On that run the 30 pins
read from 13.9 ps less to 7.8 ps more early routed than on the estimate.
``clk_core`` read 352.7 ps of insertion and 84.0 ps of skew routed, against
351.3 and 85.7 ps in release 1.4, since each tap clone adds a buffer input to
the H-tree net above it.

Run prove-c51d085
-----------------

Commit c51d085 aimed the macro clocks at 25 to 35 ps on the estimate, gave
each macro clock already on a net a cost of 4 ps in the choice of the next
one's net, so that their wires spread over the nets within reach, and made
the ``clk_core`` root, centre, tap and clone buffers ``BUFx12f`` instead of
``BUFx16f``. At its clock stage (run cts-taps12 below) ``clk_core`` read
330.5 to 369.0 ps with 77.9 ps of skew and the macro clocks 26.0 to 43.8 ps
early. Routed (``make check-clock`` on its detailed route with the extracted
wires; the run was stopped in the ECO, which changes no clock net) it was
worse on every count:

- ``clk_core`` 354.1 ps of insertion and 85.4 ps of skew;
- three clock nets over 60 ps at SS, up to 70.2 ps at the loads of
  ``clknet_0_clk_core_tap_west_south_west19297_cluster_019314``, a cluster
  root net that the split step had read just under its 50 ps aim and left
  whole (run prove-ba30dfb split it at 51.7 ps), and 65.0 ps at the first
  delay buffer of the write clock of ``u_sideband.u_rx_queue.g_ram[0]``;
- that write clock 9.0 ps early: the cost had hung it on a ``clk_sb`` leaf
  net 37 um away, and its wire read 17 ps slower on a global route than on
  the estimate (32.0 ps early on the estimate, 12.7 on a global route of the
  clock stage's database).

The global route of the clock stage's database foresaw all three: the
latest register 366.5 ps (363.9 in prove-ba30dfb, whose routed figure was
352.7), the cluster root net 72.6 ps and that macro clock 12.7 ps early. Over
both runs the routed offsets read from 23.0 ps less to 7.8 ps more early
than on the placement estimate, and from 10.9 ps less to 7.8 ps more than on
the global route.

The changes
-----------

Commit 21f0544 keeps the aim of 20 to 30 ps on the estimate and the choice of
nets of release 1.5, and the taps and clones stay ``BUFx16f``. After the
macro clocks are hung, the clock stage routes the design globally, as its
split step does, reads every macro clock's offset on those wires, and takes
the delay buffer at the head of the chain out of each pin that reads under
30 ps early there (about 27 ps earlier); a pin without a delay buffer hangs as
early as its net allows and stays. With the spread above, a pin at 30 ps on
the global route reads at least 19 ps routed, and the window's upper end
(194.4 ps) leaves room for the buffer taken out. The ``clk_core`` root and
centre buffers are ``BUFx12f``: on the extracted wires of run prove-ba30dfb a
``BUFx12f`` in place of the ``BUFx16f`` brought every register 1.9 ps (root)
and 0.8 ps (centre) earlier, and a ``BUFx24`` 3.6 to 4.6 ps later. Neither
change touches the tree below the trunk before the macro clocks are hung, and
the split step splits the same 30 nets as in run prove-ba30dfb.

Clock stages tried
------------------

Each of these runs is ``make cts`` in a clone of its commit with stages 1 to
10 copied from run prove-ba30dfb, which took them from run prove-base. The
figures are those of the clock stage's own report, on the placement estimate
at SS. Runs marked with a global route were read again by OpenSTA on a global
route of the stage's database with congestion allowed (the clock stage's own
route), as the flow's split step reads them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change from release 1.5
     - ``clk_core`` (ps), skew
     - Macro clocks early (ps)
     - On a global route
   * - prove-ba30dfb (release 1.5)
     - none
     - 333.1 to 372.5, 82.8
     - 20.5 to 38.0
     - 321.1 to 363.9; macro clocks from 17.7; clock nets up to 54.0 ps
   * - cts-aim
     - macro aim 30 to 40 ps
     - 334.8 to 383.7, 90.4
     - 30.9 to 48.4
     - not read
   * - cts-aim-rc
     - cts-aim, ``BUFx12f`` root and centre
     - 333.9 to 382.8, 90.6
     - 30.9 to 48.4
     - not read
   * - cts-aim-taps12
     - cts-aim-rc, ``BUFx12f`` taps and clones
     - 331.4 to 381.2, 89.4
     - 26.3 to 48.6
     - not read
   * - cts-offtap-30, -20, -25
     - ``BUFx12f`` root and centre, macros kept off the tap nets, aims 30 to
       40, 20 to 30 and 25 to 35 ps
     - 331.1 to 379.5 / 379.7 / 379.5, 91.0 / 91.2 / 91.0
     - from -2.3 / -2.4 / -2.3
     - not read
   * - cts-aim-share
     - cts-aim-rc with a cost of 4 ps for each macro clock already on a net
     - 333.0 to 375.5, 84.1
     - 18.1 to 46.4
     - not read
   * - cts-share8
     - the same at 8 ps
     - 333.0 to 374.0, 82.6
     - 6.3 to 48.1
     - not read
   * - cts-share
     - aim 25 to 35 ps, cost 4 ps, ``BUFx12f`` root and centre
     - 333.7 to 371.0, 81.3
     - 18.6 to 42.1
     - 322.9 to 377.2; one macro clock at 8.2
   * - cts-taps12
     - cts-share with ``BUFx12f`` taps and clones (the clock stage of run
       prove-c51d085)
     - 330.5 to 369.0, 77.9
     - 26.0 to 43.8
     - 321.9 to 366.5; one macro clock at 12.7; a cluster root net, which
       the split step left whole, at 72.6 ps
   * - cts-heads-30, -25
     - cts-aim-share and cts-share with the first cell of each macro chain
       moved beside its net
     - 331.5 to 366.0 / 331.9 to 366.1, 77.0 / 77.3
     - 18.8 to 45.4 / 18.8 to 44.3
     - not read; macro pins up to 73.7 ps of slew on the estimate
   * - cts-heads
     - cts-taps12 with the first delay buffer of each chain moved beside its
       net as a ``BUFx4f``
     - 329.4 to 362.7, 74.6
     - 26.4 to 49.5
     - 321.8 to 376.2; one macro clock at 7.0; clock nets up to 115.6 ps
   * - cts-grsize
     - cts-taps12, then clock buffers sized up where a global route of the
       finished tree reads over 50 ps
     - 329.7 to 369.0, 78.6
     - 26.0 to 43.8
     - clock nets up to 66.7 ps
   * - trim-25
     - ``BUFx12f`` root and centre; macro clocks under 25 ps on a global
       route one step earlier (a delay buffer out, or the buffer sized up)
     - 332.3 to 371.6, 83.1
     - 19.6 to 46.7
     - 320.7 to 364.3; macro clocks from 17.1; clock nets up to 53.5 ps

Run prove-21f0544
-----------------

``make final`` took 82 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock stage
     - 8 taps cloned; the same 30 nets below the taps split as in run
       prove-ba30dfb; ``clk_core`` 332.3 to 371.6 ps, skew 83.1 ps;
       ``clk_rx`` 221.6 to 239.3 ps; ``clk_sb`` 185.4 to 213.0 ps; 1,532
       clock buffers, 122 of them balancing gates; 3,435 hold buffers, 7 on
       scan shift paths, none at macro inputs. On the global route the macro
       clocks read 19.4 to 40.5 ps early; 11 pins under 30 ps lost a delay
       buffer, and 7 under 30 ps had none and stayed. Macro clocks 20.6 to
       48.5 ps early on the placement estimate after that
   * - Global route
     - no overflow, setup +43.6 ps, hold +5.2 ps, 0 of 1,639 clock nets
       changed, no slew pin left by the repair
   * - Detailed route
     - 0 router markers, setup +77.5 ps, hold +0.9 ps, 18 slew checks at SS
   * - ECO
     - round 1 kept (58 wide wire segments patched), 0 markers, setup
       +77.5 ps, hold +4.8 ps, no slew or capacitance check left
   * - Sign-off
     - ``SIGNOFF PASS``, 28 passed (``lock`` among them); setup +77.5 ps
       (SS), hold +4.7 ps (FF), power 156.8 mW (estimate), die 19,492.6 um2
   * - Own checks
     - ``check-clock`` fails on ``clk_core`` (351.9 / 85.2 ps); every macro
       clock inside its window (17.0 to 49.8 ps) and every clock-net pin
       within 60 ps (54.4 ps at worst); the trunk (98.2% on M6 and M7),
       layout, scan shift and four-state checks pass; ``make views-check``
       passes

The clock check on the final database::

    Clock clk_core: 8076 registers, insertion 351.9 ps, skew 85.2 ps (late 306.1 to 351.9, early from 248.6, 18.1 ps shared credit)
    Clock clk_rx: 607 registers, insertion 229.3 ps, skew 44.3 ps (late 213.8 to 229.3, early from 173.5, 11.5 ps shared credit)
    Clock clk_sb: 596 registers, insertion 211.1 ps, skew 61.0 ps (late 182.1 to 211.1, early from 142.6, 7.5 ps shared credit)
    Clock nets: 11803 input pins, slew up to 54.4 ps at clkbuf_3_1__f_clk_core_tap_east_north_west19304_cluster_019332/A
    22 macro clock pins are outside 20.0 to 30.0 ps early

Every macro clock pin is inside the window, from 17.0 ps (the read clock of
``u_sideband.u_rx_queue.g_ram[0]``, which hangs behind no delay buffer and
read 19.4 ps on the global route) to 49.8 ps early. The six pins of the
sideband transmit queue macros, which read 2.4 to 13.9 ps less early routed
than on the estimate in release 1.5, read 25.0 to 38.4 ps; the write clock of
``u_sideband.u_tx_queue.g_ram[1]`` lost a delay buffer at 21.7 ps on the
global route and reads 33.3 ps. No input pin on a clock net is over 60 ps at
SS (54.4 ps at worst), and the split step split the same 30 nets as in
release 1.5.

The ``clk_core`` tree reads 351.9 ps of insertion and 85.2 ps of skew. The
latest registers are ``u_rx.physical[355]_reg`` (351.9 ps), below the
``g_capture[5]`` gate of the receive lane buffer, which the balance delayed
by one ``BUFx2`` on the placement estimate, as in release 1.5, and the
``rx_head`` registers of the sideband receive queue below the split root of
the ``g_head[2]`` gate (351.8 ps). The earliest early arrival is 248.6 ps on
``u_rx.u_compare.g_unit_group[3].g_unit[1].g_present.u_unit.reference[10]_reg``.
The ``BUFx12f`` root and centre brought the input of ``clk_core_tap_east``
from 112.5 to 109.3 ps; 0.8 ps of that reached the latest register, since
the H-tree buffers see a slower edge, and the credit of the shared trunk
fell from 19.0 to 18.1 ps with its delay, so that the skew grew by 1.2 ps.
Against the best figures that have stood, 351.3 ps of insertion (release
1.4) and 84.0 ps of skew (release 1.5), the insertion is 0.6 ps and the skew
1.2 ps worse. The figures stand in the pending row of ``check-clock`` with
this cause.

Compared with releases 1.5 (run prove-ba30dfb) and 1.4 (run prove-8a222b6):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.6
     - Release 1.5
     - Release 1.4
   * - Macro clocks early (10 to 194.4 ps)
     - 17.0 to 49.8 ps, all inside
     - 6.8 to 40.2 ps, 1 pin under 10 ps
     - 16.4 to 34.4 ps, all inside
   * - Clock-net slew at SS (60 ps)
     - no pin over; 54.4 ps at worst
     - no pin over; 57.3 ps at worst
     - 2 pins on 1 tap net, up to 62.8 ps
   * - ``clk_core`` insertion / skew
     - 351.9 / 85.2 ps
     - 352.7 / 84.0 ps
     - 351.3 / 85.7 ps
   * - ``clk_rx`` insertion / skew
     - 229.3 / 44.3 ps
     - 230.1 / 44.9 ps
     - 233.0 / 48.7 ps
   * - Setup, hold
     - +77.5 ps, +4.7 ps
     - +78.4 ps, +4.9 ps
     - +78.6 ps, +4.6 ps
   * - Final instances
     - 124,146
     - 124,329
     - 124,289

The figures of the integration notes' *Views*, *Sign-off status* and clock
latencies come from this run's views and checks. The bench and unit tests
ran on the RTL, which is that of release 1.4. CI passed in 17.3 minutes in
run ci-21f0544, a fresh clone of 21f0544 with an empty home folder, beside
the ECO of this run.

Run release-87c9397 is ``signoff run signoff/lphy.toml -j 8 --release`` on the
build of run prove-21f0544 with commit 87c9397, which holds this record and
the run's figures in ``runs/signoff.csv``, checked out: ``SIGNOFF PASS``, 29
passed, ``lock`` and ``record`` among them, in 29.5 minutes. Release 1.6 is
not signed off, since ``make check-clock`` fails on ``clk_core`` insertion
and skew.


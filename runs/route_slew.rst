Slew after detailed routing, runs gr-trace, gr-repass and gr-lock
=================================================================

The full flow run prove-6d1fab6 of commit 6d1fab6 left 239, 118 and 66 pins
over the slew limit at SS, TT and FF after detailed routing, as the ECO's
first check reads them on ``13_detail_route.odb`` with its extracted
parasitics::

   Check of 13_detail_route at slow: setup 7.0 ps on 0 endpoints, hold 9.0 ps on 0 endpoints, 239 slew and 0 capacitance violations
   Check of 13_detail_route at typical: setup 207.7 ps on 0 endpoints, hold 0.6 ps on 0 endpoints, 118 slew and 0 capacitance violations
   Check of 13_detail_route at fast: setup 285.7 ps on 0 endpoints, hold -7.8 ps on 46 endpoints, 66 slew and 0 capacitance violations

The aim is fewer than 50 at each corner, so that the ECO has little left to
do. Release 1.1 read 339, 150 and 99 at the same point, and its ECO took three
rounds. This record traces the misses to the global-route stage and gives the
change to that stage.

The pins that fail
------------------

Run gr-trace timed the detailed route of prove-6d1fab6 one corner at a time,
with its SPEF, and listed every pin over the limit with its net. The TT and FF
pins are all among the 239 SS pins, so the corner that the flow's repairs
leave out (TT) hides nothing, because every miss is seen at SS, which the repairs
load. All 239 pins are data pins under the 120 ps limit. None is a clock pin,
a macro pin or a port. They lie on 57 nets, and 52 of their drivers stand in
the sideband block at the west end (x under 40 um, y under 60 um), among the
six sideband queue macros.

.. list-table:: Slew pins at SS after detailed routing, run prove-6d1fab6
   :header-rows: 1

   * - Driver
     - Pins
     - Typical net
   * - buffer from the placement repair (``place*``)
     - 115
     - ``BUFx2`` to ``BUFx6f`` driving 1 to 55 loads over 50 to 175 um
   * - scan flop (``SDFHx1``, ``SDFHx2``)
     - 54
     - QN to the next scan input and one to three other loads, 30 to 145 um
   * - buffer from the global-route repair (``wire*``, ``load_slew*``)
     - 40
     - ``BUFx2`` driving one or two loads over 90 to 165 um
   * - logic gate
     - 30
     - inverter or ``AND2`` with 1 to 5 loads

Most of these wires are long for their span. The nets run 20 to 200 um on
M2 to M7, longest on M4 (79 pins) and M5 (61 pins), although their pins mostly
lie within 20 to 60 um of one another. Net ``net25297``, from buffer
``wire25318`` to buffer ``wire25317``, spans 34 um and is routed over 166 um.

Estimate against extraction
---------------------------

The same pins, timed on the global-route estimate of prove's
``12_global_route.odb``, read within a few per cent of the extraction. At SS
the extracted slew is 1.026 times the estimate (median, 0.83 to 1.28), at TT
1.021 and at FF 1.112. At the end of the stage, 184 of the 239 pins are
already over 120 ps on the estimate and 220 over 108 ps, the repair's limit
with its 10% margin. The wire estimate and the layer fit are therefore not the
cause, and neither is the margin.

Where the misses come from
--------------------------

The stage was run again from prove's ``11_cts.odb`` with the slew pins written
after each step (its database has the md5 sum of prove's, c13cccbc...). The
counts are on the global-route estimate, SS and FF being the corners loaded:

.. list-table:: Slew pins in the global-route stage of 6d1fab6, SS / FF
   :header-rows: 1

   * - Step
     - Pins over 120 ps
     - Of the 239 pins that fail after detailed routing
   * - first global route, before the repair
     - 408 / 13
     - 0
   * - after ``repair_design``, as the repair sees it
     - 2 / 0
     - 0
   * - after legalization and the incremental reroute
     - 151 / 53
     - 139
   * - after the timing repair, its legalization and reroute
     - 208 / 64
     - 184

The repair meets the limit on its own view, and the misses appear with the
legalization and reroute that follow it. The repair puts its buffers on the
nets' Steiner points, and where a net crosses a sideband macro, on the macro
or its halo. ``detailed_placement`` moves each of them to a free site beyond
the macro, and moved 3,151 cells in all, the new buffers among them. Every
moved cell makes its nets dirty, and the incremental reroute, which routes
them in what capacity the crowded sideband block has left, runs them around
the macros:

.. list-table:: Net ``net25297`` in the stage
   :header-rows: 1

   * - Step
     - Buffers at (um)
     - Span (um)
     - Routed (um)
     - Wire capacitance (fF)
   * - after the repair
     - (5.7, 30.1) and (1.2, 43.9)
     - 18.2
     - 20.0
     - 3.1
   * - after legalization and reroute
     - (4.9, 19.8) and (1.4, 50.1)
     - 33.8
     - 194.9
     - 32.6

Detailed routing keeps to those guides (166 um routed, 266 ps at SS). The
fault is thus in the stage's own order: the repair is judged on wires that
the next two commands change.

Repeating the repair
--------------------

Run gr-repass repeated the repair, legalization and reroute until a pass
added no buffer, at most four times, and did the same after the timing
repair. It did not converge::

   Global route design repair pass 1: 492 buffers, 151 slew and 0 capacitance pins over the limits
   Global route design repair pass 2: 103 buffers, 62 slew and 0 capacitance pins over the limits
   Global route design repair pass 3: 49 buffers, 49 slew and 0 capacitance pins over the limits
   Global route design repair pass 4: 48 buffers, 59 slew and 0 capacitance pins over the limits
   Timing repair design repair pass 1: 29 buffers, 150 slew and 0 capacitance pins over the limits
   Timing repair design repair pass 2: 112 buffers, 75 slew and 0 capacitance pins over the limits
   Timing repair design repair pass 3: 103 buffers, 71 slew and 0 capacitance pins over the limits

Each pass fixed its own nets, but its legalization moved 1,180 cells (pass 2)
and 767 (pass 3), its own buffers among them, and the pins of pass 3 were on
other nets than those of pass 2. The run was stopped after 69 minutes in the
fourth pass after the timing repair.

The fix
-------

``global_route.tcl`` now legalizes only the cells that a repair added or
resized. Every other placed cell is locked for ``detailed_placement``, as
the ECO rounds do, so that only the changed nets are rerouted. The design
repair runs in passes of repair, legalization, reroute and a fresh estimate
until a pass adds no buffer (four at most), once before the timing repair and
once after it, and the timing repair's legalization locks the other cells
too. Each pass prints its count. Run gr-lock, the stage with this change from
prove's ``11_cts.odb``, read::

   Global route design repair pass 1: 492 buffers, 37 slew and 0 capacitance pins over the limits
   Global route design repair pass 2: 50 buffers, 2 slew and 0 capacitance pins over the limits
   Global route design repair pass 3: 6 buffers, 3 slew and 0 capacitance pins over the limits
   Global route design repair pass 4: 5 buffers, 3 slew and 0 capacitance pins over the limits
   Timing repair design repair pass 1: 25 buffers, 3 slew and 0 capacitance pins over the limits
   Timing repair design repair pass 2: 3 buffers, 0 slew and 0 capacitance pins over the limits
   Timing repair design repair pass 3: 0 buffers, 0 slew and 0 capacitance pins over the limits

The first loop stopped at its cap of four passes with three pins over the
limit, which the passes after the timing repair cleared. The
stage's ``12_global_route.odb`` has no slew pin on the global-route estimate at
SS, TT or FF, each corner timed in an openroad run of its own.

Detailed routing then ran on that database unchanged (``make route``) and
ended with no router violation. The ECO's check of ``13_detail_route.odb``,
three corners in one openroad run with the SPEF read for each, read::

   Check of 13_detail_route at slow: setup 2.0 ps on 0 endpoints, hold 8.9 ps on 0 endpoints, 14 slew and 0 capacitance violations
   Check of 13_detail_route at typical: setup 210.8 ps on 0 endpoints, hold 1.8 ps on 0 endpoints, 0 slew and 0 capacitance violations
   Check of 13_detail_route at fast: setup 288.4 ps on 0 endpoints, hold -6.1 ps on 25 endpoints, 0 slew and 0 capacitance violations

.. list-table:: Detailed route before (prove-6d1fab6) and after the change (gr-lock)
   :header-rows: 1

   * - Figure
     - prove-6d1fab6
     - gr-lock
   * - Slew pins, SS / TT / FF
     - 239 / 118 / 66
     - 14 / 0 / 0
   * - Capacitance pins
     - 0
     - 0
   * - Setup at SS, worst
     - +7.0 ps
     - +2.0 ps
   * - Hold at FF, worst
     - -7.8 ps on 46 endpoints
     - -6.1 ps on 25 endpoints
   * - Global-route setup at SS, ``clk_core``
     - +24.5 ps
     - +12.7 ps
   * - Instances after global routing
     - 64,121
     - 64,211
   * - Router violations
     - 0
     - 0

The setup and hold figures time the macros on their typical view at every
corner, under the derates, so they are estimates. The 14 pins left at SS lie
on six nets, three of them driven by placement buffers, and read 120.2 to
130.5 ps, all within the scatter of the estimate that the 10% margin is meant
to cover. The ECO has these and the hold endpoints to repair.

Open points
-----------

- Setup at SS fell from +7.0 to +2.0 ps after detailed routing, and from
  +24.5 to +12.7 ps at global routing, on ``clk_core``. The extra buffers and
  the locked legalization were not traced path by path.
- The ECO and the finish stage were not run on gr-lock, so the ECO's time
  and the sign-off figures of this change are not known.
- An openroad run that repeated the repair once on prove's finished
  ``12_global_route.odb`` (read from disk, without locking) took its 208
  pins to none in one pass, while the same passes inside the stage did not
  converge. The difference between the router's state after ``read_db`` and
  within the stage was not traced.
- The sideband block stays crowded. The locked legalization only keeps the
  incremental reroute from detouring nets that the repair did not touch.

The slew lists of this record were written by ``flow/calibration/slew_pins.tcl``
and by copies of the stage script with extra reports, which are not kept. The
routed lengths by layer come from the DEF of the detailed route, read with the
reader of ``rc_compare.py``.

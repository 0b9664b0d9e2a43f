Level below the clock taps, runs leaf-centroid to sbroot-base
=============================================================

Every run here starts from the placed database of run prove-6d1fab6 (RTL and
flow at 6d1fab6, 55,011 placed instances) and redoes the clock stage, some of
them global and detailed routing too. The clock stage of run prove-6d1fab6
itself, which builds the tree of run cts-taps, is the reference. Clock figures
are read at SS with the derates by ``tests/clock/clock_stages.tcl``, which
uses the method of ``make check-clock``. At the clock stage the wires are
estimated from placement with clock wires as M6, and on a routed database the
extracted parasitics of the detailed route are read.

Where the delay goes
--------------------

In run prove-6d1fab6 the registers of ``clk_core`` lie 8 to 10 cells below
the port and 3 to 5 below their tap. Above the tap, every register has the
root, a trunk repeater, the centre buffer, a half buffer and its tap buffer.
Below it, each clock gate and cluster buffer drives a tree of the tree builder
with one or two levels, and the gate balance puts delay buffers ahead of the
early gates.

.. list-table::
   :header-rows: 1

   * - Cells from the port
     - prove-6d1fab6
     - leaf-sbroot
   * - 8
     - 5,533
     - 3,552
   * - 9
     - 2,501
     - 4,043
   * - 10
     - 24
     - 463

The latest register of run prove-6d1fab6 (``tx_data[485]_reg``, 360.4 ps)
sits behind a balancing buffer, and its gate's root buffer drives 61.5 um out
to 8 ``BUFx12f``::

     5  clk_core_tap_east_south_east18847            BUFx16f_ASAP7_75t_L        36.7      1.7     13  M6 58.9 estimate
     6  clock_delay_4218916                          BUFx2_ASAP7_75t_L          30.5      0.4      1  M6 1.6 estimate
     7  u_tx.u_repair.g_group\[8\].u_gate.u_icg      ICGx1_ASAP7_75t_L          32.9      0.5      1  M6 3.7 estimate
     8  clkbuf_0_u_tx.u_repair.g_group\[8\].u_gate.gclk BUFx24_ASAP7_75t_L         39.9     13.8      8  M6 61.5 estimate
     9  clkbuf_3_0__f_u_tx.u_repair.g_group\[8\].u_gate.gclk BUFx12f_ASAP7_75t_L        30.7      1.9      8  M6 14.5 estimate
     Arrival 360.4 ps: port to tap 171.4, tap buffer and its wire 38.4, clock gates 33.4, below the tap otherwise 117.2

The earliest (``pl_data[61]_reg``, 320.0 ps late, 258.1 ps early) has no
balancing buffer and a root net of 30.9 um. The five cells down to the tap
take 171 to 177 ps late at every register, against 180 ps in the plan for the
whole trunk and H-tree with the taps, and each stage of the tree costs 29 to
48 ps at SS with the derates. Below the tap the two paths take 90.4 and
150.6 ps, and that is where the registers differ most.

Trials
------

Run leaf-centroid builds the level below the taps in a script of the flow's
own (``cts_leaf.tcl`` in commit 9362350): leaf buffers (``BUFx8``) at the
centroids of clusters of at most 16 registers within 20 um, and each gate
moved to the centroid of its leaf buffers and sized from ``ICGx2`` to
``ICGx8DC`` to drive them, so that every register is two cells below its tap.
The gates before balancing spread from 292.2 to 350.7 ps. A rerun with the two
fixes below, stopped after balancing, showed why: the tap nets now run out to
every gate of their region (up to 163 um), so the tap buffers take 41 to 60 ps
and their wires 10 to 25 ps, and the gates, fed a slow edge, take 45 to 52 ps.
Balancing widened the spread to 313.4 to 367.6 ps, and the stage stopped while
the macro clocks were hung back, with ``[ERROR EST-0104] inconsistent
parasitics state``.

Run leaf-x5 left out the ``DC`` gates, whose clock input loads 5.7 fF
against 2.1 fF, and took clusters of 24 within 24 um. The gates spread from
292.3 to 360.6 ps before balancing, and the stage stopped in the second
balancing round with the same error.

The error came from ``insert_buffer``. From the database written before the
macro step, a session of its own stopped the same way, at ``insert_buffer`` or
at the next ``estimate_parasitics``, and went through once the delay buffers
were made in the database directly. The balance and the macro step now make
their delay buffers so (``place_clock_buffer``), and the balance takes a
delay buffer out with ``bypass_buffer`` instead of ``remove_buffers``.

Run leaf-taps keeps each gate, and each cluster buffer of the ungated
registers, beside its tap with a ``BUFx24`` root buffer, which drives leaf
buffers (``BUFx12f``) at the centroids of clusters of at most 16 registers
within 20 um. Every register is three cells below its tap. It read 317.4 to
372.8 ps and 93.4 ps. The latest register hung on a cluster of ungated
registers whose root net ran 138.5 um (28.1 ps of wire), and the tree builder
skipped the new ``clk_sb`` root (``CTS-0105``: the net already had a clock
buffer, of the master that it takes for its own roots), which left 473 ps of
slew at the ``clk_sb`` registers.

Run leaf-x3 bounds the clusters of ungated registers to 40 um, sizes the
gates to ``ICGx3`` (9 ps earlier at SS than ``ICGx1`` on run leaf-taps,
with the same clock input load), and gives ``clk_sb`` a ``BUFx16f`` root. It
read 312.4 to 354.5 ps and 78.2 ps. The tree builder had moved the ``clk_sb``
root to the middle of its registers, 56 um from the pin, where the port net
read 97.4 ps of slew.

Run leaf-sbroot puts the ``clk_sb`` root back beside its pin after the tree
builder. Its scripts differ from those of commit 9362350 only in comments.
Its clock stage read::

   Clock clk_core: 8058 registers, insertion 312.4 to 354.5 ps, skew 78.2 ps, clock pin slew up to 35.9 ps at slow
   Clock clk_rx: 605 registers, insertion 205.0 to 234.7 ps, skew 55.6 ps, clock pin slew up to 52.6 ps at slow
   Clock clk_sb: 596 registers, insertion 182.6 to 204.7 ps, skew 54.1 ps, clock pin slew up to 27.7 ps at slow
   Macro clocks: 16 of 30 pins 20 to 30 ps early, all from 15.0 to 34.8 ps
   Clock buffers: 1297, 139 of them balancing gates
   Hold buffers: 4990, 1699 on scan shift paths, 3283 on functional paths, 8 at macro inputs

Its latest register again sits behind a balancing buffer::

     5  clk_core_tap_west_north_west18843            BUFx16f_ASAP7_75t_L        41.2      2.4     19  M6 67.8 estimate
     6  clock_delay_156                              BUFx2_ASAP7_75t_L          32.4      0.4      1  M6 1.2 estimate
     7  u_tx.u_beat.g_group\[0\].u_gate.u_icg        ICGx3_ASAP7_75t_L          27.0      0.6      1  M6 4.5 estimate
     8  u_tx.u_beat.g_group\[0\].group_clk_root19238 BUFx24_ASAP7_75t_L         32.2      8.4      4  M6 53.8 estimate
     9  u_tx.u_beat.g_group\[0\].group_clk_leaf_219236 BUFx12f_ASAP7_75t_L        29.1      0.9     16  M6 20.5 estimate
     Arrival 354.5 ps: port to tap 179.8, tap buffer and its wire 43.6, balancing buffers 32.8, clock gates 27.6, below the tap otherwise 70.6

The gates spread from 298.3 to 346.5 ps before balancing (297.6 to 349.5 ps
in run prove-6d1fab6), and the balance delays the early gates up to the latest
register before it, 353.7 ps. The uniform level leaves the spread between
gates as it was, since that follows the distance from each tap to its
registers and the number of gates on each tap. Half the registers end up
behind a balancing buffer, so every register is three cells below its tap
only where its gate was not early.

Flow as kept (run sbroot-base)
------------------------------

The level reads better than the tree builder's trees at the clock stage but
worse after routing (below), so the flow goes back to the leaf trees of the
tree builder for ``clk_core``. It keeps the ``clk_sb`` root and the delay
buffers made in the database. Run sbroot-base is that flow on the same
placement. Its ``clk_core`` and ``clk_rx`` figures at the clock stage equal
those of run prove-6d1fab6::

   Clock clk_core: 8058 registers, insertion 320.0 to 360.4 ps, skew 81.4 ps, clock pin slew up to 40.8 ps at slow
   Clock clk_rx: 605 registers, insertion 205.0 to 235.0 ps, skew 56.0 ps, clock pin slew up to 52.6 ps at slow
   Clock clk_sb: 596 registers, insertion 182.6 to 205.1 ps, skew 54.5 ps, clock pin slew up to 36.9 ps at slow
   Clock buffers: 1334, 31 of them balancing gates
   Hold buffers: 5384, 1898 on scan shift paths, 3478 on functional paths, 8 at macro inputs

Global routing ended with no overflow, setup +17.4 ps and hold +1.2 ps
(+24.5 and +2.3 ps in run prove-6d1fab6), 64,195 instances, and none of its
1,441 clock nets changed. Detailed routing left no violation and read setup
-3.5 ps on one endpoint (``u_core_reset.stage_sync[1]_reg`` to
``u_tx.beat[502]_reg``) and hold -6.6 ps on 44 (+7.0 ps and -7.8 ps on 46 in
run prove-6d1fab6). Extracted, ``clk_core`` reads 298.6 to 346.2 ps and 88.0
ps skew, against 298.5 to 353.5 ps and 95.8 ps in run prove-6d1fab6 with the
same tree at the clock stage. Routing alone thus moves the routed figures by
up to 7 ps between runs, as much as the level gained at the clock stage.

clk_sb root
-----------

The ``clk_sb`` port net drove the tree builder's two root buffers, 39 and 56
um from the pin, from the SDC's ``BUFx2`` driving cell. A ``BUFx16f`` root
now sits beside the pin and drives the tree. Slew on the port net at SS with
the SDC read:

.. list-table::
   :header-rows: 1

   * - Database
     - prove-6d1fab6
     - leaf-sbroot
     - sbroot-base
   * - Clock stage, placement estimate
     - 107.1 ps, 2 loads, 56.2 um
     - 20.3 ps, 1 load, 1.7 um
     - 20.3 ps, 1 load, 1.7 um
   * - Detailed route, extracted
     - 106.3 ps
     - 19.2 ps, 1 load, 1.7 um
     - 19.2 ps, 1 load, 1.7 um

Sign-off read 122 to 124 ps on this net in release 1.1.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - prove-6d1fab6
     - leaf-sbroot
   * - ``clk_core`` at the clock stage
     - 320.0 to 360.4 ps, skew 81.4 ps
     - 312.4 to 354.5 ps, skew 78.2 ps
   * - ``clk_core`` without derates
     - 290.9 to 327.6 ps, skew 51.1 ps
     - 283.9 to 322.2 ps, skew 48.6 ps
   * - ``clk_core`` after detailed routing, extracted
     - 298.5 to 353.5 ps, skew 95.8 ps
     - 294.8 to 357.2 ps, skew 98.7 ps
   * - Clock buffers (balancing)
     - 1,333 (31)
     - 1,297 (139)
   * - Hold buffers at the clock stage (scan)
     - 5,391 (1,905)
     - 4,990 (1,699)
   * - Setup at the clock stage
     - -3.35 ps on 6 endpoints
     - +23.1 ps
   * - Setup / hold at global route
     - +24.5 / +2.3 ps
     - +9.3 / -5.9 ps on 8 endpoints
   * - Overflow at global route
     - none
     - none
   * - Instances after global routing
     - 64,121
     - 63,170
   * - Setup / hold after detailed routing, extracted
     - +7.0 / -7.8 ps on 46 endpoints
     - -10.8 ps on 9 / -7.6 ps on 47 endpoints
   * - Routing violations after detailed routing
     - 0
     - 0
   * - ``clk_sb`` at the clock stage
     - 207.0 to 223.8 ps, skew 54.7 ps
     - 182.6 to 204.7 ps, skew 54.1 ps

What failed or went unchecked
-----------------------------

- The aim at the clock stage, at most 330 ps and 65 ps, is missed by the
  level, and the flow as kept reads 360.4 ps and 81.4 ps, over both limits.
  With the level it read 354.5 ps and 78.2 ps. The cause is the
  spread between gates before balancing, about 48 ps, together with the five
  cells above the taps, which take 30 to 45 ps more than the plan's budget.
- The eight hold misses at global route, down to -5.9 ps at FF (-17.0 ps on
  seven in run leaf-x3), are all scan shift paths from ring head 1 to ring
  head 2 of the receive queue (``u_sideband.rx_head[182]_reg`` to
  ``u_sideband.rx_head[319]_reg`` and alike). At the clock stage the two
  registers read 336.3 and 337.3 ps in run leaf-x3, whose ``clk_core`` tree
  is the same. The root nets of the two ring heads are estimated at 114 and
  139 um and are kept on M6 and M7 by the clock layer rule; whether their routes
  detour around the receive-queue macros was not checked. After detailed
  routing they run 142 and 173 um, a third of it on M5, with 27.2 and 42.0 ps
  of wire delay at SS against 22.6 and 25.4 ps estimated at the clock stage.
- The gain at the clock stage does not survive routing, though the routed
  difference is within what routing alone moves (run sbroot-base). After detailed
  routing ``clk_core`` reads 357.2 ps and 98.7 ps (353.5 and 95.8 ps in run
  prove-6d1fab6), against 350 and 80 ps. The latest register hangs on the
  root net of ``u_tx.u_place.g_group[1]``, 142 um routed mostly on M4 and M5
  with 53.7 ps of wire delay. A root buffer beside the tap driving a star of
  up to 14 leaf buffers over 100 um and more is the weak point of the level,
  and the placement estimate of the clock stage understates its wire.
- Setup after detailed routing reads -10.8 ps on 9 endpoints, from
  ``u_core_reset.stage_sync[1]_reg`` (clock at 329.0 ps) to
  ``u_tx.beat[500]_reg`` and its neighbours (clock at 259.6 ps early), where
  run prove-6d1fab6 read +7.0 ps. The ECO stage was not run.
- Half the registers sit behind a balancing buffer, so the level has one
  depth below the gate but not below the tap.
- Each gate stays beside its tap rather than beside its registers' centroid,
  for the tap-net cost measured in run leaf-centroid.
- Runs leaf-centroid and leaf-x5 stopped with ``EST-0104`` before the fixes
  above and were not repeated with them, except for the partial rerun.
- Runs leaf-sbroot and sbroot-base were taken to detailed routing but not to
  the ECO or sign-off, so the routed figures are those of the detailed route,
  not of ``make check-clock`` on a finished database. ``clk_core`` fails the
  80 ps skew limit after routing in every run here, the flow as kept
  included.
- ``tests/clock/clock_stages.tcl`` is run by hand (``CHECK_CLOCK_ODB``,
  ``CHECK_CLOCK_SPEF``, ``CLOCK_STAGES_CLOCK``); no make target runs it.
  Its bad cases (a clock path through an AND gate, a missing database) run in
  ``tests/clock/bad_cases.sh``.

Release 1.4, runs exp-a, exp-b and prove-8a222b6
=================================================

Release 1.4 lays out the RTL of release 1.3 (commit 75ee84a) again, with two
flow changes for the slew misses of run prove-cc6cfbf and a clock check that
also reads the slew of every clock net. Run prove-8a222b6 is its layout:
``make final`` in a fresh clone of 8a222b6, with stages 1 to 10 copied from
run prove-cc6cfbf, whose inputs are the same by content (make ran the clock
stage onward), then ``make views``, ``signoff run signoff/lphy.toml -j 8
--record``, ``make -k layout-checks`` and ``make views-check`` in that clone.
Flow stages ran on 4 threads, and detailed routing and the ECO's routes on 8.

The changes
-----------

Scan output ports. The restitch of the clock stage connects each scan output
port to its chain's last flop, which can stand across the die from the port.
The repairs of the later stages leave a net that drives an output port as it
is, so in run prove-cc6cfbf the ports of chains 12 and 5 carried up to 236.3
ps of slew on 190 um and 150 um nets. A buffer now stands beside each of the
16 ports (``scan_out_buffer0`` to ``15``, ``BUFx4``), and the long wire ends
at its input, which the repairs split like any other net.

Clock nets below the taps. In run prove-cc6cfbf ten clock nets read over the
60 ps clock-net limit routed at SS, the worst the root net of the
``g_head[2]`` gate at 114.3 ps (122.2 ps at FF, over the sign-off limit). The
placement estimate of the clock stage read the same nets up to 1.8 times
faster (64.3 ps for that root), and a global route of the same tree read them
at 0.7 to 1.1 times their extracted slew and ranked the same nets highest.
The clock stage now routes the built tree globally once, before the gate
balance, and splits each net below the taps that reads over 50 ps there into
two halves, each behind a ``BUFx12f`` at its middle; a driver whose single
load lies far from it gets a buffer beside it. The trunk and tap nets are not
split. Those same nets also held the latest registers of ``clk_core``: the
four latest gates of run prove-cc6cfbf sat below them (358.9, 356.0, 350.0
and 346.4 ps, against 340.0 ps for the next).

Clock check. ``make check-clock`` now also reads the slew of every input pin
on a clock net at SS against the 60 ps of the requirements, since sign-off
judges those pins against the 120 ps data limit. The bad clock tree has a
gate's root shrunk to ``BUFx2`` and fails it (163.9 ps on the clock stage's
database of run prove-cc6cfbf). On the final database of run prove-cc6cfbf
it reads 72 pins on 10 nets over 60 ps, up to 114.3 ps.

Trial runs
----------

Run exp-a was commit 8a222b6's clock stage in a working copy (it passed the
database object rather than the net name to the buffer insertion, which
printed a warning and inserted the same buffers), taken to the ECO and
stopped there once its detailed route had been read: 25 nets split, the
routed clock nets up to 62.8 ps at SS, ``clk_core`` 351.2 ps and 85.7 ps of
skew on the detailed route. Run prove-8a222b6 repeats it stage for stage (the
same 61,738 instances after the clock stage and 62,874 after global routing).
Run exp-b split a second time after the balance and the macro clocks. Its
second global route in one session left pins without routes (EST-0026) and
the stage stopped (EST-0104); it was not pursued.

Run prove-8a222b6
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - Clock stage
     - 25 nets split; ``clk_core`` 329.2 to 368.4 ps, skew 81.4 ps;
       ``clk_rx`` 222.0 to 238.3 ps; ``clk_sb`` 185.4 to 209.4 ps; 1,509
       clock buffers, 101 of them balancing gates; 3,619 hold buffers, 11 on
       scan shift paths; 16 scan port buffers
   * - Global route
     - no overflow, setup +47.0 ps, hold +5.0 ps, 0 of 1,616 clock nets
       changed, no slew pin left by the repair
   * - Detailed route
     - 0 router markers, setup +75.0 ps, hold -2.1 ps on 2 endpoints, 8
       slew checks at SS
   * - ECO
     - round 1 kept (80 cells and 80 nets, 1 wire split, 0 markers),
       setup +75.0 ps, hold +4.6 ps, no slew or capacitance check left
   * - Sign-off
     - ``SIGNOFF PASS``, 28 passed; setup +78.60 ps (SS), hold +4.58 ps
       (FF), power 156.8 mW (estimate), die 19,492.6 um2
   * - Own checks
     - ``check-clock`` fails (``clk_core`` 351.3 / 85.7 ps, 2 clock-net pins
       at 62.8 ps); the trunk (98.1% on M6 and M7), layout (61.0%), scan
       shift and four-state checks pass; ``make views-check`` passes

The clock check on the final database::

    Clock clk_core: 8076 registers, insertion 351.3 ps, skew 85.7 ps (late 304.1 to 351.3, early from 246.4, 19.1 ps shared credit)
    Clock clk_rx: 607 registers, insertion 233.0 ps, skew 48.7 ps (late 213.0 to 233.0, early from 172.8, 11.5 ps shared credit)
    Clock clk_sb: 596 registers, insertion 215.7 ps, skew 63.1 ps (late 185.1 to 215.7, early from 145.1, 7.5 ps shared credit)
    Clock nets: 11780 input pins, slew up to 62.8 ps at u_rx.u_compare.g_unit_group[1].u_gate.u_icg/CLK
    FAIL u_rx.u_compare.g_unit_group[1].u_gate.u_icg/CLK has 62.8 ps of slew, over 60 ps on a clock net (2 pins of its net over)

The latest ``clk_core`` register (``u_rx.physical[240]_reg``) is now below
the ``g_capture[3]`` gate, which the balance delayed by one ``BUFx2`` (33.0
ps routed) on the placement estimate, and whose root it downsized to
``BUFx8``. The two pins over 60 ps are on the tap net of
``clk_core_tap_east_north_west``, a ``BUFx24`` that drives 26 gates and
cluster buffers; the split leaves tap nets alone. Skew is the latest late
arrival, 351.3 ps, less the earliest early one, 246.4 ps on
``u_tx.beat[385]_reg`` below that same tap, less 19.1 ps of shared credit.

Compared with release 1.3 (run prove-cc6cfbf):

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.4
     - Release 1.3
   * - Slew (sign-off, 120 ps)
     - no pin over at any corner in either mode
     - 2 ports up to 236.3 ps, 3 clock pins at FF up to 122.2 ps
   * - Clock-net slew at SS (60 ps)
     - 2 pins on 1 tap net, up to 62.8 ps
     - 72 pins on 10 nets, up to 114.3 ps
   * - ``clk_core`` insertion / skew
     - 351.3 / 85.7 ps
     - 358.9 / 92.1 ps
   * - ``clk_rx`` insertion / skew
     - 233.0 / 48.7 ps
     - 217.7 / 46.7 ps
   * - Setup, hold
     - +78.6 ps, +4.6 ps
     - +74.6 ps, +4.8 ps
   * - Final instances
     - 124,289
     - 124,216

Sign-off ran twice on this build. The first run, with the pending list of
8a222b6, failed only ``electrical``, on its row ``lphy:electrical:slew/*``,
under which nothing failed any more, and was stopped; commit e06dac6 drops
the row, and the second run, reported above, passed. Its ``clocks`` check
reads the register clock pins at TT, at most 32.8 ps.

The figures of the integration notes' *Views*, *Sign-off status* and clock
latencies come from this run's views and checks. The bench and unit tests
ran on the RTL, which is that of release 1.3: the twelve bench runs pass in
sign-off's ``bench`` and in ``gatesim`` on both netlists, and coverage and
mutants pass (survivors 4, 7, 13 and 102, as before).

Run release-68a70ca is ``signoff run signoff/lphy.toml -j 8 --release`` on the
build of run prove-8a222b6 with commit 68a70ca, which holds this record and
the run's figures in ``runs/signoff.csv``, checked out: ``SIGNOFF PASS``, 29
passed, ``lock`` and ``record`` among them. Release 1.4 is not signed off,
since ``make check-clock`` fails on ``clk_core`` insertion and skew and on
two pins of one tap net (above). The README and the integration notes had
called it signed off on ``SIGNOFF PASS`` alone, and now give this verdict.
CI passed in 17.3 minutes in run ci-68a70ca, a fresh clone of 68a70ca beside that sign-off run, placement
taking 13.4 minutes of it.

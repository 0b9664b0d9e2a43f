Run prove-6d1fab6
=================

Run prove-6d1fab6 is ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone
of 6d1fab6 whose ``build/`` started empty. Against release 1.1 it has two
changes to the flow: each clock gate hangs on the tap that holds the centroid
of its registers (run cts-taps), and every stage after the tree loads its
wires before it reads the constraints, with the final timing taken one mode
and one corner a session (run hold-trace, run record *Port budgets and their reference register*).
Flow stages ran on 4 threads and the routes on 8, with trial runs beside
them. From synthesis to GDS the run took 1 hour 49 minutes, 23 minutes of it
in detailed routing and 63 minutes in the ECO, and the sign-off run took 49
minutes on 8 jobs.

Flow
----

The clock stage read the figures of run cts-taps::

   Clock clk_core: 8058 registers, insertion 320.0 to 360.4 ps, skew 81.4 ps, clock pin slew up to 40.8 ps at slow
   Clock buffers: 1333, 31 of them balancing gates
   Hold buffers: 5391, 1905 on scan shift paths, 3478 on functional paths, 8 at macro inputs

Global routing ended with no overflow, setup +24.5 ps and hold +2.3 ps on
``clk_core``. Detailed routing ended with no violation, setup +7.0 ps at SS
and hold -7.8 ps at FF on 46 endpoints.

.. list-table:: ECO of run prove-6d1fab6, each routed database checked at SS, TT and FF
   :header-rows: 1

   * - Database
     - Setup (ps)
     - Hold (ps)
     - Slew pins, SS / TT / FF
     - Cells changed, nets rerouted
     - Router violations
   * - detailed route
     - +7.0
     - -7.8 (46 endpoints at FF)
     - 239 / 118 / 66
     -
     - 0
   * - round 1
     - +19.5
     - -1.0 (1 endpoint)
     - 25 / 0 / 0
     - 464, 471
     - 710
   * - round 2 (kept)
     - +19.5
     - +5.0
     - 3 / 0 / 0
     - 24, 21
     - 0
   * - round 3 (dropped, no better)
     - +19.5
     - +5.0
     - 3 / 0 / 0
     - 3, 3
     - 0

The finish stage, one mode and corner a session, read func setup +19.5 ps
at SS and hold +0.8 ps at FF, and shift hold +0.8 ps at FF. The ECO's check
had read +5.0 ps on the same paths, which are macro write-data inputs such
as ``u_sideband.u_tx_queue.g_ram[0].u_ram.u_macro/wdata_in[43]``. The
difference is the wire from ``macro_clock18947`` to the macro's ``wclk``:
0.00 ps in the ECO's session and 3.37 ps on the finished database. That net
is named ``macro_clock18926`` like a cell, so the SPEF node
``macro_clock18926:8`` read as a pin of that cell, and the reader dropped the
net's parasitics with a warning (STA-1652) on 21 macro clock nets. The
finish stage renames those cells before it extracts, so its figures were
right. The flow now renames them before the detailed route is written and
stops on any warning of the SPEF reader. On this run's files the reader
fails on ``14_eco.spef`` and passes on ``final_fast.spef``.

Own checks
----------

``make check-clock`` read ``clk_core`` at 353.9 ps insertion and 96.1 ps
skew on the routed database (late 298.5 to 353.9 ps, early from 239.0 ps,
18.7 ps of shared credit), against 379.8 and 111.3 ps in release 1.1, and
fails both limits. ``make check-trunk``, ``check-layout``, ``check-scan``
and ``check-gate`` passed, and each bad case failed its check.

Sign-off
--------

::

   SIGNOFF FAIL lphy (not signed off): 25 passed; failed: slack; open: routing, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Classes that did not pass, against release 1.1
   :header-rows: 1

   * - Class
     - Release 1.1 (run signoff-e49c99d)
     - Run prove-6d1fab6
   * - slack
     - hold -0.108 ps at FF on ``lp_stallack``
     - every path met; fails only because the pending row for hold now
       matches nothing
   * - routing
     - 10 spacing markers beside the ``clk_core`` trunk
     - 3 markers on M6, ``net25912`` (from repair buffer ``wire25933``) 64
       nm beside trunk net ``clk_core_centre18818``
   * - electrical
     - 6 pins over 120 ps at SS, worst 178.6 ps
     - 3 pins at SS, worst ``wire26371/A`` at 147.2 ps, on the net of
       ``u_sideband.rx_entry[7]_reg`` (``SDFHx1``, about 30 um to its two
       loads); the ``clk_sb`` port net no longer fails

The clone stood beside the project's lock, as CI's checkout does, so
``lock`` was checked and passed (2 of 2). Power was 156.5 mW at TT on the workload, 111.8 mW of it in the macros, and
static IR drop 1.71% on ``VDD`` and 1.82% on ``VSS`` (estimates, from the
typical-only macro views). Sign-off read setup +19.456 ps at SS and hold
+0.838 ps at FF, the finish stage's figures to 0.1 ps, so the flow's last
timing session now reads what sign-off reads. The hold margin at FF is not
the flow's 5 ps, because the ECO's repair saw the macro clock nets without
their wires.

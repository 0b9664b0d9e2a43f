CI time, runs ci-cb14f88, ci-4f99bc5 and ci-4f99bc5-2
=====================================================

CI runs ``.ci/run``, which empties the build folder and calls ``make ci``. The
target has ten steps: the flow through placement, the bench sign-off
(``signoff run --only lock,design,bench,coverage,mutants``), the early
sign-off on the placed database, the floorplan and bump-map checks and their
bad inputs, the scan shift and four-state simulations of the placed netlist
with their bad cases, the model self-test, the vector check and the
four-state check of the RTL. The flow is the release flow, with the same
scripts and settings. Each step prints its time, verdict and the machine's
load average into ``build/ci/``.

Run ci-cb14f88 is ``HOME=$(mktemp -d) CI_LANES=1 .ci/run`` on a clean clone of
cb14f88, one step at a time. Runs ci-4f99bc5 and ci-4f99bc5-2 are
``HOME=$(mktemp -d) .ci/run`` on two clean clones of 4f99bc5, two steps at a
time, one after the other. Every run passed. The machine (15 cores) was shared
with a full flow run and other sign-off jobs throughout, so much of the load in
the tables is not from CI. The load is the one-minute average of
``/proc/loadavg``, read when each step ended and once a minute during the runs.

Where the time went
-------------------

.. list-table:: Run ci-cb14f88, one step at a time
   :header-rows: 1

   * - Step
     - Time (s)
     - Load at its end
   * - ``place``
     - 615
     - 6.4
   * - ``bench``
     - 1004
     - 4.8
   * - ``scan-sim``
     - 188
     - 12.0
   * - ``signoff-early``
     - 124
     - 12.5
   * - ``gate-xprop``
     - 74
     - 10.7
   * - ``flow-check-bad``
     - 69
     - 11.4
   * - ``flow-check``
     - 23
     - 11.5
   * - ``model-check``, ``vectors-check``, ``xprop``
     - 1
     - 11.5
   * - Total
     - 2098 (35.0 min)
     -

The bench sign-off and the flow are 77% of the run. In the flow, global
placement took 363 s, detailed placement 110 s and synthesis 73 s. Signoff
runs its design, bench, coverage and mutant checks side by side on its four
cores, and the mutant check ends last (1002 s). It builds a bench of its own
(about 90 s), runs the ten bench runs twice without a mutant, and then tries
a proof and the runs for each of the 51 mutants drawn, one of which was
proved equivalent and replaced (about 10 minutes). No mutant run hung until
the watchdog, and 32 of the 44 caught were caught by one of the two shortest
runs (``test=bursts,rx_ppm=-5000`` and ``test=workload``).

The scan step spent 172 s of its 188 s in two Verilator builds of the same
54,298-instance netlist, one for the scan shift and one for its enable fault,
each with 56 s on one thread in Verilator's conversion. The four-state step
compiled and ran the netlist three times in Icarus, once for the check and
once for each fault.

Run ci-7cd3cf7 took 61.7 minutes. Most of the difference to run ci-cb14f88
comes from 416d9f9, which starts each bench test from an initial block of its
own. The bench build of signoff then took 213 s on four cores instead of about
14 minutes. No run was made at 416d9f9 alone to separate it from the load.

Changes
-------

``.ci/run`` calls ``make -k -j 2 ci JOBS=4``, which starts the flow and the
bench sign-off together. Each lane has four threads: the OpenROAD stages set
four in ``flow/settings.tcl``, signoff gets ``-j 4`` and the scan step's two
builds get two each. The machine therefore sees at most eight threads from
CI. ``CI_LANES=1`` runs one step at a time.

The steps that read the placed database run their makes with
``10_place.odb`` taken as up to date (``make -o``). Only the placement step
then hashes and rewrites the stage stamps, so no two makes write them at once.
With ``-k`` a failed step stops only the steps that need it, every other step
still runs, and the run fails at the end with each step's verdict printed.

The early sign-off now writes to ``build/signoff/early``. With the default
folder it would empty the bench sign-off's reports when both run at once.

The scan step first writes the netlist and its chain table
(``tests/scan/run.sh prepare``). The shift simulation and the bad cases then
run side by side, so that the two Verilator builds overlap. The four-state
step does the same with its check and its two faults, on one thread each.

After the changes
-----------------

.. list-table:: Runs ci-4f99bc5 and ci-4f99bc5-2, two steps at a time
   :header-rows: 1

   * - Step
     - ci-4f99bc5 (s)
     - Load at its end
     - ci-4f99bc5-2 (s)
     - Load at its end
   * - ``place``
     - 678
     - 16.6
     - 774
     - 10.5
   * - ``bench``
     - 1023
     - 14.9
     - 1328
     - 13.1
   * - ``scan-sim``
     - 155
     - 17.8
     - 242
     - 16.7
   * - ``signoff-early``
     - 126
     - 17.6
     - 217
     - 16.2
   * - ``gate-xprop``
     - 49
     - 15.1
     - 80
     - 13.5
   * - ``flow-check-bad``
     - 66
     - 14.5
     - 103
     - 12.1
   * - ``flow-check``
     - 25
     - 14.9
     - 41
     - 12.7
   * - ``model-check``, ``vectors-check``, ``xprop``
     - 2
     - 16.6
     - 3
     - 10.5
   * - Total
     - 1076 (17.9 min)
     -
     - 1419 (23.7 min)
     -

.. list-table:: Total time of ``.ci/run``
   :header-rows: 1

   * - Run
     - Steps at a time
     - Total
     - Load during the run (1 min)
   * - ci-7cd3cf7
     - 1
     - 61.7 min
     - not recorded
   * - ci-cb14f88
     - 1
     - 35.0 min
     - 2.9 to 13.4
   * - ci-4f99bc5
     - 2
     - 17.9 min
     - 14.6 to 18.0
   * - ci-4f99bc5-2
     - 2
     - 23.7 min
     - 10.4 to 17.9

In run ci-4f99bc5 the lane that ran placement and then the steps on the
placed database ended at 1076 s, and the bench lane, which took
``flow-check`` after the bench, at 1048 s. The two lanes stay this close in
run ci-4f99bc5-2 (1419 s and 1369 s), so the bench sign-off is now the floor
of the run. Two lanes took 1076 s and 1419 s against 2098 s for one, at
higher loads. The 20-minute
aim was met in run ci-4f99bc5 and missed by 3.7 minutes in run ci-4f99bc5-2 on
the same commit. Every step of the second run was 14% to 72% slower. Its scan
builds spent 104 s in Verilator's one-thread conversion against 65 s in the
first, so the cores were oversubscribed by other work. The mutant check ended
with the same verdicts in all three runs (26 of 30 and 18 of 20 caught, the
same six survivors), and the bench figures were unchanged.

What was not measured
---------------------

Every run shared the machine with other work, at a load of 10 to 18 on 15
cores during the runs with two lanes. No run was made on an idle machine, so
the figures mix the cost of the two lanes with the load from outside, and the
time of CI on its own machine is not known. In run ci-4f99bc5 the scan builds
took 140 s each at two threads instead of 86 s at four, so the scan step
gained only 33 s over the step of run ci-cb14f88.

The lock check was not applicable in the clones, because the locked files are
not beside a clone under ``/var/cache``.

The bench runs and the mutant loop were not made cheaper. Signoff already
builds one bench for all mutants and picks the mutant by a plusarg, and no
mutant run hung, so what a run repeats is the bench's own work: each run
trains the link from reset for at least 18.4 us of simulated time, about a
fifth of the 856 us that the ten runs simulate together. A shorter bench would have to keep every mutant that the current
runs catch and the coverage, and needs a bench sign-off of its own to show
that. Below the bench lane, CI can only get faster with more than eight
threads or a faster machine.

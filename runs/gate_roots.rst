Clock gate roots within reach
=============================

This record covers the slew of the clock nets just below the clock gates,
which failed sign-off's ``electrical`` check in run int-0f6cd71, and the two
changes to the clock stage that answer it. The runs are:

- prove-0d7d1ab: ``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of
  0d7d1ab with an empty build folder, stopped during the ECO once its
  detailed route showed the same class; only its stages to detailed routing
  are reported.
- split-base: the clock stage of 0d7d1ab from the placement of
  prove-0d7d1ab, with a repeater put at the middle of the leaf buffers of
  every tree root that reaches more than 35 um; stopped in global routing.
- gates-base: the same placement, with each such gate moved toward its leaf
  buffers instead (commit d0b8b5d without the macro-clock sizing), run through
  detailed routing.
- gates-hang: the clock stage of d0b8b5d from the same placement.

Probes of the routed databases of runs int-0f6cd71 and prove-0d7d1ab, and of
global routing sessions started from the clock stage of run int-0f6cd71,
located the cause. The slews below read the flow's own extraction of the
detailed route at SS unless the line names sign-off's.

Cause
-----

The net of ``u_rx.u_buffer.g_capture[3]`` is a ``clk_core`` net: its gate
hangs on the tap ``clk_core_tap_east_south_west``. Earlier records call it a
``clk_rx`` net, which is wrong. The gate and its tree's root buffer
(``BUFx24``) stand beside the tap at (116.6, 42.7) um, and the eight leaf
buffers below the root stand at (89 to 95, 9 to 16) um, 58 um away at the
farthest. The root's output read 17.3 ps of slew and two of the leaf inputs
145.4 and 148.6 ps, with sign-off's SS parasitics on the final database of run
int-0f6cd71 (19.1 fF and 2.9 kOhm of extracted wire).

Pulling every gate and its root to the tap, as the clock stage does, leaves
many such nets: in the clock stage of run int-0f6cd71, 79 of the 126 tree
root nets reach more than 30 um, 64 more than 35 um and 48 more than 40 um,
the longest 65.8 um (``u_tx.u_repair.g_group[0]``). Most of them route on M6
and M7 and read under 90 ps. The global router, however, does not hold every
net above the leaves to the M6 and M7 range stored in the database: in the
global route of run int-0f6cd71, 23 of the 361 such nets without a routing
rule have more guides on M2 to M5 than their pin stacks need, and the root
net of ``g_capture[3]`` has 56 guides on M4 and 25 on M5 against 9 and 3 on
M6 and M7. A plain ``global_route`` of the same clock-stage database put that
net on M6 (60) and M7 (21); with the stage's repair of ``scan_en`` and its
legalization ahead of it, the net went back to M4 and M5. Setting
``set_routing_layers -clock M6-M7`` again in the session, and 8 threads in
place of 4, changed nothing. The flow cannot make the router hold the range,
so a root must meet the slew limit on any layer.

The three nets nearest the limit after detailed routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst clock nets at SS (ps)
     - Clock nets over 80 / 100 ps
   * - int-0f6cd71
     - ``g_capture[3]`` root 152.5, ``g_head[1]`` root 109.4, ``clk_sb`` port net 105.2
     - 7 / 3
   * - prove-0d7d1ab
     - ``g_capture[3]`` root 130.2, ``g_head[1]`` root 100.4, ``clk_sb`` registers' root 94.8
     - 5 / 2
   * - gates-base
     - ``clk_sb`` registers' root 107.8, ``clk_rx`` tap ``east_west`` root 76.8, ``g_capture[3]`` root 73.9
     - 1 / 1

The flow's extraction reads a little above sign-off's on this kind of net:
152.5 ps against 148.6 ps for the worst leaf input of ``g_capture[3]`` in run
int-0f6cd71.

Repeaters (run split-base, not kept)
------------------------------------

A repeater (``BUFx16f``) at the middle of the leaf buffers of each root that
reaches more than 35 um put 63 repeaters in. Each adds a stage to its tree,
and those trees were among the latest, so the gate balance rose: the latest
register read 368.4 ps before balancing against 354.9 ps in run
prove-0d7d1ab, the gates ended at 339.1 to 366.1 ps against 320.7 to 351.8
ps, and the balance kept 90 delay buffers against 31. The run was stopped
and the change is not in the flow.

Gates toward their loads (run gates-base, kept)
-----------------------------------------------

Each gate whose root would reach more than 35 um moves, with its root, from
the tap toward the middle of the root's leaf buffers, to the first tenth of
the way from which the root reaches no more than 35 um. The gate's clock pin
then takes the rest of the distance as one load on the tap's net. The clock
stage moved 63 gates; after legalization and balancing, 13 roots reach
slightly more than 35 um and one more than 40 um. The longest tap net now
reaches 59.2 um (``clk_core_tap_east_north_west``, 25 loads) and reads 70.8
ps after detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - prove-0d7d1ab
     - gates-base
   * - clock stage ``clk_core`` insertion, skew (ps)
     - 320.0 to 360.4, 81.4
     - 322.4 to 362.8, 80.1
   * - clock stage setup on ``clk_core`` at SS (ps)
     - -2.4
     - +17.0
   * - clock stage hold buffers, total / scan
     - 3,471 / 8
     - 3,574 / 13
   * - global route setup at SS, hold at FF (ps)
     - +12.0, +4.4
     - +9.6, +5.1
   * - detailed route setup at SS, hold at FF (ps)
     - -2.8 (2), -2.7 (2)
     - +2.7, -0.9 (2)
   * - ``make check-clock``'s measure on the detailed route, ``clk_core`` insertion / skew (ps)
     - 349.1 / 87.5
     - 354.0 / 94.5
   * - the same for ``clk_sb`` (ps)
     - 201.4 / 53.9
     - 216.3 / 69.2

The routed ``clk_core`` figures move by 5 and 7 ps, within the spread of
earlier routes of the same tree (353.9 / 96.1 ps in run prove-6d1fab6 and
357.7 / 97.0 ps in run int-0f6cd71, both after the ECO).

Macro clocks on sized nets (run gates-hang)
-------------------------------------------

In run gates-base the worst clock net is the root of the ``clk_sb``
registers' tree, a ``BUFx12f`` that drives 8 tree buffers and 6 macro clock
buffers over 166 um of wire. The macro clock buffers join their nets after
the tree's buffers are sized for slew, and the stage's own estimate of that
net read 82.0 ps at the end of the stage, against the 50 ps aim. The clock
stage now sizes up, after the macro clocks hang, each buffer that drives a
net holding macro clocks and is over the aim. In run gates-hang that was one
buffer, this root, taken to ``BUFx24``: its estimate read 62.3 ps, ``clk_sb``
read 181.2 to 198.7 ps with 48.1 ps of skew at the clock stage (182.6 to
204.6 ps and 54.0 ps in run gates-base), and the ``clk_core`` and ``clk_rx``
figures and the timing after the stage are those of run gates-base. The
routed result of both changes together is that of the proving run of
release 1.2.

Port budgets and their reference register
=========================================

Run hold-trace timed the final database of run signoff-e49c99d (its
``14_eco.odb`` and the ECO's extracted ``14_eco.spef``) in sessions of its
own, to find why sign-off read -0.108 ps of hold at FF on ``lp_stallack``
where the flow's last check read +4.8 ps.

Cause
-----

Once the tree is built, the SDC budgets each port from ``at_mean_arrival``:
it picks the register whose clock arrival lies nearest the tree's mean at each
corner, and counts the port's input and output delays from that pin. The pick
is made while the SDC is read, on whatever wires are loaded at that moment.
The flow read the SDC first and the SPEF after it, so the pick was made on
estimated wires and the budgets then stood on a register that the extracted
wires put elsewhere. Sign-off loads one corner, reads the SPEF first and the
SDC after it.

.. list-table:: Reference register and ``lp_stallack`` hold at FF
   :header-rows: 1

   * - Session
     - Reference register (``clk_core``)
     - Its FF arrival (ps)
     - ``lp_stallack`` hold (ps)
   * - the flow's order: SDC, then the SPEF, three corners
     - ``u_rx.physical[279]_reg`` (``SDFHx2``)
     - 189.59
     - +13.86
   * - SPEF first, three corners, SPEF read again after the SDC
     - ``pl_data[297]_reg``
     - 175.42
     - -0.31
   * - SPEF first, FF alone, as sign-off
     - ``u_rx.u_merge.g_lfsr_group[5].g_lane[3].state[15]_reg``
     - 175.62
     - -0.11 (sign-off: -0.108)

Reading the SPEF again after the SDC changed nothing with one corner loaded.
The mean ``clk_core`` arrivals of that database are 311.41 ps at SS, 237.00
ps at TT and 195.42 ps at FF.

Fix
---

``read_sdc.tcl`` now loads the stage's wires (placement or global-route
estimate, or one SPEF a corner) before it reads the SDC and again after it, in
every stage after the tree: the clock stage, global routing, detailed
routing's report, each ECO round and each ECO check. With three corners
loaded the pick differs from sign-off's by 0.2 ps at FF, on the pessimistic
side. The finish stage now times each mode at each corner in a session of its
own, SPEF first, as sign-off does. On the same final database it read func at
FF setup +268.7 ps and hold -0.1 ps on one endpoint of ``clk_core``, and func
at SS setup +37.9 ps and hold +5.4 ps, which equal sign-off's figures.

A repair-only ECO round in the new order on the detailed-route database of
that run repaired one slew net with two buffers and ten hold endpoints with
nine buffers; ``lp_stallack`` then read +8.82 ps at FF, and the worst hold
was +5.44, +5.55 and +5.01 ps at SS, TT and FF. These sessions' scripts and
logs were written in a scratch build folder and are not kept; the full flow
run that follows this change in these records is the measurement that counts.

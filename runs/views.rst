Hand-off views from the build, run views-aec1c63
================================================

Run views-aec1c63 is ``make views`` and ``make views-check`` on the build of
run signoff-aec1c63, followed by ``tests/views/arcs.sh``. It shows that the
SS timing model carries the 5% OCV and 6% aging derates. The finish stage's
own model did not.

The build folder was a scratch copy of links to the run's outputs. Two
stamps differ from what the current sources hash to: the RTL changed in
``lphy_reset_sync.sv`` (09259fc) and this change edits the finish scripts. Each
of those stamps was rewritten with the current hashes and kept its old time,
so that make took the run's layout as built. The GDS was copied with a new
time, since the stream rule goes by the age of its script. The run's own
files were read-only throughout.

Cause
-----

``write_timing_model`` leaves out ``set_timing_derate``. The SS model that the
finish stage wrote from the func constraints was byte for byte the model
written from the same constraints with the six derate lines removed.

The views now take the derates through annotated delays. A first session
writes the SDF of the extracted layout at one corner. ``views_derate.py``
multiplies each early and late delay by the derates that it reads from the
func constraints (cells 0.95 and 1.11, nets 0.95 and 1.05, macros 0.90 and
1.16). A second session annotates that SDF and writes the model. The model
takes the delay of each output's driver from the driver's Liberty table, so
the 1,213 output buffers keep no annotated delay. Their tables come from
copies of the kit's libraries whose delay tables are scaled by the late cell
derate. The set_load of the constraints is left out too, because with it each
output table came out shifted by the buffer's delay at that load::

   Derated 242796 cell and 136635 net delays, left 2426 at the 1213 output drivers to their tables
   Derated 74 delay tables of asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib by 1.11
   Wrote the slow timing model lphy_slow.lib

The model session stops unless the unannotated cell arcs are exactly one for
each output. With 100 IOPATH lines taken out of the SDF it stopped with
``1313 cell arcs have no derated delay, and the block has 1213 outputs``. The
derate script stops on a derate that it cannot apply, as it did on a copy of
the constraints with ``-data`` added to the late cell derate. The 42
unannotated internal arcs are the SETN to RESETN checks of the reset
synchronizer flops, which carry no delay.

Under ``.SECONDARY`` make took the missing views as intermediate files, and
``make views`` from an empty views folder then remade the flow from synthesis,
as a build made with stand-in tools showed. ``.NOTINTERMEDIATE`` on the views
stops that, and the same build then wrote the views alone.

Arcs
----

``tests/views/arcs.sh`` times one port-to-register and one register-to-port
path in OpenSTA on ``lphy.v`` with ``lphy_slow.spef`` and
``flow/sdc/lphy_func.sdc``, and again with that SDC less set_driving_cell. It
reads the same arcs from the SS model and from a model written from the
netlist without the derates. Every table of that model equals the finish
stage's model, which differs only in its area, counted with fill and taps, and
in its supply pins. An output arc is read at the
load that a timer at the top sees, 5 fF and the pin's 0.91 fF.

.. list-table::
   :header-rows: 1

   * - Arc (ps)
     - Signed-off
     - Signed-off, no port drivers
     - SS model
     - SS model without derates
   * - ``lp_data[0]`` setup to ``clk_core``, rising, at ``u_tx.beat[0]_reg``
     - -98.5
     - -97.2
     - -97.2
     - -121.9
   * - ``clk_core`` to ``pl_data[0]``, rising, 5 fF
     - 473.8
     - 460.3
     - 459.9
     - 416.8

The signed-off figures contain the port drivers of the constraints, which the
models leave out on purpose (4.2 ps at ``lp_data[0]``, 5.2 ps early and 7.5 ps
late at ``clk_core``, and a slower root buffer behind it). Without them the
setup arc agrees exactly and the output arc lies 0.4 ps under. The model
without derates reads 24.7 ps and 43.5 ps too optimistic.

Read-back check
---------------

``make views-check`` read every view back in 3 minutes::

   Reading build/views/lphy.gds
     outline (0,0;196.182,99.36), 856440 instances, 2373 labels, 116 cells
   Layout views read back
   Reading build/views/lphy_slow.lib
     arcs: {min clock tree path} 3 {max clock tree path} 3 hold 1150 setup 1153 {Reg Clk to Q} 1184
   Reading build/views/lphy.v and build/views/lphy_slow.spef
     902 drivers without parasitics, 0 of them with loads
     2371 ports in the netlist, 2371 pins in the model
   Reading build/views/lphy_func.sdc
   worst slack max 22.1
   worst slack min 7.7
   Every view read back
   Running the views check on a truncated timing model
   Error: 1866 build/views-bad/lphy_slow.lib line 27, unterminated string constant
   FAIL the slow timing views do not read back
   Running the views check without the abstract
   FAIL missing view lphy.lef
   Every bad case failed its check

KLayout read the GDS and the abstract. Both have the outline of the block,
every port of the netlist has a pin in the abstract and a label in the GDS,
and every cell of the netlist is in the GDS. OpenSTA read each model with the
netlist and the SPEF of its corner, and the written constraints with no
warning. The 902 drivers without parasitics drive nothing (the tree's load
cells and unused macro outputs). Both models also list ``VDD`` and ``VSS`` as
inputs without capacitance.

The written func constraints give the finish stage's slacks at SS, +22.1 ps
setup and +7.7 ps hold. The written shift constraints at FF give +6754.5 ps
setup against 6746.3 ps in the finish report, with the same +4.0 ps hold.
The written constraints name the registers that the budgets count from as
the sign-off helper chose them in a session at SS, while the finish stage
chose them with both corners loaded.

The netlist and abstract that the shortened ``finish_views.tcl`` writes from
the run's database equal the run's files byte for byte (run on a copy with 2
threads). ``make views`` took 10 minutes on one thread at a load of about 15.

Not checked
-----------

- The finish stage with the edited ``finish.tcl`` has not run.
- The GDS is the run's stream, which lacks the 2 wire ends that the stream
  script of 2e57c8f restores (run lvs-rect).
- The FF model and the hold arcs were read back but not compared with
  signed-off timing, nor were output arcs at other loads.
- A model holds one table for each output, from the late paths, so hold at
  the top reads the late clock-to-output of the model of each corner.
- ``signoff`` has not judged the written constraints.
- The macro arcs rest on the typical-only macro views and are estimates.

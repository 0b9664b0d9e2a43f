Hornero-LPHY integration notes
==============================

Hornero-LPHY (level ``lphy``, top module ``lphy_top``) is a hard block of
about 184 x 92 um at the first estimate. The chiplet carries four copies of it
along the die-to-die edge, each with its die-to-die adapter abutting on the
north edge and its electrical PHY on the south edge. The ports are specified
in the Hornero-LPHY interface specification, and the design behind them in the
Hornero-LPHY plan.

Hand-off views
--------------

``make views`` puts every view into ``build/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout on M1 to M9. The 15 register-file macros are references
       without layout, because the kit has no GDS for them.
   * - Netlist
     - flat Verilog of ``lphy_top`` after routing, with the clock trees and
       the stitched scan chains and the bus ports of the RTL
   * - SDC
     - one file per mode, ``func`` and ``shift``, as signed off, with the
       derates, clocks, exceptions and port budgets of this block. Every pin
       list and the register that each port budget counts from are written
       out by name. Times are in ps and capacitances in fF, the units of the
       kit's cell libraries, so you must read those first.
   * - SPEF
     - parasitics of the routed block at SS and at FF. The kit has one set
       of extraction rules, so the two files are the same.
   * - LEF abstract
     - outline, signal pins with their layers, ``VDD`` and ``VSS`` pins on
       the M9 straps, obstructions over the routed layers
   * - Liberty
     - timing models at SS (0.63 V, 100 C) and at FF, arcs against
       ``clk_core``, ``clk_rx`` and ``clk_sb``, written from the ``func``
       constraints without port drivers and loads

Both timing models carry the cell and net derates of the constraints (5%
OCV and 6% aging), so you must not derate the block's instances again at the
top. The driver of a clock port is not counted into the arcs, and the top adds
its own. The models also list ``VDD`` and ``VSS`` as inputs without
capacitance and without arcs. The macro arcs in the models rest on the
typical-only macro views and are estimates.

Edges and pin order
-------------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins, west to east
   * - North
     - RDI control and configuration pins, then the RDI data pins by lane
       column, then ``clk_core`` and the three resets at the east corner
   * - South
     - sideband group (``sb_`` and ``clk_sb``), physical lanes 0 to 15,
       redundant lane 16, centre group, redundant lane 17, lanes 18 to 33
   * - West
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - East
     - none

On the south edge each physical lane *p* has its ``tx_data`` word beside its
``rx_data`` word and its ``tx_lane_en`` bit, in the order of the electrical
PHY's bumps. The centre group holds ``clk_rx``, ``tx_clk_en``, ``tx_valid``,
``tx_rvalid``, ``tx_track``, ``rx_valid`` and ``rx_rvalid``. On the north edge
each logical lane *l* has bytes *l* and *l*\ +32 of ``lp_data`` and
``pl_data`` directly above its default physical lane (*l* below 16, *l*\ +2
from 16), so that the adapter connects straight down. The exact pin positions
and layers are in the LEF abstract.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Period
     - Source and entry
   * - ``clk_core``
     - 1.0 ns
     - die clock spine, north edge at the east corner
   * - ``clk_rx``
     - 1.0 ns
     - forwarded by the electrical PHY, south edge at the centre
   * - ``clk_sb``
     - 5.0 ns
     - sideband clock, south edge at the west end

The three clocks are asynchronous to each other. ``clk_rx`` runs only while
the partner die forwards it, and the block works with it stopped until
mainband training. The root buffer of ``clk_core`` sits at its pin, and the
insertion delay from the pin to the flops is at most 350 ps. In ``shift`` you
must run all three clocks at 10 ns with ``scan_en`` and ``test_mode`` at 1.

``rst_core_n``, ``rst_rx_n`` and ``rst_sb_n`` are active low and may be
asserted asynchronously and alone. Hold each one low for at least two edges
of its clock. A synchronizer in its own domain passes each one to the logic
at the second edge after it falls and the fourth after it rises, so that the
outputs change only at clock edges. Take the configuration interface down and
up with ``pl_cfg_rdy``, as the interface specification says. With ``test_mode`` at 1 the resets act directly, so that the tester
controls them.

Placing the four copies
-----------------------

Place the four copies in the same orientation, abutting along the die edge at
a pitch equal to the block width. The chiplet's micro-bumps form tiles of
about 30 x 30 um with one VDD and one VSS bump each. The block width is a whole
number of tiles (184 / 6 = 30.7 um at the estimate), so once the bump grid is
aligned to the origin of the first copy, each copy sees the bumps at the same
place relative to its own origin. The block's IR analysis uses those bump
positions as its sources.

Note that the west edge of three of the copies abuts the east edge of its
neighbour. Their scan and test pins can then be reached only through a routing
channel between the copies, which would change the repeat pitch and therefore
the bump tile. How these pins are reached is not settled yet.

Port budgets
------------

The budget is the delay allowed outside the block, counted from the mean
clock arrival at the port registers. Each input is driven by
``BUFx2_ASAP7_75t_L`` and each output loads 5 fF. The minimum delay outside
is 0 for all groups, and the budgets are the same in ``func`` and ``shift``.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Ports
     - Clock
     - Budget outside
   * - RDI inputs
     - north
     - ``lp_*``
     - ``clk_core``
     - input 0.40 ns
   * - RDI outputs
     - north
     - ``pl_*``
     - ``clk_core``
     - output 0.45 ns
   * - Lane outputs and electrical PHY controls
     - south
     - ``tx_*``
     - ``clk_core``
     - output 0.35 ns
   * - Lane inputs
     - south
     - ``rx_*``
     - ``clk_rx``
     - input 0.35 ns
   * - Sideband
     - south, west end
     - ``sb_*``
     - ``clk_sb``
     - 2.0 ns each way
   * - Scan
     - west
     - ``scan_*``
     - the clock of the chain
     - 30% of the period each way (3.0 ns in ``shift``)

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Followpins on M1 and M2,
straps on M5 and M6 and a mesh on M8 and M9 carry them, and signals stay on M1
to M7. You feed the grid at the micro-bumps, one VDD and one VSS bump per tile,
landing on the M9 straps. The static IR drop inside the block is at most 2.5%
on each rail, counted from the bumps. Drop in the bumps and the package is
outside that figure and adds to it, so you must budget it at chip level.

Scan
----

There are 16 scan chains, from ``scan_in[i]`` to ``scan_out[i]``. Each chain
stays in one clock domain, about 13 on ``clk_core``, 2 on ``clk_rx`` and 1 on
``clk_sb``. The scan flops have only an inverting output, so the data at
``scan_out`` is inverted once for each flop in the chain. Reset synchronizers
are not in the chains.

Not yet delivered
-----------------

The following are open:

- the outline and the bump tile, which are set again from the first
  synthesis
- the assignment of chain numbers to clock domains, the chain lengths and
  the output polarity of each chain, which come with the stitched netlist
- the routing of the west-edge scan and test pins between abutted copies.

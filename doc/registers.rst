Registers
---------

The PHY's registers are 32 bits wide at byte addresses on ``clk_core``. They
are reached only through configuration messages: CFG_RD and CFG_WR from the
adapter on ``lp_cfg`` with the remote bit at 0, or from the partner die. The
info field of the request holds the byte address, and a write takes its value
from data bits 31 to 0. Every access gets a completion (*Register access*
under *Sideband and configuration interface*).

Register map
~~~~~~~~~~~~

Bits that the table does not name read as 0 and ignore writes. Reset values
apply after ``rst_core_n``.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Bits
     - Field and reset value
   * - 0x000
     - ID
     - RO
     - [31:0]
     - 32'h4C50_4859
   * - 0x004
     - CONTROL
     - RW
     - [0]
     - free-running forwarded clock, 0
   * -
     -
     - RW
     - [1]
     - force x16 in training, 0
   * -
     -
     - RW
     - [2]
     - use the redundant valid ``rx_rvalid``, 0
   * -
     -
     - W
     - [8]
     - retrain: writing 1 gives a one-cycle pulse to training. Reads 0.
   * - 0x008
     - LINK_STATUS
     - RO
     - [3:0]
     - training state (``LT_*`` encoding)
   * -
     -
     - RO
     - [5:4]
     - transmit width (``WIDTH_*`` code of *Training messages*)
   * -
     -
     - RO
     - [6]
     - transmit reversed
   * -
     -
     - RO
     - [9:8]
     - receive width (``WIDTH_*`` code)
   * - 0x00C
     - TX_REPAIR
     - RO
     - [5:0], [7]
     - first failed transmit lane *fa*, *fa* valid, in this die's own
       physical lane numbers (after the conversion for reversal)
   * -
     -
     - RO
     - [13:8], [15]
     - second failed transmit lane *fb*, *fb* valid
   * - 0x010
     - RX_REPAIR
     - RO
     - [5:0], [7], [13:8], [15]
     - as TX_REPAIR, for the receive direction
   * - 0x014
     - TIMEOUT
     - RW
     - [23:0]
     - training timeout in ``clk_core`` cycles, 8,000,000. A value below the
       running count ends the wait at once.
   * - 0x018
     - CLK_IDLE
     - RW
     - [7:0]
     - idle cycles before the forwarded clock stops, 8. At 0 the clock still
       runs one cycle after the last word.
   * - 0x01C
     - COMPARE
     - RW
     - [9:0]
     - lane words per compare phase, 64. Write a multiple of 8.
   * -
     -
     - RW
     - [23:16]
     - error limit per lane, 0
   * - 0x020
     - ERROR
     - RW1C
     - [0]
     - receive lane buffer overflow, 0
   * -
     -
     - RW1C
     - [1]
     - receive valid pattern error while the lane buffer is open, or entry
       tag error, 0. In Active the error also closes the lane buffer and
       starts a retrain.
   * -
     -
     - RW1C
     - [2]
     - sideband framing error or receive queue overflow, 0
   * - 0x024
     - SCRATCH
     - RW
     - [31:0]
     - no effect on the PHY, 0
   * - 0x040 + 4\ *i*
     - ERR_COUNT\ *i* (*i* = 0 to 8)
     - RO
     - [8\ *j*\ +7:8\ *j*]
     - error counter of physical lane 4\ *i*\ +\ *j* from the last compare, 0.
       ERR_COUNT8 holds lanes 32 and 33 in bytes 0 and 1.

In TX_REPAIR and RX_REPAIR a lane field whose valid bit is 0 has no meaning
and can hold any value.

Access rules
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Access
     - Result
   * - Read
     - Returns the register. The completion has data with the value.
   * - Write to RW bits
     - Stores the value.
   * - Write to RO bits
     - Ignored. The completion has no error.
   * - Write to ERROR
     - Each bit written as 1 is cleared. An event in the same cycle keeps its
       bit set.
   * - Write to CONTROL bit 8
     - Pulses ``retrain`` for one cycle in the cycle after the access.
   * - CFG_WR without data (header bit 38 at 0)
     - Writes 0.
   * - Any other address, or one that is not a multiple of 4
     - A read returns 0 and a write does nothing. The completion has info bit
       0 set.

The address is the whole 16-bit info field, so 0x1024 is not SCRATCH but an
unsupported address. The ERROR bits are set by one-cycle pulses from the
receive path (bits 0 and 1) and from the sideband (bit 2).

Access timing
~~~~~~~~~~~~~

The router presents one access per cycle to ``lphy_regs``. An access with
``vld`` at 1 in cycle *n* takes effect at the end of cycle *n*, and its
``rdata`` and ``error`` are valid in cycle *n*\ +1 from flops. A read returns
the contents as they are during cycle *n*, so it sees every write of an
earlier cycle and not the write of a later one. ``rdata`` is 0 for a write and
in cycles without an access.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``vld``
     - in
     - access in this cycle
   * - ``write``
     - in
     - 1 for CFG_WR, 0 for CFG_RD
   * - ``addr[15:0]``
     - in
     - byte address
   * - ``wdata[31:0]``
     - in
     - write value
   * - ``rdata[31:0]``
     - out
     - read value, one cycle after ``vld``
   * - ``error``
     - out
     - unsupported address, one cycle after ``vld``

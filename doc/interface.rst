Hornero-LPHY interface specification
====================================

Hornero-LPHY (level ``lphy``, top module ``lphy_top``) is the logical PHY of
one x32 Advanced-package UCIe module. It moves 256-byte flits between the
die-to-die adapter on the Raw Die-to-Die Interface (RDI, north edge) and the
electrical PHY (34 physical lanes each way, south edge), runs the sideband,
trains the link and holds the PHY's registers. This document gives everything
that is seen at the ports and in the registers. You can verify the block from
it without reading the RTL.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
   * - ``clk_core``, ``clk_rx``, ``clk_sb``
     - in
     - 1 each
     - (clocks)
   * - ``rst_core_n``, ``rst_rx_n``, ``rst_sb_n``
     - in
     - 1 each
     - asynchronous, see *Clocks and resets*
   * - ``lp_irdy``, ``lp_valid``
     - in
     - 1 each
     - ``clk_core``
   * - ``lp_data``
     - in
     - 512
     - ``clk_core``
   * - ``pl_trdy``, ``pl_valid``
     - out
     - 1 each
     - ``clk_core``
   * - ``pl_data``
     - out
     - 512
     - ``clk_core``
   * - ``lp_state_req``
     - in
     - 4
     - ``clk_core``
   * - ``pl_state_sts``
     - out
     - 4
     - ``clk_core``
   * - ``lp_linkerror``, ``lp_stallack``, ``lp_clk_ack``, ``lp_wake_req``
     - in
     - 1 each
     - ``clk_core``
   * - ``pl_inband_pres``, ``pl_error``, ``pl_cerror``, ``pl_nferror``,
       ``pl_trainerror``, ``pl_phyinrecenter``, ``pl_stallreq``,
       ``pl_clk_req``, ``pl_wake_ack``
     - out
     - 1 each
     - ``clk_core``
   * - ``pl_speedmode``, ``pl_lnk_cfg``
     - out
     - 3 each
     - ``clk_core``
   * - ``lp_cfg``
     - in
     - 32
     - ``clk_core``
   * - ``lp_cfg_vld``, ``lp_cfg_crd``
     - in
     - 1 each
     - ``clk_core``
   * - ``pl_cfg``
     - out
     - 32
     - ``clk_core``
   * - ``pl_cfg_vld``, ``pl_cfg_crd``, ``pl_cfg_rdy``
     - out
     - 1 each
     - ``clk_core``
   * - ``tx_data``
     - out
     - 544 (34 lanes of 16 bits, lane *p* in bits 16\ *p*\ +15 to 16\ *p*)
     - ``clk_core``
   * - ``tx_valid``, ``tx_rvalid``, ``tx_track``
     - out
     - 16 each
     - ``clk_core``
   * - ``tx_clk_en``
     - out
     - 1
     - ``clk_core``
   * - ``tx_lane_en``
     - out
     - 34
     - ``clk_core``
   * - ``rx_data``
     - in
     - 544, as ``tx_data``
     - ``clk_rx``
   * - ``rx_valid``, ``rx_rvalid``
     - in
     - 16 each
     - ``clk_rx``
   * - ``sb_tx_data``, ``sb_tx_valid``
     - out
     - 1 each
     - ``clk_sb``
   * - ``sb_rx_data``, ``sb_rx_valid``
     - in
     - 1 each
     - ``clk_sb``
   * - ``scan_en``
     - in
     - 1
     - clock of each chain, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16 each
     - bits 0 to 12 ``clk_core``, 13 and 14 ``clk_rx``, 15 ``clk_sb``

``COMPARE_LANES`` (17 to 34, default 17) is the only parameter. It sets the
number of compare units and changes no port.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Domain
   * - ``clk_core``
     - 1.0 ns
     - die clock spine
     - RDI, transmit path, lane buffer read side, compare, training,
       registers, sideband router and configuration interface
   * - ``clk_rx``
     - 1.0 ns
     - forwarded by the electrical PHY from the partner
     - receive capture and lane buffer write side
   * - ``clk_sb``
     - 5.0 ns
     - sideband clock
     - sideband serializer and deserializer, far side of both queues

The clocks are asynchronous. ``clk_rx`` has the same mean frequency as
``clk_core`` and a slowly moving phase, and it runs only while the partner
forwards it (``tx_clk_en`` of the partner).

Each domain has an active-low reset (``rst_core_n``, ``rst_rx_n``,
``rst_sb_n``) and a reset synchronizer for it. The pin clears the first two
flops of the synchronizer at once, and they release on the second rising edge
of the domain's clock after the pin rises. Two more flops take their output,
so the synchronized reset asserts and releases only at clock edges. It is the
only reset that the domain's registers, clock gates and port gating see, and
every other register is reset synchronously from it. No output therefore
changes between edges of its clock when a reset pin moves.

.. list-table::
   :header-rows: 1

   * - Event
     - Rising edge of the domain's clock
   * - synchronized reset asserts, ``pl_trdy`` falls
     - second after the pin falls
   * - registers take their reset values, ``pl_valid`` and ``pl_cfg_rdy``
       fall, ``pl_state_sts`` changes
     - third after the pin falls
   * - synchronized reset releases
     - fourth after the pin rises
   * - registers leave reset, ``pl_cfg_rdy`` rises
     - fifth after the pin rises

A pin that changes within a setup time of an edge can take one edge more. At
power-up the edges are counted from the first edge of the clock with the pin
low, and the outputs are undefined until the third. Hold each reset low for at
least two edges of its clock. A shorter pulse, or one while the clock is
stopped, is held by the first two flops and still gives the domain two edges
of reset once its clock runs.

The other domains see a reset through a status flop in the synchronizer. It
is cleared by the pin at once and is released one edge after the synchronized
reset, so a domain whose clock is stopped is seen in reset as soon as its pin
falls, and no domain is seen out of reset before its registers are. With
``test_mode`` at 1 the synchronized resets and the status follow the pins
directly.

Data transfer on the RDI
------------------------

A beat is 64 bytes. Byte *i* of a beat is ``lp_data[8i+7:8i]`` (and
``pl_data[8i+7:8i]``). A flit is four consecutive beats of one 256-byte flit,
beat 0 first. The adapter must send flits whole: once it has sent beat 0 of a
flit it sends the other three before it stops or acknowledges a stall.
``lp_valid`` may be 0 between the beats of a flit.

Transmit handshake
~~~~~~~~~~~~~~~~~~

A beat is accepted at a rising edge of ``clk_core`` where ``lp_irdy``,
``lp_valid`` and ``pl_trdy`` are all 1. ``pl_trdy`` is 1 only in the RDI
state Active, once the partner has answered this die's LINKINIT, and while no
stall has been acknowledged. In x32 it stays 1 in every
such cycle. In x16 it is 0 in the cycle after each accepted beat, so at most
one beat is accepted every two cycles.

``pl_trdy`` is gated by the synchronized core reset. It falls at the second
rising edge of ``clk_core`` after ``rst_core_n`` falls and stays 0 until
training accepts beats again. A beat accepted at that edge or before it is
accepted like any other, and the reset can then lose it (see *Resets of one
domain*).

Receive delivery
~~~~~~~~~~~~~~~~

``pl_valid`` is 1 for each beat delivered, and ``pl_data`` holds the beat in
that cycle. The RDI cannot stall the receive path. In x32 the four beats of a
flit come in four consecutive cycles. In x16 they come every second cycle.
``pl_valid`` is 0 between flits and whenever the RDI state is not Active.
When the state leaves Active while a flit is being delivered, ``pl_valid``
falls in the cycle in which ``pl_state_sts`` changes, so the flit ends early,
and the adapter must discard it.

Stall handshake
~~~~~~~~~~~~~~~

Before the PHY leaves Active (L1 or L2 entry, retrain) it raises
``pl_stallreq``. The adapter finishes any flit that it has started, stops
sending, and raises ``lp_stallack``. ``pl_trdy`` is 0 from the cycle after
``lp_stallack`` is seen. ``pl_stallreq`` falls when the state change is done,
and the adapter then lowers ``lp_stallack``.

Link training, the RDI state machine (``lp_state_req``, ``pl_state_sts``) and
the status outputs are given in *Link training and link states* below.

Transmit data path
------------------

Byte-to-lane mapping
~~~~~~~~~~~~~~~~~~~~

A lane word is the 16 bits that one lane carries in one cycle. In x32, flit
byte *b* is carried by logical lane *b* mod 32. Each beat gives logical lane
*l* (0 to 31) the lane word {byte *l*\ +32, byte *l*}.

In x16, flit byte *b* is carried by logical lane *b* mod 16. Each beat is sent
in two cycles on logical lanes 0 to 15. Lane *l* gets {byte *l*\ +16, byte
*l*} in the first cycle and {byte *l*\ +48, byte *l*\ +32} in the second.
Logical lanes 16 to 31 are idle in x16.

Bit *i* of a lane word is sent in unit interval *i*, so the lower byte goes
first and bit 0 of each byte leads.

Scrambling and patterns
~~~~~~~~~~~~~~~~~~~~~~~

Each logical lane has a 23-bit LFSR with the polynomial
G(X) = X^23 + X^21 + X^16 + X^8 + X^5 + X^2 + 1. In each unit interval the
scrambling bit is ``state[22]``, and the state then shifts left by one with the
new bit 0 equal to
``state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]``.
A lane word is XORed bit by bit with the 16 scrambling bits of its 16 unit
intervals, so the LFSR advances 16 bits for every lane word sent or received.
In x16 that is twice per RDI beat, and the second word of a beat takes the 16
bits that follow those of the first. The LFSR does not advance in a cycle in
which the lane carries no word.

The LFSR of lane *l* is loaded with the seed of *l* mod 8 (UCIe Specification
r1.0, Chapter 4) when the lane is reseeded. The receive LFSRs are reloaded on
every entry to Active and the transmit LFSRs when the transmit side starts
(*Step order* under *Link training and link states*). Both are reloaded at the
start of every pattern phase.

.. list-table::
   :header-rows: 1

   * - *l* mod 8
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Seed
     - 1DBFBC
     - 0607BB
     - 1EC760
     - 18C0DB
     - 010F12
     - 19CFC9
     - 0277CE
     - 1BB807

The training pattern is the scrambled zero word: in a pattern phase every
logical lane sends its scrambling bits, one word per cycle, and every LFSR
advances each cycle.

Lane reversal and degrade
~~~~~~~~~~~~~~~~~~~~~~~~~

Logical lanes are placed on 32 lane positions. Reversal is applied at the
transmitter only. If the package reverses the module, transmit position *q*
arrives at the partner's receive position 31-*q*. Position *q* takes logical
lane *q*, 31-*q*, or the cross-half lane (15-*q* for *q* below 16, *q*-16
from 16):

.. list-table::
   :header-rows: 1

   * - Partner receives on
     - Not reversed
     - Reversed
   * - all 32 positions (x32)
     - *q* takes lane *q*
     - *q* takes lane 31-*q*
   * - positions 0 to 15 (x16, low half)
     - *q* below 16 takes lane *q*
     - *q* from 16 takes lane 31-*q*
   * - positions 16 to 31 (x16, high half)
     - *q* from 16 takes lane *q*-16
     - *q* below 16 takes lane 15-*q*

The x16 half is always named by the receiving die's positions. Positions that
carry no lane are idle.

Repair
~~~~~~

Positions are placed on 34 physical lanes. Physical lanes 16 and 17 are the
redundant pair. Without failures physical lane *p* carries position *p* below
16 and position *p*-2 from 18, and lanes 16 and 17 are idle.

Up to two failed physical lanes, *fa* and *fb* (given with valid bits, *fa*
below *fb* when both are valid), are repaired by shifting the lanes between a
failure and the centre one place toward it. A failure at 16 or below is a lower
failure, one at 17 or above an upper failure. For a physical lane *p* that has
not failed:

- lower candidate: *p* minus the number of lower failures below *p*, used if it
  is 15 or less;
- upper candidate: *p*-2 plus the number of upper failures above *p*, used if it
  is 16 or more;
- otherwise the lane is idle.

Exactly one candidate can apply to a lane. Below the centre a lane therefore
carries position *p*, *p*-1 or *p*-2, above it *p*-2, *p*-1 or *p*, and the
redundant lanes choose among three positions or idle.

Lane modes
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Mode
     - Lane words
     - Mapping
   * - idle
     - zero
     - none
   * - data
     - scrambled RDI beats
     - reversal, width and repair as trained
   * - pattern
     - scrambled zero word, every cycle
     - reversal and repair as trained, all 32 positions in any width
   * - lane ID
     - {8'hA5, *p*} on physical lane *p*, every cycle
     - none, unscrambled

A pattern passes through the repair shift in force, as data does, so that a
partner that sends its patterns through its own repair interoperates. The x32
placement of logical lanes on positions is used in every width, so the unused
half of an x16 link is compared as well. A physical lane that carries no
position (a failed lane, or a redundant lane not in use) is idle. The map in
force during the compare phases of MBTRAIN is always the one set in
MBINIT_REPAIR of the same training (*Lane map* under *Link training and link
states*).

Pattern and lane ID words are sent in groups of eight. When training leaves
either mode, the transmitter goes on in it until the number of words sent in
the mode is a multiple of eight, because the receiver counts flits from the
first word after its buffer flush. A reseed cycle sends no word and is not
counted.

Framing and forwarded clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tx_valid`` is 16'h0F0F in every cycle in which the physical lanes carry a
word (a data beat word, a pattern or a lane ID), and 0 otherwise. ``tx_rvalid``
is a copy of ``tx_valid``. ``tx_track`` is 16'h5555 while ``tx_clk_en`` is 1,
and 0 otherwise.

``tx_clk_en`` runs the forwarded clock. It is 1 in every cycle in which
``tx_valid`` is non-zero, and in pattern and lane ID modes throughout. It is
also 1 in the cycle after each data word, in every state, because the receiver
writes a word at the ``clk_rx`` edge after the one that samples it. In data
mode it stays 1 for CLK_IDLE cycles after the last cycle with a valid word, and
for at least that one cycle when CLK_IDLE is 0, and is then 0, unless
free-running mode is set in CONTROL, which holds it at 1. A burst followed by
idle is therefore delivered whole at every value of CLK_IDLE. The training
state machine holds it at 1 from
the start of mainband initialization until the transmit side starts in Active,
so the partner's receive side has a clock for the lane checks and for the
buffer flush on its own entry to Active. Once the transmit side has started no
valid word has yet been sent in data mode, so ``tx_clk_en`` can be 0 from that
cycle until the first beat unless free-running mode is set. It is 0 in reset,
SBINIT, L1 and L2, except in the first cycles after an exit from Active without
a stall, while the beats accepted before the exit are sent (see *Resets of one
domain*). For those beats it is 1 with their words and for at least one cycle
after the last of them, and for at most CLK_IDLE cycles (one when CLK_IDLE is
0).

``tx_lane_en[p]`` is 1 for every physical lane that carries a position in use:
all 34 in lane ID mode, the lanes in the mapping that the word is sent with in
data mode (the trained one, or after an exit from Active without a stall the
one in force when its beat was accepted), the
lanes that carry a position after repair in pattern mode (32, whatever the
width), none in idle mode.

Transmit pipeline
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Logic before it
   * - T1
     - RDI beat, 512 bits
     - none
   * - T2
     - logical lane, 32 x 16
     - x32 or x16 interleave, scrambling or pattern
   * - T3
     - lane position, 32 x 16
     - reversal and half select
   * - T4
     - physical lane output, 34 x 16, with valid and track
     - repair shift

``tx_data``, ``tx_valid``, ``tx_rvalid``, ``tx_track`` and ``tx_lane_en`` are
driven by registers. Transmit latency is counted from the ``clk_core`` edge
that accepts a beat to the edge at which the electrical PHY samples the beat's
first lane word: 4 cycles in x32. In x16 the second word follows one cycle
later, 5 cycles after acceptance.

Receive data path
-----------------

Capture and lane buffer
~~~~~~~~~~~~~~~~~~~~~~~

``rx_data``, ``rx_valid`` and ``rx_rvalid`` are registered on ``clk_rx`` (stage
W). The valid word is ``rx_rvalid`` if use of the redundant valid is set in
CONTROL, else ``rx_valid``. A valid word equal to 16'h0F0F marks a cycle in
which the lanes carry lane words. While the buffer is open, any other non-zero
valid word is a valid-pattern error: the lane words are not written, and bit 1
of ERROR is set.

The lane words of each marked cycle are written at the next ``clk_rx`` edge
into one entry of the lane buffer, nine 64 x 64 register files written
together. Buffer *k* (0 to 7)
holds physical lanes 4\ *k* to 4\ *k*\ +3 (lane 4\ *k*\ +*j* in bits
16\ *j*\ +15 to 16\ *j*). Buffer 8 holds lane 32 in bits 15 to 0, lane 33 in
bits 31 to 16, and the entry's tag: its number within the flit in bits 34 to
32, and bit 35 set on the flit's last entry. A flit is 4 entries in x32 and 8
in x16 (two per RDI beat), counted from the first word after the buffer was
opened. The buffer holds 16 flits in x32 (64 entries).

Lane words that arrive while the buffer is full are dropped and set bit 0 of
ERROR (overflow). Overflow is the only buffer error.

While flits are delivered (RDI state Active), the first lane words that are
not written, for a valid-pattern error or an overflow, close the buffer until
its next flush, because a dropped entry would shift every later flit. The flit
that held them is not completed and is lost, later words are not written, and
training retrains the link (see *Retrain*). Flits stored
whole before the error are delivered until the retrain leaves Active, and a
flit not yet read by then is lost with the retrain. Outside Active a
valid-pattern error drops only its own cycle's words.

The read side starts a
flit only when the flit's last entry is stored, as the write pointer passed
through its synchronizer shows, and then reads the flit's entries on
consecutive cycles. A short burst followed by idle is therefore delivered
whole. A tag that does not match its position in the flit sets bit 1 of ERROR.

The write pointer counts groups of four entries (5 bits, Gray coded), since every
flit starts on a group boundary. It is registered on ``clk_rx`` after the
write and passes two ``clk_core`` flops. The read of a flit's first entry is
issued at the next ``clk_core`` edge (stage R0) if no flit is being read.

Opening the lane buffer
~~~~~~~~~~~~~~~~~~~~~~~

Nothing on the lanes marks the start of a flit, so the buffer must start to
count words while the partner's lanes are idle. Training opens the buffer with
a flush at three points. At each of them the partner has stopped its mainband
and sends no word before this die's answer reaches it over the sideband.

.. list-table::
   :header-rows: 1

   * - Point
     - Pulse from training
   * - answer to LANEID_START
     - ``laneid_start``
   * - answer to COMPARE_START
     - ``compare_start``
   * - answer to the partner's LINKINIT (entry to Active)
     - ``rx_reseed``

A flush empties the buffer, clears the flit count and starts both pointers at
0. It needs ``clk_rx``, which the partner forwards at each of these points
(training section, "Mainband controls"), and completes within 20 ``clk_core``
cycles. The answer needs at least 96 ``clk_sb`` cycles (480 ns) to reach the
partner.

A reset of ``clk_rx`` or ``clk_core`` closes the buffer. A closed buffer drops
every lane word, sets no ERROR bit and delivers nothing, and it stays closed
until training opens it at the next point. The partner goes on sending until
it learns of the reset over the sideband, and none of those words is written,
so the flit count starts in step at the next point. The exception is a reset
of ``clk_rx`` during a lane ID check or a compare phase, after which the
buffer opens as soon as its flush completes, so that the check gets its words
(see *Receive reset during a check*).

``rx_ready`` is 1 while the receive domain is out of reset and its last flush
has completed, whether the buffer is then open or closed.

Remap and reassembly
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Logic before it
   * - R0
     - read address, common to the nine buffers
     - flit start
   * - R1
     - read data, 34 x 16 and tag
     - buffer read (about 250 ps)
   * - R2
     - logical lane, 32 x 16
     - repair undo and half select
   * - R3
     - RDI output
     - descrambling, x16 beat merge

The receiver applies no reversal. Its repair undo is the inverse of the
transmit repair mapping for the receive failures, and in x16 logical lane *l*
comes from position *l* (low half) or *l*\ +16 (high half). Each logical lane
has a descrambling LFSR equal to the transmitter's, reseeded on every entry to
Active, which advances 16 bits for every lane word delivered (twice per beat in
x16). Words read outside Active (patterns and lane IDs) do not advance it.

Receive latency is counted from the ``clk_core`` edge at which the buffers
sample the read address of a beat to the edge at which the adapter samples that
beat on ``pl_data``: 4 cycles in x32, and 5 in x16, where R3 waits for the
second word of a beat.

Pattern compare and lane ID check
---------------------------------

The compare reads the 34 physical lanes at R1, before the repair undo, so that a
failure is found by its physical number. The partner sends the pattern
through its repair shift in force, on all 32 positions (see *Lane modes*), so
physical lane *p* carries the position that the receive map (``rx_fail_a``,
``rx_fail_b``) gives it, whatever the width. The reference of lane *p* is the
LFSR seeded for that position mod 8. With lane 5 failed, for example, lanes 6
to 16 carry positions 5 to 15, and the reference of lane 6 has the seed of
position 5. A lane that carries no position (a failed lane, or a redundant
lane not in use) is masked: its error counter stays at 0 and it never fails.

There are ``COMPARE_LANES`` compare units (17 to 34). With 34 one phase
covers every lane. With fewer, lanes 0 to ``COMPARE_LANES``-1 are compared in
phase 0 and the rest in phase 1, each phase on a fresh pattern. A phase starts
when training starts it, clears the error counters of its lanes and reseeds
their references. It then compares the number of lane words in COMPARE (a
multiple of 8). Each word that differs from the reference in any bit adds 1 to
the lane's error counter, which saturates at 255. A lane fails when its counter
exceeds the error limit in COMPARE. The counters stay readable in ERR_COUNT
until the next compare.

The lane ID check compares 16 lane words: physical lane *p* matches when every word
is {8'hA5, *p*} and is swapped when every word is {8'hA5, 33-*p*}. More
swapped lanes than matching ones means that the module is reversed.

Receive reset during a check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of ``clk_rx`` in the middle of a lane ID check or a compare phase does
not restart the check. The lane buffer is flushed and opens again as soon as
the flush completes, and the check goes on with the words written after that
until it has read all of its words. Training answers LANEID_RESULT or
COMPARE_RESULT when the check ends, as without the reset, and does not
retrain. The partner sends its lane IDs or its pattern until that answer, so
the check always gets its words.

The reset loses a run of the partner's words:

- the words in the buffer that have not been read when the core side sees the
  receive domain in reset,
- the words that arrive while the receive domain is in reset,
- the words that arrive after it leaves reset until the flush completes.

How many words that is depends on where the reset falls within a flit and on
the crossings of the reset and of the flush handshake, and it is not
specified. The buffer drops words without an error while it is closed, so bit
1 of ERROR is not specified for the words around the reset either. After the
flush the buffer is empty and counts flits from the first word written after
it, so the flit count is out of step with the partner's words. Neither check
depends on it, and the next opening point puts it back in step.

.. list-table::
   :header-rows: 1

   * - Check
     - Result after the reset
   * - lane ID check
     - As without the reset. In lane ID mode every word of a lane is the same,
       so the lost words change nothing.
   * - compare phase
     - The references are not reseeded, so after the lost words the reference
       of every lane is out of step with its pattern. Each word compared after
       the reset then counts as an error, unless it equals its reference by
       chance. The error counter of each lane of the phase holds its errors
       from before the reset plus one for nearly every word compared after
       it, up to 255, and the lane fails when that exceeds the error limit.
       With the default limit of 0 every lane of the phase that carries a
       position fails if a single word is compared after the reset.

The words that the reset loses are left free because no result that you can
rely on depends on them. A lane ID check gets the same result whichever words it reads. The
counts of a compare phase depend on how many words the phase compares after
the reset, which is set by where the reset falls and not by how many words it
loses, and they measure the reset rather than the lanes. Do not use
ERR_COUNT of the lanes of such a phase, or the failures in its
COMPARE_RESULT, as a measure of the lanes. The partner's requester takes
those failures as real and repairs or degrades around them, or goes to
TRAINERROR when no region has at most two failed lanes (*Lane map* under
*Link training and link states*). The counters are meaningful again after
the next compare phase that compares their lanes without a reset, which
clears them at its start. If you reset ``clk_rx`` during training, retrain
once the link is Active (CONTROL bit 8 or ``lp_state_req`` = Retrain), or
request Active after TRAINERROR, so that the lane map is chosen again from
fresh lane ID and compare results.

Resets of one domain
--------------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the domain
     - Seen by the rest
   * - ``rst_core_n``
     - RDI ports idle (``pl_trdy`` and ``pl_cfg_rdy`` as in *Clocks and
       resets*), training to RESET, registers to their reset values
     - lane buffer closes until the next lane ID check, and both sideband
       queues flush; the partner sees the sideband restart and retrains from
       RESET
   * - ``rst_rx_n``
     - capture and write side cleared
     - lane buffer flushes and stays closed until training opens it; in
       Active the link retrains; during training the first mainband receive
       step waits for the flush
   * - ``rst_sb_n``
     - serializer and deserializer cleared, sideband idle
     - both sideband queues flush; training goes to RESET and the link
       retrains from SBINIT

After any one-domain reset the asynchronous FIFOs that cross it flush both
pointers in a handshake before they accept again. A port whose logic is in
reset accepts nothing.

When training leaves Active without a stall (to RESET on a sideband restart,
or to TRAINERROR), the beats accepted before the exit are still sent, each
with the lane map (width, reversal and repair) in force when it was accepted,
and ``tx_clk_en`` runs on for them as given in *Framing and forwarded clock*.
The partner delivers each flit of them whose four beats were all accepted, and
never a flit that this die's adapter did not send. The partner drops a flit
of which only some beats were accepted, because the flit is not completed in
its lane buffer before the retrain flushes it.

A reset of ``clk_core`` loses the beats accepted in the last 4 cycles (5 in
x16) up to the edge at which ``pl_trdy`` falls. Beats that the partner sends
until it sees the sideband restart, or until it stalls after a reset of
``clk_rx``, are lost as well. A reset of ``clk_rx`` alone in Active ends the
flit being delivered by the fourth rising edge of ``clk_core`` after
``rst_rx_n`` falls, while the state is still Active, and the adapter must
discard it. No
later beat is delivered until the link is Active again after the retrain,
because the lane buffer stays closed (see *Opening the lane buffer*).

.. include:: training.rst

.. include:: sideband.rst

.. include:: registers.rst

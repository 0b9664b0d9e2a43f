Sideband and configuration interface
------------------------------------

The sideband carries messages between the two dies on one wire each way,
serialized on ``clk_sb``. A message is a 64-bit header and, when the header
says so, 32 or 64 bits of data. Messages come from three sources on
``clk_core``: training, the registers (completions for the partner) and the
adapter on the RDI configuration interface (``lp_cfg``). The router puts them
into the transmit queue, and the serializer sends them when the partner has
room for them. Received messages go through the receive queue, and the router
hands each one to training, to the registers or to the adapter on ``pl_cfg``.
Each queue is divided into three rings, for training messages, completions and
requests, so that a class of messages that cannot move never holds up another.

Header
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [7:0]
     - code
   * - [15:8]
     - sub-code
   * - [31:16]
     - info
   * - [37:32]
     - request credits returned to the receiver of this message (0 to 16)
   * - [38]
     - data present
   * - [39]
     - data is 64 bits (with bit 38 set), else 32 bits
   * - [47:40]
     - tag
   * - [51:48]
     - training credits returned (0 to 8)
   * - [55:52]
     - completion credits returned (0 to 8)
   * - [56]
     - remote
   * - [63:57]
     - reserved, 0

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Use
   * - 8'h01
     - SBINIT_REQ
     - sideband initialization, built and consumed by the sideband unit
   * - 8'h02
     - SBINIT_RSP
     - sideband initialization, built and consumed by the sideband unit
   * - 8'h03
     - CREDIT
     - credit return without data, built and consumed by the sideband unit
   * - 8'h10
     - TRAIN_REQ
     - training request
   * - 8'h11
     - TRAIN_RSP
     - training response
   * - 8'h40
     - CFG_RD
     - register read (info = byte address)
   * - 8'h41
     - CFG_WR
     - register write (info = byte address, data[31:0] = value)
   * - 8'h42
     - CFG_CPL
     - register completion
   * - 8'h50
     - ADAPTER
     - adapter message, passed through unchanged

The PHY writes the three credit fields (bits 37 to 32 and 55 to 48) of every
message that it sends and clears them in every message that it delivers, so
the fields you give on ``lp_cfg`` or ``train_out`` are ignored and the fields
you receive are 0. 32-bit data is sent with bits 63 to 32 at 0 whatever the
source gave.

Framing
~~~~~~~

Each 64 bits of a message is a packet. The header packet goes first and the
data packet, if any, follows. A packet is sent on ``sb_tx_data`` bit 0 first,
one bit per ``clk_sb`` cycle, with ``sb_tx_valid`` at 1 for its 64 cycles.
Every packet is followed by 32 cycles with ``sb_tx_valid`` and ``sb_tx_data``
at 0, so a message takes 96 cycles without data and 192 with data. The next
message can start in the cycle after the gap. Both outputs are driven by
flops. After a reset of ``clk_sb`` the serializer waits 32 cycles before its
first packet, so a packet cut short by the reset is still followed by a gap.

The receiver registers ``sb_rx_data`` and ``sb_rx_valid`` once and frames each
packet as a run of exactly 64 cycles with ``sb_rx_valid`` at 1. The length of
the gap is not checked. The following are framing errors:

- a run of ``sb_rx_valid`` of any length other than 64,
- a header with bit 38 set whose data packet does not start within 64 cycles
  after the end of the header.

The message being received is dropped, and ``link_error`` pulses for one
``clk_core`` cycle, which also sets bit 2 of the ERROR register. The pulse
crosses to ``clk_core`` in a request and acknowledge handshake. An error is
merged into the pulse of an earlier one when it comes at most three ``clk_sb``
cycles after the error that raised that pulse, or in the cycle right after
another merged error. Any other error gives a pulse of its own. The receiver then waits
for a header again. After a reset of ``clk_sb`` the receiver frames packets
only from the first cycle with ``sb_rx_valid`` at 0, so the rest of a packet
cut by the reset is ignored and is not a framing error.

Queues
~~~~~~

The transmit queue is written on ``clk_core`` and read on ``clk_sb``, and the
receive queue the other way round. Each holds 32 messages in three 32x46
register files, and its addresses are divided into three rings. The ring of a
message is given by its code, in the same way on both dies, and each ring has
its own credits:

.. list-table::
   :header-rows: 1

   * - Ring
     - Codes
     - Source on the sending die
     - Entries and credits
     - Addresses
   * - training
     - TRAIN_REQ, TRAIN_RSP
     - training (``train_out``)
     - 8
     - 0 to 7
   * - completion
     - CFG_CPL
     - register completions for the partner
     - 8
     - 8 to 15
   * - request
     - CFG_RD, CFG_WR, ADAPTER and every other code
     - adapter messages from ``lp_cfg``
     - 16
     - 16 to 31

Training must send only TRAIN_REQ and TRAIN_RSP, because the receiver files a
message by its code and returns its credit in that ring. An entry has 138
bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Content
   * - [63:0]
     - header
   * - [127:64]
     - data, bits 63 to 0
   * - [129:128]
     - receive queue only: destination (0 training, 1 registers, 2 adapter, 3
       discard), decoded from the code on ``clk_sb``
   * - [137:130]
     - 0

Each ring has its own write and read pointers, which cross in Gray code
through two-flop synchronizers. The registers that launch them are
``write_gray_q`` and ``release_gray_q`` in ``g_ring[0]`` to ``g_ring[2]`` of
each queue. The write side writes one message per cycle into the ring that the
router selects, and reports each ring full on its own. The read side reads an
entry from the RAM into an empty head register, one read per cycle with the
training ring first, and advances ``release_gray_q`` only when the head is
popped, so the space that the write side sees is freed by the pop. The receive
queue has a head register for each ring, so a head that waits holds up only
its own ring. The transmit queue has one head register, because the
serializer sends one message at a time. It is filled only from a ring for
which a send credit is held, so the message in it can always be sent and
holds the other rings back for at most one message.

After a reset of either side, or when the sideband asks for a flush, the two
sides run a request and acknowledge handshake (``request_q``,
``acknowledge_q`` in ``u_write_flush`` and ``u_read_flush``). Both sides hold
their pointers at 0 and accept nothing until it completes: every ring of the
write side reads as full and the read side as empty.

Sideband initialization and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The handshake and the credit rules are those of *Sideband initialization and
credits* under *Link training and link states*, implemented in
``lphy_sb_init`` with the states FLUSH, QUIET, WAIT, LOADED and DONE. The
points below are what the implementation adds.

- DONE is split in two. Right after the handshake completes ``sbinit_start``
  is still seen at 1, so DONE is left on ``sbinit_start`` only after it has
  been seen at 0. ``sbinit_start`` must therefore stay 0 for at least three
  ``clk_sb`` cycles (15 ns) before it is raised again.
- A reset of the core side stops both queues, and a stopped queue takes the
  state machine to FLUSH from any state. FLUSH is also the reset state.
- On ``clk_core``, ``sbinit_done`` is the synchronized DONE and is held at 0
  until the receive queue has finished its flush handshake after a core
  reset. Without this the old session would show for a few cycles after the
  reset.
- A pending SBINIT_REQ is sent before a pending SBINIT_RSP. Both go before
  queued messages.

The serializer picks the next message when the previous one ends, in this
order:

.. list-table::
   :header-rows: 1

   * - Priority
     - Message
     - Condition
   * - 1
     - SBINIT_REQ
     - pending in the handshake
   * - 2
     - SBINIT_RSP
     - pending in the handshake
   * - 3
     - head of a transmit ring: training, then completion, then request
     - DONE and a send credit of that ring is held. Spends one credit of
       that ring.
   * - 4
     - CREDIT
     - credits are owed (DONE only)

A die holds send credits for each ring of the partner's receive queue: 8
training, 8 completion and 16 request credits, loaded together where the
handshake loads credits. A queued message or a CREDIT message carries in its
three credit fields every pop of each receive ring that has not yet been
returned, so a credit return never waits for queue space and never needs a
credit. Received credits are added to the send credits of their ring in DONE
only. Received messages other than SBINIT and CREDIT are written to the ring
of their code in DONE and dropped in every other state. A message that finds
its ring full is dropped and reported as a framing error would be. A partner
that keeps to the credits never causes it.

Router
~~~~~~

The router runs on ``clk_core``. It fills the transmit queue from three
sources, each into its own ring, and takes at most one message per cycle from
the sources whose ring has room, in this order:

#. training (``train_out``, while ``sbinit_done`` is 1),
#. register completions for the partner,
#. adapter messages from ``lp_cfg`` that go to the partner.

``train_out_rdy`` is 1 while the training ring of the transmit queue has room
and ``sbinit_done`` is 1. It does not depend on ``train_out_vld``.
``train_out`` and ``train_in`` are {data, header}, with the header in bits 63
to 0.

Each received message at the head of a receive ring is delivered by its
code:

.. list-table::
   :header-rows: 1

   * - Code
     - Destination
   * - TRAIN_REQ, TRAIN_RSP
     - training: ``train_in_vld`` for one cycle, always accepted, only while
       ``sbinit_done`` is 1 (the message waits otherwise)
   * - CFG_RD, CFG_WR
     - registers, whatever the remote bit. The completion goes back to the
       partner through the transmit queue.
   * - CFG_CPL, ADAPTER
     - adapter on ``pl_cfg``. The router chooses between the completion ring
       and the request ring one cycle ahead, and keeps the choice while a
       message is presented. A completion that has waited a cycle goes before
       an adapter message that is not yet presented.
   * - any other
     - discarded

Messages from the adapter on ``lp_cfg`` are sent by code and remote bit:

.. list-table::
   :header-rows: 1

   * - Code
     - Remote
     - Destination
   * - CFG_RD, CFG_WR
     - 0
     - local registers, completion on ``pl_cfg``
   * - CFG_RD, CFG_WR
     - 1
     - partner, through the transmit queue
   * - ADAPTER
     - either
     - partner, through the transmit queue
   * - any other
     - either
     - discarded (the slot and its credit are returned)

Messages leave each ring in order. A message at the head of a ring waits until
its destination can take it, and only the messages behind it in the same ring
wait too. Training takes every message. Completions and adapter messages wait
only for a credit on ``lp_cfg_crd``. A register request waits only for room in
the completion ring of the transmit queue, which the partner frees as its
adapter takes completions. No ring can therefore wait for itself through the
other die, and both dies can send register requests at any rate without
stopping training.

This holds only if you give a credit on ``lp_cfg_crd`` for every message that
you take from ``pl_cfg`` within a bounded time, whatever happens on ``lp_cfg``
and whether or not your own requests have completed. A pause, for example of
100 us, only delays completions and adapter messages by its length.

Register access
~~~~~~~~~~~~~~~

The router serves one register access per cycle. Each source, partner and
local, has one access in progress at a time, from the grant until its
completion has been handed on. When both sources have an access ready in the
same cycle, the partner's goes first and the local one is granted in a later
cycle. The access is presented on ``reg_vld``, ``reg_write``, ``reg_addr``
(info field) and ``reg_wdata`` (data bits 31 to 0, or 0 when a CFG_WR carries
no data) in the cycle after the grant, and the result is taken from
``reg_rdata`` and ``reg_error`` in the cycle after that. The register timing
is given in *Access timing* under *Registers*.

A completion has this header. Every other bit is 0.

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - code
     - CFG_CPL
   * - sub-code
     - copied from the request
   * - info bit 0
     - 1 for an unsupported address
   * - data present
     - 1 for a read, with the read data in bits 31 to 0 (32-bit data)
   * - tag
     - copied from the request
   * - remote
     - copied from the request (0 for a local access)

For a local read the first word of the completion is on ``pl_cfg`` six
``clk_core`` cycles after the last word of the request, when no other message
holds ``pl_cfg`` and the PHY holds a credit.

Configuration interface
~~~~~~~~~~~~~~~~~~~~~~~

The configuration interface has these ports, all on ``clk_core``:

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``lp_cfg[31:0]``, ``lp_cfg_vld``
     - input
     - message words from the adapter
   * - ``lp_cfg_crd``
     - input
     - one credit for a message on ``pl_cfg``
   * - ``pl_cfg[31:0]``, ``pl_cfg_vld``
     - output
     - message words to the adapter
   * - ``pl_cfg_crd``
     - output
     - one credit for a message on ``lp_cfg``
   * - ``pl_cfg_rdy``
     - output
     - the PHY side of the interface is running, driven by a flop

A message crosses the interface as 32-bit words, one per cycle with
``lp_cfg_vld`` (``pl_cfg_vld``) at 1:

.. list-table::
   :header-rows: 1

   * - Word
     - Content
     - Present
   * - 0
     - header[31:0]
     - always
   * - 1
     - header[63:32]
     - always
   * - 2
     - data[31:0]
     - header bit 38 set
   * - 3
     - data[63:32]
     - header bits 38 and 39 set

On ``lp_cfg`` you may leave cycles with ``lp_cfg_vld`` at 0 between the words
of a message. The next message starts with the next word after the last word
of a message. The PHY sends the words of a message on ``pl_cfg`` in
consecutive cycles and leaves at least one cycle between messages.

Both directions use message credits, and each cycle with the credit signal at
1 is one credit:

.. list-table::
   :header-rows: 1

   * - Direction
     - Rule
   * - ``lp_cfg``
     - The PHY has four message slots. ``pl_cfg_crd`` is 1 in the first four
       cycles with ``pl_cfg_rdy`` at 1, and then for one cycle for each
       message that leaves a slot, two cycles after the slot is freed. You
       may start a message only while you hold a credit. Words that arrive
       while all four slots hold complete messages are ignored.
   * - ``pl_cfg``
     - The PHY starts a message only while it holds a credit from
       ``lp_cfg_crd``. It holds none when ``pl_cfg_rdy`` rises and can count
       up to 15. Messages from the partner go before local completions.

Configuration interface across a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``pl_cfg_rdy`` falls at the third rising edge of ``clk_core`` after
``rst_core_n`` falls, the edge at which the PHY's registers take their reset
values, and rises at the fifth edge after ``rst_core_n`` rises (see
*Clocks and resets*). Every rise starts both directions afresh: the four
slots are empty, no message is in progress either way, and neither side holds
a credit of the other.

While ``pl_cfg_rdy`` is 0, ``pl_cfg_vld`` and ``pl_cfg_crd`` are 0, and the
PHY ignores ``lp_cfg_vld``, ``lp_cfg`` and ``lp_cfg_crd``. When you see it at
0 you must:

- drop the message that you are sending on ``lp_cfg`` if some of its words
  are still to be sent, and do not send them,
- drop every credit that you hold from ``pl_cfg_crd``,
- drop the message that you are receiving on ``pl_cfg`` if it is not
  complete,
- count the credits that you have given on ``lp_cfg_crd`` as spent,
- hold ``lp_cfg_vld`` and ``lp_cfg_crd`` at 0 until you see ``pl_cfg_rdy`` at
  1 again.

Once ``pl_cfg_rdy`` is 1 again, the PHY gives its four credits as in the
table above. Give the PHY one credit on ``lp_cfg_crd`` for each free slot of
your own receive buffer, then one for each slot that you free. The first word
that you send is the first word of a message.

A word or a credit that you send in the cycle before ``pl_cfg_rdy`` falls is
lost with the rest of the PHY's state, like the messages held in the slots
and the queues. A request can therefore go without its completion, and
you must send it again after ``pl_cfg_rdy`` rises if you still need it.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A partner access and a local access are ready in the same cycle
     - The partner access goes first. The local one follows in a later cycle.
   * - A write and a read of the same address in adjacent cycles
     - The access in the later cycle sees the earlier one: a read after a
       write returns the new value, a read before it returns the old value.
   * - An error event and a write that clears the same ERROR bit in one cycle
     - The bit stays set.
   * - Training, a completion for the partner and an adapter message are
       ready for the transmit queue in one cycle
     - Training first, then the completion, then the adapter message, each
       into its own ring. The others wait a cycle. A source whose ring is
       full does not hold up the others.
   * - A message from the partner and a local completion are ready for
       ``pl_cfg`` in one cycle
     - The partner message goes first.
   * - A completion and an adapter message from the partner become ready
       for ``pl_cfg`` in one cycle
     - The adapter message goes first, because the choice was made in the
       cycle before, when no completion waited. A completion that waits
       while an adapter message is presented goes next.
   * - SBINIT messages, a queued message and a credit return are ready in
       one cycle
     - As in the serializer table above.
   * - A reset of ``clk_sb`` or ``clk_core`` alone
     - Both queues are flushed and the messages in them are lost. The
       sideband restarts with SBINIT and the partner sees a restart.

Model checking of the rings
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The rings are checked with the Murphi model of the message protocol (*Model
checking* under *Link training and link states*). Besides training, each die
of the model has the three rings of both queues with their own credits, the
return of all three credit counts in every message, the partner register
access of the router with its one completion register, and an adapter that
keeps two reads of the partner's registers open and sends a new one as soon as
one completes. A completion can wait at the head of its ring for any number of
steps, which covers an adapter that holds back ``lp_cfg_crd`` for a while. The
model also checks that the credits of each ring add up and that, from every
reachable state, every open read can complete.

``make model`` checks four configurations:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Content
     - States
     - Time (1 thread)
   * - power
     - one power request, no register reads
     - 441,217
     - 37 s
   * - error
     - one timeout, no register reads
     - 652,730
     - 53 s
   * - registers
     - two reads open on each die, every ring 1 entry with 1 credit
     - 1,067,413
     - 141 s
   * - one_ring
     - as registers, with all classes in one ring as before DR-13. It must
       end in a deadlock.
     - 44,115
     - 3 s

These are the figures of run model-9439065, on one thread of a machine that
other jobs kept at a load of about 14. The whole run, with the four
compilations, took 5 minutes 36 seconds. Each configuration checks a state
and its mirror with the dies swapped once, and the model has no RESET state
of its own (*Model checking* under *Link training and link states*). The
registers configuration leaves out the following to stay within the time
limit:

- MBINIT_LANEID. Training goes from SBINIT straight to LINKINIT, whose
  exchange has the same shape. With MBINIT_LANEID the configuration runs far
  past the time limit.
- Resets, retrains, power requests and timeouts, which the first two
  configurations check without register reads.
- Register writes, adapter messages and local register accesses. A write
  waits and completes like a read. An adapter message waits in the request
  ring only for a credit on ``lp_cfg_crd``, as a completion does, and a local
  access uses no queue.
- The ``lp_cfg`` slots. A read enters the request ring directly.
- The priority of the router's sources and of the serializer's rings. The
  model lets them go in any order, so every order is checked.

In the one_ring configuration the model stops after 38 steps in a state in which
no rule can fire. Each die has granted the partner's first read, whose
completion waits for transmit space. Each adapter has put a second read into
the entry that this freed, and it has reached the partner's receive queue
behind the access in progress. Training has then put its LINKINIT request
into the last free transmit entry, and no die holds a credit.

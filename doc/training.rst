Link training and link states
-----------------------------

The training state machine (``lphy_train``, on ``clk_core``) brings the link
up, takes it through the power states and retrains it. Each die trains its own
transmit direction and helps the partner train the other one. For its transmit
direction a die is the *requester*: it sends requests, drives its transmit
lanes and decides reversal, repair and width. For its receive direction it is
the *responder*: it answers the partner's requests, runs the lane checks of its
receive path and applies the lane map that the partner chose. Both directions
train at the same time, and every step is a request and response on the
sideband.

Training states
~~~~~~~~~~~~~~~

The state is read in the LINK_STATUS register with the ``LT_*`` encodings of
``lphy_pkg``.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - What happens
     - Next state
   * - RESET
     - 0
     - ``sbinit_start`` is 0 for 32 cycles and then rises. The state is left
       when ``sbinit_done`` is 0, and at the latest 64 cycles after the rise.
     - SBINIT
   * - SBINIT
     - 1
     - ``sbinit_start`` is 1 until the sideband unit sets ``sbinit_done``.
     - MBINIT_PARAM
   * - MBINIT_PARAM
     - 2
     - Parameter exchange. The forwarded clock starts.
     - MBINIT_LANEID
   * - MBINIT_LANEID
     - 3
     - Lane ID check and reversal detection.
     - MBINIT_REPAIR
   * - MBINIT_REPAIR
     - 4
     - Lane map from the lane ID failures.
     - MBTRAIN
   * - MBTRAIN
     - 5
     - Pattern compare phases, final lane map, repair or degrade.
     - LINKINIT
   * - LINKINIT
     - 6
     - RDI bring-up, waits for ``lp_state_req`` = Active.
     - ACTIVE
   * - ACTIVE
     - 7
     - Data transfer.
     - L1, L2, RETRAIN
   * - L1
     - 8
     - Lanes idle, forwarded clock stopped.
     - RETRAIN
   * - L2
     - 9
     - Lanes idle, forwarded clock stopped.
     - RESET
   * - RETRAIN
     - 10
     - Retrain handshake.
     - MBINIT_LANEID
   * - TRAINERROR
     - 11
     - Training failed or the adapter reported a link error.
     - RESET

A state change caused by a reset, a sideband restart, a timeout or an error is
described in its own section below. A reset of ``clk_core`` puts the machine in
RESET. In every state from MBINIT_PARAM to RETRAIN, ``sbinit_done`` at 0 takes
the machine to RESET at once, except in L1 and L2. There it raises
``pl_clk_req`` and goes to RESET once ``lp_clk_ack`` is 1 or ``lp_state_req``
is Active.

Training messages
~~~~~~~~~~~~~~~~~

Training uses two sideband codes, TRAIN_REQ (8'h10) and TRAIN_RSP (8'h11). The
sub-code names the request, and a response carries the sub-code of the request
it answers. Training builds the header with the credits field, the tag and the
remote bit at 0 (the sideband unit fills in the credits). A message without
data has bits 38 and 39 at 0. The two responses that carry data have both bits
at 1 and 64 bits of data, of which bits 63 to 34 are 0. The sideband unit
delivers each received TRAIN_REQ and TRAIN_RSP on ``msg_in`` as {data, header}
for one cycle with ``msg_in_vld``.

.. list-table::
   :header-rows: 1

   * - Sub-code
     - Name
     - Sent in
     - Request info
     - Response info
     - Response data
   * - 8'h01
     - PARAM
     - MBINIT_PARAM
     - 0
     - [5:0] responder's ``COMPARE_LANES``
     - none
   * - 8'h02
     - LANEID_START
     - MBINIT_LANEID
     - 0
     - 0
     - none
   * - 8'h03
     - LANEID_RESULT
     - MBINIT_LANEID
     - 0
     - [0] reversed
     - [33:0] failed lanes
   * - 8'h04
     - REPAIR_APPLY
     - MBINIT_REPAIR
     - lane map
     - 0
     - none
   * - 8'h05
     - COMPARE_START
     - MBTRAIN
     - [0] phase
     - [0] phase
     - none
   * - 8'h06
     - COMPARE_RESULT
     - MBTRAIN
     - [0] phase
     - [0] phase
     - [33:0] failed lanes
   * - 8'h07
     - TRAIN_APPLY
     - MBTRAIN
     - lane map
     - 0
     - none
   * - 8'h08
     - LINKINIT
     - LINKINIT
     - 0
     - 0
     - none
   * - 8'h09
     - PM_L1
     - ACTIVE
     - 0
     - 0
     - none
   * - 8'h0A
     - PM_L2
     - ACTIVE
     - 0
     - 0
     - none
   * - 8'h0B
     - RETRAIN
     - ACTIVE, L1, RETRAIN
     - 0
     - 0
     - none
   * - 8'h0C
     - ERROR
     - entry to TRAINERROR
     - 0
     - never answered
     - none

Info bits that the table does not name are 0. Failed lanes are given as a bit
per physical lane of the responder (bit *p* set when lane *p* failed).
COMPARE_RESULT(1) gives the lanes failed in both phases. The lane
map in the info field of REPAIR_APPLY and TRAIN_APPLY is also given in the
responder's physical lane numbers:

.. list-table::
   :header-rows: 1

   * - Info bits
     - Field
   * - [1:0]
     - width, named by the responder's positions: ``WIDTH_X32`` = 0,
       ``WIDTH_X16_LOW`` = 1, ``WIDTH_X16_HIGH`` = 2
   * - [7:2]
     - first failed lane *fa*
   * - [8]
     - *fa* valid
   * - [14:9]
     - second failed lane *fb*, above *fa*
   * - [15]
     - *fb* valid

Step order
~~~~~~~~~~

The requester sends one request and waits for its response before it sends
the next. The responder answers every request of the partner once the
condition in the table below holds, and it never has more than one request
waiting. When a die is both sending a response and a request, the response goes
first. A die moves from one step to the next when both of its halves are done: it has
received the response to the last request of the step, and the router has
accepted its response to the partner's last request of the step. The partner
sends its first request of the next step only after it has received that
response, and messages arrive in order, so the request never arrives early.
It can arrive right behind the partner's last response, though, so the move
must happen in the same cycle as the event that completes the step. The next
message is then handled in the new state.

.. list-table::
   :header-rows: 1

   * - State
     - Requester (own transmit direction)
     - Responder (partner's transmit direction)
   * - MBINIT_PARAM
     - Sends PARAM. From the response it keeps the number of compare phases,
       two if the partner's ``COMPARE_LANES`` is below 34, else one.
     - Answers PARAM at once.
   * - MBINIT_LANEID
     - Sends LANEID_START. On the response it sets ``tx_mode`` to lane ID and
       sends LANEID_RESULT. On that response it sets ``tx_mode`` to idle and
       ``tx_reversed`` to the reversed bit, and keeps the failed lanes.
     - Answers LANEID_START once ``rx_ready`` is 1, in the cycle after it
       pulses ``laneid_start``. Answers LANEID_RESULT once ``laneid_done`` has
       been seen since that pulse. Reversed is 1 when more bits are set in
       ``laneid_swap`` than in ``laneid_match``. A lane failed when neither its
       match nor its swap bit is set.
   * - MBINIT_REPAIR
     - Chooses the lane map from the lane ID failures (see below), sets its
       transmit map and sends REPAIR_APPLY. If no map is possible it goes to
       TRAINERROR instead.
     - Answers REPAIR_APPLY at once and sets ``rx_width``, ``rx_fail_a`` and
       ``rx_fail_b`` from it.
   * - MBTRAIN
     - For each compare phase *n*, sends COMPARE_START(*n*). On the response it
       pulses ``tx_reseed`` for one cycle, sets ``tx_mode`` to pattern in the
       next cycle and sends COMPARE_RESULT(*n*). On that response it sets
       ``tx_mode`` to idle and adds the failed lanes to the ones already known.
       After the last phase it chooses the final map, sets it and sends
       TRAIN_APPLY, or goes to TRAINERROR.
     - Answers COMPARE_START(*n*) in the cycle after it pulses
       ``compare_start`` with ``compare_phase`` = *n*. Answers
       COMPARE_RESULT(*n*) once ``compare_done`` has been seen since that
       pulse, with ``compare_fail``. Answers TRAIN_APPLY at once and sets the
       receive map from it.
   * - LINKINIT
     - Sends LINKINIT once ``lp_state_req`` is Active.
     - Answers LINKINIT once ``lp_state_req`` is Active.
   * - RETRAIN
     - Sends RETRAIN.
     - Answers RETRAIN at once.

The two directions start separately, so that no beat is sent before the
receiving die delivers. A die enters ACTIVE when it answers the partner's
LINKINIT: in the cycle of the answer it pulses ``rx_reseed``, and in the next
cycle ``pl_state_sts`` becomes Active and ``rx_deliver`` rises. Its transmit
side starts when the response to its own LINKINIT arrives, in LINKINIT or in
ACTIVE: it pulses ``tx_reseed`` in that cycle, and in the next cycle
``tx_mode`` becomes data and ``tx_accept`` rises. Until then ``pl_trdy`` is 0
although the state is Active. The partner answers a LINKINIT only as it starts
delivering, so a die that receives the response can send data at once, and
both scramblers start from their seeds on the first data word. A die sends no
PM request and starts no retrain of its own before its transmit side has
started. Messages that arrive in the first cycle of ACTIVE are handled as in
ACTIVE.

The requester sends the pattern or lane IDs from the response that starts a
check until the response that ends it. The responder arms its check before it
answers, so the partner's words reach an armed check. The pulse that arms a
check (``laneid_start`` or ``compare_start``) also flushes and opens the lane
buffer, and so does ``rx_reseed`` on entry to ACTIVE, because the partner's
lanes are idle at each of these answers (interface specification, "Opening
the lane buffer"). Between checks the lanes are idle, and a check counts only
words that carry the valid word, so idle cycles are not compared. Training
takes ``laneid_done`` and ``compare_done`` on their rising edge, so each can be
a one-cycle pulse or a level that falls when the next check starts.

Lane map
~~~~~~~~

The requester chooses a map from the set of failed lanes that it knows (the
lane ID failures in MBINIT_REPAIR, those and the compare failures in
MBTRAIN). It tries three regions of the responder's physical lanes in this
order and takes the first one that contains at most two failed lanes:

.. list-table::
   :header-rows: 1

   * - Region
     - Lanes
     - Width
   * - whole module (skipped when ``force_x16`` is 1)
     - 0 to 33
     - ``WIDTH_X32``
   * - low half
     - 0 to 17
     - ``WIDTH_X16_LOW``
   * - high half
     - 16 to 33
     - ``WIDTH_X16_HIGH``

The failed lanes inside the region, lowest first, become *fa* and *fb*. If no
region qualifies the requester goes to TRAINERROR. The APPLY message carries
the map in the responder's numbering. The requester converts it for its own
transmit map: when reversed, the partner's physical lane *p* is its own lane
33-*p*, so the order of *fa* and *fb* swaps, while the width code stays the same
because the half is always named by the receiving die.

Patterns pass through the repair shift in force, and the compare of each die
follows its receive map. The two dies agree on that map because it is the one
set in MBINIT_REPAIR of the same training: the requester sets its transmit map
before it sends REPAIR_APPLY, and the responder sets its receive map when it
answers it, before any COMPARE_START. A full training from RESET starts from
x32 with no failures, so a repair from before the reset is not kept. RETRAIN
keeps the old map in force through MBINIT_LANEID, where the lane IDs are sent
unmapped, and MBINIT_REPAIR then replaces it with a map chosen from the lane ID
failures of the retrain alone. A lane that was repaired only because of
compare errors is therefore compared again, and is repaired again in MBTRAIN
if it still fails.

Mainband controls
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - State
     - ``tx_mode``
     - ``tx_clk_run``
     - ``tx_accept``
     - ``rx_deliver``
   * - RESET, SBINIT, L1, L2, TRAINERROR
     - idle
     - 0
     - 0
     - 0
   * - MBINIT_PARAM to MBTRAIN, RETRAIN
     - idle, lane ID or pattern as above
     - 1
     - 0
     - 0
   * - LINKINIT
     - idle, data once the transmit side has started
     - 1
     - 0
     - 0
   * - ACTIVE
     - data once the transmit side has started
     - 1 until the transmit side has started, then 0
     - 1 once the transmit side has started, until a stall is acknowledged
     - 1

The forwarded clock runs in ACTIVE until the transmit side starts, because the
partner may enter Active after this die and then flushes its lane buffer on
this clock (interface specification, "Opening the lane buffer"). From the
start the transmit unit gates the forwarded clock itself. ``tx_width``,
``tx_reversed``, ``tx_fail_*`` and the ``rx_*`` map fields return to x32, not
reversed and no failures in RESET, and otherwise hold their last setting.

RDI state and status
~~~~~~~~~~~~~~~~~~~~

All RDI outputs of training are registered. The state codes are those of the
UCIe RDI:

.. list-table::
   :header-rows: 1

   * - Code
     - ``lp_state_req``
     - ``pl_state_sts``
   * - 0
     - NOP
     - Reset
   * - 1
     - Active
     - Active
   * - 4
     - L1
     - L1
   * - 8
     - L2
     - L2
   * - 9
     - LinkReset
     -
   * - 10
     -
     - LinkError
   * - 11
     - Retrain
     - Retrain
   * - 12
     - Disabled
     -

.. list-table::
   :header-rows: 1

   * - Training state
     - ``pl_state_sts``
   * - RESET, SBINIT
     - Reset
   * - MBINIT_PARAM to LINKINIT, reached from SBINIT
     - Reset
   * - MBINIT_LANEID to LINKINIT, reached from RETRAIN
     - Retrain
   * - ACTIVE (including the stall and the L1 or L2 handshake)
     - Active
   * - L1
     - L1
   * - L2
     - L2
   * - RETRAIN
     - Retrain
   * - TRAINERROR
     - LinkError

.. list-table::
   :header-rows: 1

   * - Output
     - Behaviour
   * - ``pl_inband_pres``
     - Set on entry to LINKINIT, cleared in RESET and TRAINERROR. It stays 1
       through L1, L2 and retraining.
   * - ``pl_trainerror``
     - 1 in TRAINERROR.
   * - ``pl_phyinrecenter``
     - 1 in SBINIT, MBINIT_PARAM to MBTRAIN and RETRAIN.
   * - ``pl_error``
     - One-cycle pulse on a rising edge of ``rx_valid_error`` (a
       valid-pattern or tag error) or ``rx_overflow`` in ACTIVE. Either error
       closes the lane buffer and starts a retrain (interface specification,
       *Capture and lane buffer*).
   * - ``pl_cerror``
     - Always 0. This PHY detects no correctable errors.
   * - ``pl_nferror``
     - One-cycle pulse on a rising edge of ``sb_link_error``.
   * - ``pl_stallreq``
     - 1 from a decision to leave ACTIVE until the state change is done.
   * - ``pl_speedmode``
     - 3'b011 (16 GT/s) at all times.
   * - ``pl_lnk_cfg``
     - Set on entry to ACTIVE, 3'b011 (x32) when both directions run x32 and
       3'b010 (x16) otherwise. 3'b000 in RESET.
   * - ``pl_clk_req``
     - 1 outside L1 and L2. In L1 or L2 it is 1 while a change caused by the
       partner waits for ``lp_clk_ack``.
   * - ``pl_wake_ack``
     - ``lp_wake_req`` delayed by one cycle. ``clk_core`` never stops inside
       the block, so no wake-up is needed.

``lp_state_req`` is acted on as follows, and other values are ignored:
Active in LINKINIT, L1, L2 and TRAINERROR, L1 or L2 in ACTIVE, and Retrain in
ACTIVE. ``lp_linkerror`` at 1 takes every state to TRAINERROR and holds it
there. ``lp_state_req``, ``lp_linkerror`` and ``lp_clk_ack`` pass one register
on entry, because they arrive late from the RDI pins, so training acts on them
one cycle after it samples them.

Active and the stall handshake
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ACTIVE the die decides to leave when the adapter requests L1 or L2, or when
a retrain starts (see below). It then raises ``pl_stallreq`` and waits for
``lp_stallack``, sets ``tx_accept`` to 0 in the cycle after it sees the
acknowledge, and waits for ``tx_empty``. Training reads ``tx_empty`` only from
the fourth cycle after ``tx_accept`` fell, so ``tx_empty`` may lag an accepted
beat by up to three cycles. Flits already accepted are sent whole.
``pl_state_sts`` stays Active during all of this.

A retrain then enters RETRAIN, and ``pl_stallreq`` falls. For L1 or L2 the die
sends PM_L1 or PM_L2 and waits, with ``pl_stallreq`` still 1, for two events:
the response to its own request and the partner's PM request, which it answers
at once. A partner's PM request that arrives earlier is kept and answered when
the die sends its own. The link enters L2 only when both dies asked for L2,
and L1 otherwise, so both dies reach the same state. On entry to L1 or L2
``tx_mode`` becomes idle, the forwarded clock stops and ``pl_stallreq`` falls.

Retrain
~~~~~~~

A retrain starts in ACTIVE on any of:

- a pulse of the retrain bit in CONTROL (``retrain``),
- ``lp_state_req`` = Retrain,
- a rising edge of ``rx_reset_seen`` (a reset of ``clk_rx`` alone),
- a rising edge of ``rx_overflow`` or ``rx_valid_error``,
- a RETRAIN request from the partner.

The stall handshake comes first. A RETRAIN request from the partner is
answered at once, in any part of ACTIVE. In RETRAIN the die sends its own
RETRAIN request, and moves to MBINIT_LANEID when it has its response and has
answered the partner's. Training then repeats lane ID, repair and compare with
the lane buffer flushed, and LINKINIT waits for the adapter to request Active
again. L1 is left the same way: ``lp_state_req`` = Active in L1 enters RETRAIN
at once, and a RETRAIN request from the partner in L1 raises ``pl_clk_req``,
is answered once ``lp_clk_ack`` is 1, and enters RETRAIN. L2 is left only
through RESET, when the adapter requests Active or when the partner restarts
the sideband.

A die stops delivering when it enters RETRAIN, while the partner can still be
sending the flits of its own stall, so beats in flight toward a die that has
left Active are lost. A PM request kept from ACTIVE is dropped when a retrain
starts and is never answered.

Collisions and unexpected messages
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both dies send their requests of a step at the same time in normal operation.
The cases where requests of different kinds meet are settled as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Both dies request L1 or L2 at once
     - Both requests are answered, L2 only when both asked for it.
   * - The partner asks for a retrain while this die waits for its PM response
     - Retrain wins. The die answers RETRAIN and enters RETRAIN. The partner
       drops the PM request that it receives in RETRAIN.
   * - A retrain cause of this die while its PM request is out
     - Ignored. The link enters L1 or L2, and an exit from L1 always retrains.
   * - A retrain cause during the stall for L1 or L2
     - Retrain wins, and no PM request is sent.
   * - Both dies start a retrain at once
     - Each answers the other's RETRAIN, as in normal operation.
   * - ERROR received from MBINIT_PARAM onward
     - TRAINERROR, without sending ERROR.

In every state from MBINIT_PARAM on, a message is expected only as follows:

- a request of the current state, in the order of the step, when no request of
  the partner is waiting,
- a response to the die's own request that is waiting,
- RETRAIN in ACTIVE and L1,
- PM_L1 or PM_L2 in ACTIVE, and in RETRAIN entered from ACTIVE until the
  partner's RETRAIN request arrives,
- ERROR.

Any other message is unexpected and takes the die to TRAINERROR. In RESET and
SBINIT the sideband unit delivers no message, and in TRAINERROR every message is
ignored.

Timeouts and TRAINERROR
~~~~~~~~~~~~~~~~~~~~~~~

A timer counts ``clk_core`` cycles from every state change in MBINIT_PARAM,
MBINIT_LANEID, MBINIT_REPAIR, MBTRAIN and RETRAIN, from the entry to ACTIVE
until the response to the die's own LINKINIT arrives, and from the PM request
in ACTIVE. The partner sent its own LINKINIT only with its adapter requesting
Active, so it normally answers at once, and the timer ends the wait when the
response never comes. When the count reaches the TIMEOUT register (default
8,000,000, which is 8 ms) the die goes to TRAINERROR. The timer does not run in RESET and SBINIT
(the partner may power up much later), in LINKINIT and during the stall (they
wait for the adapter), nor in L1 and L2.

On entry to TRAINERROR, except on a received ERROR, the die sends one ERROR
message so that the partner stops as well. A message that training was already
presenting on ``msg_out`` is completed first. The die stays in TRAINERROR until
``lp_linkerror`` is 0 and ``lp_state_req`` changes to Active from another
value while the die is in TRAINERROR, and then goes to RESET. The change to
Active and the fall of ``lp_linkerror`` may come in either order. An adapter that
keeps requesting Active must therefore drop its request (to NOP, for example)
after it sees LinkError. Without that rule the die left TRAINERROR in the next
cycle and never sent its ERROR. The sideband restart of the die then takes the
partner to RESET too. A sideband restart by the partner does not end
TRAINERROR, so the adapter always sees LinkError until it asks for Active.

Training after a one-domain reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link never waits for ``clk_rx`` before mainband training. The partner
forwards its clock from MBINIT_PARAM on, the receive domain leaves reset on
the first edges, and the first step that uses the receive path
(LANEID_START) waits for ``rx_ready`` under the timeout.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - This die
     - Partner
   * - ``rst_core_n``
     - Training to RESET. The sideband unit restarts SBINIT.
     - Its sideband sees the restart, ``sbinit_done`` falls, training to RESET.
   * - ``rst_sb_n``
     - The sideband unit restarts SBINIT, ``sbinit_done`` falls, training to
       RESET.
     - As for ``rst_core_n``.
   * - ``rst_rx_n`` in ACTIVE
     - ``rx_reset_seen`` starts a retrain. The lane buffer stays closed, and
       delivers nothing, until the answer to LANEID_START of the retrain.
     - Retrains on the RETRAIN request, and sends data until its stall ends.
   * - ``rst_rx_n`` in any other state
     - No change in state. The lane buffer stays closed until the next answer
       to LANEID_START, COMPARE_START or LINKINIT, except in the middle of a
       lane check, where it opens again at once. A retrain or training that
       follows waits for ``rx_ready`` at LANEID_START. A reset in the middle of
       a compare phase fails lanes in that phase (interface specification,
       "Receive reset during a check").
     - No change.

Sideband initialization and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Credits are link state. A die holds send credits for each ring of the
partner's receive queue (8 training, 8 completion, 16 request), spends one
of the message's ring for every queued message it sends, and gets them back as the
partner's core side pops messages. The receiver returns credits in the credits
field of its next queued message, or in a CREDIT message (8'h03, no data) that
the serializer builds without a queue entry when it has credits to return and
nothing else to send. SBINIT_REQ and SBINIT_RSP are built by the serializer
and consumed by the deserializer, without queue entries or credits. A pending
SBINIT message is sent before any queued message.

SBINIT_REQ and SBINIT_RSP carry two info bits, set from the sender's state when
the serializer builds the message. The credits field, tag and data bits are 0.

.. list-table::
   :header-rows: 1

   * - Info bit
     - Name
     - Meaning
   * - 0
     - EMPTY
     - The sender is in QUIET, WAIT or LOADED, so its receive queue holds
       nothing of this session and it drops every other message.
   * - 1
     - LOADED
     - The sender has loaded its send credits (LOADED or DONE).

The sideband unit runs one handshake state machine:

.. list-table::
   :header-rows: 1

   * - State
     - Behaviour
     - Leaves on
   * - FLUSH
     - Both queues are emptied, and send credits and credits to return are
       set to 0. Pending SBINIT messages are cancelled. Every received message
       is dropped or ignored.
     - queues empty and ``sbinit_start`` at 1: send SBINIT_REQ, go to QUIET
   * - QUIET
     - As FLUSH, for 1024 ``clk_sb`` cycles from the cycle in which that
       first SBINIT_REQ is queued for the serializer, which can be before it
       starts on the wire.
     - the end of the 1024 cycles: go to WAIT
   * - WAIT
     - Drops every message except SBINIT. Answers every SBINIT_REQ.
     - an SBINIT message with EMPTY at 1: load the credits of every ring, send SBINIT_REQ,
       go to LOADED
   * - LOADED
     - As WAIT.
     - an SBINIT message with LOADED at 1: go to DONE
   * - DONE
     - ``sbinit_done`` is 1. Messages are accepted and credits counted.
       Answers SBINIT_REQ with LOADED at 1.
     - SBINIT_REQ with LOADED at 0, or a rising edge of ``sbinit_start``:
       go to FLUSH

A die in QUIET, WAIT or LOADED sends SBINIT_REQ again every 1024 ``clk_sb``
cycles, counted in the same way from the cycle in which the last one was
queued. One message can move a die through more than one state, for example
an SBINIT_RSP with EMPTY and LOADED both at 1 received in WAIT loads the
credits and ends in DONE, after the SBINIT_REQ of the load has been queued.
A reset of ``clk_sb`` or ``clk_core`` enters FLUSH. Credit returns in a message
that is dropped are ignored, and send credits change only in LOADED and DONE.

These rules give the following properties, which the model below checks:

- A die counts as restarted exactly when its SBINIT_REQ with LOADED at 0
  reaches a die in DONE. A die in DONE has heard the partner's LOADED, which
  the partner sends only after all of its SBINIT_REQ with LOADED at 0, so a
  late retry can never look like a restart.
- A die loads credits only from a partner that is emptied and dropping, and
  it sends its first queued message only after its SBINIT_REQ with LOADED at
  1. The partner stops dropping exactly at that message, so no message is
  dropped after it has cost a credit, and no message of an old session is
  accepted.
- A die keeps retrying until it is in DONE, and a die in DONE answers every
  retry with LOADED at 1, so the partner always completes, whichever side
  stopped retrying first.
- QUIET covers the messages that the partner built before it learned of the
  restart. The first SBINIT_REQ reaches the partner within about 100 cycles,
  and anything the partner had started before then has arrived within about
  300 cycles. The QUIET time of 1024 cycles is that bound with margin. A die
  that ignores a fresh message in QUIET gets it again on the next retry.

Training holds ``sbinit_start`` at 0 for the first 32 cycles of RESET, raises
it, and holds it at 1 until it leaves SBINIT. A rising edge therefore always
follows at least 32 ``clk_core`` cycles at 0, which ``clk_sb`` sees. The
sideband unit in DONE restarts on that edge and must clear ``sbinit_done``
within 64 cycles of it. Training leaves RESET once ``sbinit_done`` is 0, so
SBINIT never takes a ``sbinit_done`` left over from the previous session. If
the handshake completes while training waits in RESET, training still leaves
after 64 cycles, because waiting for ``sbinit_done`` to fall would then hang
(``sbinit_done_in_reset`` below). On
``clk_core`` the router delivers a message to training, and accepts one from
it, only while ``sbinit_done`` is 1, and ``sbinit_done`` rises at least one
cycle before the first message is delivered. Training withdraws a message that
it presents when it enters RESET, and a message that it had queued before a
restart is flushed, never sent in the new session.

Model checking
~~~~~~~~~~~~~~

The message protocol of this section is checked with a Murphi model,
``model/murphi/training.m``. You run it with ``make model``, which needs the
Debian package ``rumur`` and gcc. ``model/murphi/run.sh`` generates and
compiles the verifier, checks four configurations and exits with 1 if any
finds an error or runs past its time limit of 240 s. ``MODEL_THREADS`` sets
the verifier's threads, 2 by default.

The model has two dies. Each has the sideband handshake state machine of the
previous section, a transmit and a receive queue of 2 entries with 2 credits,
credit returns in headers and in CREDIT messages, the router, and the training
state machine with its requester and responder halves. A die enters ACTIVE as
it answers the partner's LINKINIT and starts its transmit side on the response
to its own, as in *Step order*. A wire holds one message in each direction, so
up to five messages of one die can be on their way at once. The adapter
requests Active, L1 and L2 (both dies ask for L1 or L2 in any combination),
and a local cause can start one retrain. One die gets one reset, of ``clk_sb``
(with or without its last message cut short) or of ``clk_core``. A message
that a state does not expect is an error.

The two dies are a scalarset, so the verifier checks each state once together
with its mirror, the same state with the dies swapped. RESET is folded into
SBINIT: a die that enters RESET is in SBINIT at once. In the model RESET
allowed exactly what SBINIT allows and could always end, so as a state of its
own it only doubled the interleavings. Neither change leaves out a behaviour
of the design. The model can no longer show ``sbinit_done_in_reset`` below,
though, because it has no RESET that could wait for ``sbinit_done``.

The model checks that:

- every message is expected in the state that receives it, and every response
  answers the request that is open (ownership and order),
- no receive queue overflows and no sender gets more than its credits,
- send credits, messages on their way and credits to return add up to the
  credit count whenever both dies are in DONE,
- a die in DONE never accepts a message built before the partner's restart,
- both dies agree on L1 or L2,
- a die starts its transmit side only when the partner has left LINKINIT, so
  the partner delivers, and no PM or RETRAIN request reaches a die in ACTIVE
  before its transmit side has started,
- from every reachable state the link can come up to ACTIVE on both dies with
  both transmit sides started (this finds deadlock and livelock alike), and no
  state is stuck.

Cover properties make sure that each collision case is reached. A cover that is
never hit fails the run.

The configuration ``power`` has one power request and ``error`` one timeout,
and both take the retrain and the reset. The configurations ``registers`` and
``one_ring`` add register reads from both adapters. The states and times of
all four are in the table of *Model checking of the rings* under *Sideband and
configuration interface*. A timeout and a power request never meet in one
run: with both, run model-both reached 3,105,976 states in 274 s on one
thread, past the time limit. The model also leaves out the following, each
with its reason:

- MBINIT_PARAM, MBINIT_REPAIR and MBTRAIN. They are sequences of exchanges of
  the same shape as MBINIT_LANEID, which the model keeps with its two
  exchanges and both responder waits.
- The contents of messages (lane maps, results, parameters), register writes
  and adapter messages. Register reads from both adapters and their
  completions are modelled in the configurations ``registers`` and
  ``one_ring``, where they compete for the rings.
- Time. QUIET is modelled by its bound: a die leaves QUIET only after every
  message that the partner built before it received the die's first
  SBINIT_REQ has arrived. The timing argument for 1024 cycles is given in
  *Sideband initialization and credits*.
- ``lp_linkerror``, ``pl_clk_req`` and ``lp_clk_ack``, a reset of ``clk_rx``
  (it reaches training only as a local retrain cause, which the model has),
  and more than one reset.
- The clock-domain crossing of ``sbinit_start`` and ``sbinit_done``, which
  the model treats as immediate. The RESET timing above covers the crossing.

The model found two faults in the first version of these rules, and a run
without QUIET showed why QUIET is needed. Each is a testbench case, listed
below with the other cases that the model reached. The unit tests in
``tests/train`` already cover ``step_back_to_back`` (they fail when the step
moves one cycle late), ``retrain_meets_pm``, ``pm_l1_meets_l2`` (as
``l1_meets_l2``), the start of the transmit side in LINKINIT and in ACTIVE (as
``linkinit_split``) and the TRAINERROR exit. The unit tests
``pm_collision_l1`` and ``pm_collision_l2`` sweep the partner's PM request
over the cycles around the end of the stall, including the cycle in which the
die turns to send its own request, which the model does not resolve.

.. list-table::
   :header-rows: 1

   * - Case
     - What the model showed, and the fix
   * - ``sbinit_done_in_reset``
     - Training waited in RESET for ``sbinit_done`` to fall, but the sideband
       handshake could complete while it waited, and both dies stopped for
       good. RESET now ends after at most 64 cycles whatever ``sbinit_done``
       shows.
   * - ``step_back_to_back``
     - The partner's last response of a step and its first request of the next
       step arrive back to back. A die that moved one cycle after the event
       took the request as unexpected and went to TRAINERROR. The move now
       happens in the same cycle as the event.
   * - ``restart_stale_sbinit``
     - Without QUIET, a die that restarted heard the partner's SBINIT_REQ with
       EMPTY and LOADED built before the restart, went to DONE at once, and
       then counted a credit return of the old session (credit overflow).
   * - ``late_sbinit_retry``
     - An SBINIT_REQ with LOADED at 1 reaches a die in DONE. It is answered and
       nothing restarts.
   * - ``restart_in_active``
     - A ``clk_sb`` or ``clk_core`` reset of one die in ACTIVE with messages
       in both queues, which may cut the die's last message short on the
       wire. The partner restarts, and the link comes up again with full
       credits.
   * - ``credit_only_return``
     - A die returns credits in a CREDIT message while it has nothing queued.
   * - ``pm_both_at_once``
     - Both dies request L1 (or L2) in the same cycle.
   * - ``pm_l1_meets_l2``
     - One die requests L1 and the other L2. Both enter L1.
   * - ``retrain_meets_pm``
     - A RETRAIN request reaches a die that waits for its PM response. The
       partner drops the PM request in RETRAIN.
   * - ``retrain_both_at_once``
     - Both dies start a retrain, or both leave L1, in the same cycle.
   * - ``error_both_dies``
     - Both dies time out and send ERROR to each other.

A planted fault checks the runner itself. The sed script
``tests/cases/murphi_done_ignores_restart.sed`` makes a die in DONE answer an
SBINIT_REQ with LOADED at 0 instead of restarting:

.. code-block:: sh

   sed -f tests/cases/murphi_done_ignores_restart.sed model/murphi/training.m > build/fault.m
   model/murphi/run.sh build/fault.m

The liveness property then fails in both configurations and ``run.sh`` exits
with 1 (run model-fault). The earlier LINKINIT
rule, in which a die entered ACTIVE and started to send once both halves of
the step were done, fails the transmit start property in both configurations.

Design review findings
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Finding
     - How training covers it
     - Check
   * - DR-1, link never leaves RESET without ``clk_rx``
     - Nothing before MBINIT_LANEID uses the receive path, the forwarded clock
       runs from MBINIT_PARAM, and LANEID_START waits for ``rx_ready``.
     - every testbench run, whose partner forwards its clock only from
       mainband training, and unit test ``rx_ready_late``
   * - DR-4, credits lost across a one-domain reset or SBINIT retries
     - Credits are reloaded only through the handshake of *Sideband
       initialization and credits*.
     - model (both configurations), testbench ``restart_in_active`` and
       ``late_sbinit_retry``
   * - DR-12, ``pl_trdy`` in the cycle reset asserts
     - ``tx_accept`` is registered and falls with the reset, and the
       transmit unit gates ``pl_trdy`` with the synchronized reset.
     - testbench ``dr12_trdy_at_reset``
   * - ``clk_rx`` reset alone in ACTIVE
     - ``rx_reset_seen`` starts a retrain.
     - unit test ``rx_reset_retrain``, testbench ``rx_reset_in_active``
   * - DR-14, lane buffer restarts while the partner still sends
     - The answers to LANEID_START, COMPARE_START and LINKINIT open the lane
       buffer, at points where the partner's lanes are idle. A reset closes
       it until the next of them.
     - receive unit test (resets in Active, in a pattern phase and of
       ``clk_core`` with the partner sending)
   * - DR-18, compare and repair disagree after a retrain
     - Patterns pass through the repair shift set in MBINIT_REPAIR of the same
       training, and the compare follows the receive map.
     - transmit and receive unit tests (patterns through repair)

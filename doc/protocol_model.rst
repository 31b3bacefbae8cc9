dapitan_frm protocol model
==========================

The data link protocol of ``dapitan_frm`` is checked in Murphi with the Rumur model checker. Two models are kept. The message model (``model/message.m``) contains the host, the block with both hops and both holding buffers, and the cable far end, joined by lossy and corrupting links. It checks the end-to-end delivery of payload flits. The cycle model (``model/cycle.m``) contains one hop's transmitter cycle by cycle, with its in-flight table, replay buffer and read-ahead. It checks that the pipeline sends what the abstract transmitter of the specification sends, and that the replay buffer is used safely.

``model/run_models.sh`` generates every run in ``build/model/``, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it with 4 threads under ``timeout 300`` and a 3 GB limit on virtual memory (``ulimit -v``). The generated checker starts with an 8 MB state set and grows it as needed, and a run that reaches the limit fails. The largest run, ``msg_both``, peaked at about 630 MB resident. A run name on the command line selects runs. The script exits non-zero when a checker is missing, a build fails, a run times out, a run that must pass reports an error, or a run that must reproduce a known counterexample no longer reports it. It ends with the line ``N passed, N failed``.

Message model
-------------

The model has four data link endpoints on two hops.

.. list-table::
   :header-rows: 1

   * - endpoint
     - transmits
     - receives into
   * - 0, host
     - h2c payload from its source
     - its c2h sink
   * - 1, block host side
     - c2h, from the c2h holding buffer (``host_tx``)
     - the h2c holding buffer (``host_rx``)
   * - 2, block cable side
     - h2c, from the h2c holding buffer (``cable_tx``)
     - the c2h holding buffer (``cable_rx``)
   * - 3, cable far end
     - c2h payload from its source
     - its h2c sink

Each endpoint has the receive state of the specification (Receive rules: ``rx_next``, ``rx_last``, the explicit flag, the NAK flag, and ``ack_wire`` with hold-back) and the transmit state (Transmit rules: next sequence number, last acknowledged number, in-flight entries by sequence number modulo the window, replay pointer, the explicit-number flag, the repeated-NAK state and the replay count). An endpoint's acks and NAKs go out in the flits of its own transmitter, as the translator does in the block. Every step is atomic: one flit sent, one flit received (good, or corrupted and so received as bad), one timer expiry, or one link event.

The transmitter sends a replayed flit, else a new flit, else a NOP. The far ends may send a NOP while a new flit could go, because their source may be idle. The block's transmitter must send a new flit when its holding buffer holds one and the window has room. A payload flit carries an explicit number when it is the first payload flit of a session, the first of a replay, or the first after an ack moved a replay past flits that it had not sent or ended it early (in the model, whenever its number does not follow that of the previous payload flit sent). Otherwise it carries the NAK of ``ack_wire`` while the NAK flag is set, or the ack of ``ack_wire``. A NOP carries the ack or NAK.

The block's receiver stores into its holding buffer and starts hold-back when the buffer holds more than ``HOLD_THRESHOLD`` flits. The hold limit is an event that can happen at any time during hold-back and moves ``ack_wire`` to ``rx_next`` - 1. A block transmitter that reaches ``REPLAY_LIMIT`` replays in a row without ack progress restarts both hops. A restart discards both holding buffers and returns both block hops to their session-start values. Each far end returns to its session-start values when its link goes down, and the block starts a new session when both links are up again and both restart requests have fallen. Flits that reach the block outside a session are discarded.

.. list-table::
   :header-rows: 1

   * - constant
     - value
     - stands for
   * - ``WINDOW``
     - 2
     - ``IN_FLIGHT_ENTRIES``, at every transmitter
   * - ``SEQ_MOD``
     - 8
     - the 1024 of the 10-bit field, with behind meaning a distance of 1 to 3
   * - ``HOLD_SLOTS``
     - 2
     - the 32 holding-buffer slots
   * - ``HOLD_THRESHOLD``
     - 1
     - ``HOLD_THRESHOLD``
   * - ``REPLAY_LIMIT``
     - 2
     - ``REPLAY_LIMIT`` of the block's hops
   * - ``WIRE_SLOTS``
     - 1 or 2
     - flits on a link in one direction
   * - ``PAYLOADS``, ``C2H_PAYLOADS``
     - 1, 3 or 4
     - payload flits offered by each source in a session

A second start state begins in a session that has already carried five flits each way, so that sequence numbers wrap from 7 to 0 within a run (``START_WRAPPED``).

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - property
     - kind
     - meaning
   * - payload lost, duplicated, reordered or changed
     - assertion at each sink
     - each delivered payload is the next one that its source sent in the session (loss, duplication, order and payload identity)
   * - every payload sent and not delivered has an owner
     - invariant, in a session
     - each payload between its source and its sink is held by the host's or cable far end's in-flight entries, a holding buffer, or the block's in-flight entries
   * - every unacked flit is held for replay
     - invariant
     - every outstanding sequence number has a replay entry
   * - replay slot overwritten while unacked
     - assertion
     - a new flit never takes the entry of an outstanding flit
   * - in-flight limit, holding buffer size
     - invariants
     - no transmitter has more than ``WINDOW`` flits outstanding, and no buffer holds more than its slots
   * - ack names a flit that was never sent, duplicate outside the window, flit ahead outside the window
     - assertions
     - an ack, NAK or sequence number that the receiving state cannot place is an error
   * - h2c payload arrives, c2h payload arrives
     - liveness
     - from every reachable state a state is reachable in which the sink has taken every payload of the session
   * - deadlock
     - Rumur's stuttering deadlock check
     - every state has a transition to another state

Reading an undefined variable is an error in Rumur. Idle fields (an empty entry, the replay pointer outside a replay, ``rx_last`` while the explicit flag is set, ``ack_wire`` outside hold-back) are undefined, so the state stays small and a use of a stale field is reported.

Abstractions
~~~~~~~~~~~~

Time is not modelled. The replay timer, the end of the NAK window and the hold limit are events that the checker may take at any point where their condition holds, so every ordering of them against the traffic is covered. The replay timer may only expire outside a replay and when both directions of the hop are empty, which stands for ``REPLAY_TIMEOUT`` being longer than the hop's round trip. A NAK that starts a replay opens the NAK window, and the window can only end after flit n + 1 has been sent again in that replay.

The model leaves out DLLPs and their queues, the CRC and its incremental update (a flit is good or bad), beats, framing and ``tx_ready``, the register interface and counters. The far ends follow the block's own rules, except that they have no NAK window (every NAK that names a flit before outstanding ones starts a replay), no replay limit and no hold-back, and their sinks always have room. A NOP is only sent into an empty link, which delays acks but orders no flit differently. In the runs without c2h payload a corrupted flit on the c2h links is lost instead of being received as bad, because the flags that it would set change nothing when no c2h payload exists.

Runs
~~~~

A run with everything at once did not finish in five minutes, and neither did payload in both directions with two h2c payloads, or with one payload each way and the liveness pass. The message model is therefore checked as the following runs, which take about ten minutes together. No run has c2h payload together with a second flit on a link, the external restarts, more than one payload in a direction or the wrap start, and ``msg_both`` checks safety only.

.. list-table::
   :header-rows: 1

   * - run
     - h2c, c2h payloads
     - flits per link
     - restarts
     - states
     - time
   * - ``msg_h2c``
     - 4, 0
     - 1
     - replay limit
     - 2,017,023
     - 107 s
   * - ``msg_both``
     - 1, 1, no wrap start, no liveness
     - 1
     - replay limit
     - 8,809,945
     - 203 s
   * - ``msg_sessions``
     - 3, 0
     - 1
     - replay limit, either link down, ``CONTROL``
     - 1,067,235
     - 58 s
   * - ``msg_queue``
     - 3, 0
     - 2
     - replay limit
     - 3,187,596
     - 158 s

Times were measured with 4 threads on the project machine, while other work ran on it, and include the liveness pass where a run has one. ``msg_both`` is the closest to the five-minute limit. All four runs report no error with the rules of the specification as they stand, including those that cases 1 and 3 below led to.

Cycle model
-----------

The cycle model has one hop's transmitter and the receive side of the same hop only as a source of acks and NAKs. Each rule is one core cycle and chooses the cycle's inputs: an ack or NAK of any sequence number from the last acknowledged one to the last one sent, the replay timer (while flits are outstanding and no replay runs), the end of the NAK window, the commit of the holding buffer's head flit, and ``tx_ready``. A slot has 8 cycles. Cycle 0 is the slot boundary, cycle 1 starts the read-ahead for the next slot, and ``tx_ready`` low holds any of cycles 2 to 7 for one more cycle.

Two transmitters take the same inputs. The abstract transmitter follows the transmit rules with counters only. The pipeline has the in-flight table (a valid bit and a sequence number for each of ``WINDOW`` entries), the replay buffer written at slot (sequence number mod ``WINDOW``) on each new-flit slot, and the read-ahead address register. An ack or NAK input is the cycle in which it takes effect (the cycle that ends at the fourth ``core_clk`` edge after the edge that takes beat 7 of the flit that carries it), and it is applied after that cycle's slot decision. An input in cycle 0 therefore counts for the next slot, and an input in cycles 1 to 7 comes after the read-ahead has started.

Both transmitters choose the flit for a slot in cycle 1 of the slot before it. The pipeline then loads the read-ahead address with the replay pointer for a replayed flit, or checks the in-flight table for a new flit. At the boundary it drops the read-ahead and sends a NOP when the choice no longer holds. A replayed flit is dropped when the replay has ended or its pointer has moved off the read-ahead address, and a new flit is dropped when a replay has started. A new flit whose holding-buffer flit has not been committed also becomes a NOP, and a NOP choice stays a NOP. The replay pointer and the next sequence number do not move in a NOP slot, so the read-ahead of the following slot makes the new choice.

The abstract transmitter keeps its choice from cycle 1, and at the boundary it chooses again from its state at that point, with every ack, NAK and timer that has taken effect before it. It sends the boundary choice when the two agree and a NOP when they differ. The pipeline must send exactly the same kind of flit (replay, new or NOP) with the same sequence number. A flit that the pipeline sends is therefore always the one that the state at its boundary calls for, so a stale read-ahead flit is reported. A NOP where the choice has not changed is reported as well, because the abstract transmitter sends its flit there. A lost flit or one sent under a wrong number shows as a different sequence number at a later boundary or breaks the in-flight table checks. The model also records whether an ack, NAK or timer expiry has taken effect since cycle 1, and the abstract transmitter reports an error when its choice changes without one. A NOP in place of a flit is thus only accepted after a late change.

.. list-table::
   :header-rows: 1

   * - property
     - meaning
   * - pipeline differs from the abstract transmitter
     - both send the same kind of flit with the same sequence number at every boundary, NOP slots included
   * - slot choice changed with no ack, NAK or timer after the read-ahead
     - the abstract transmitter turns a slot into a NOP only after a late change
   * - replayed flit is not in the replay buffer
     - the replay buffer slot that a replay reads holds the flit of that sequence number
   * - replay-buffer slot overwritten while its flit is unacked
     - a new flit never goes to a slot whose in-flight entry is valid
   * - in-flight table lost an entry, in-flight table matches the outstanding flits
     - an ack frees exactly the valid entries up to its number, and the table holds exactly the outstanding flits
   * - every unacked flit is in the replay buffer, in-flight limit
     - invariants

The holding buffer offers five flits, and the model starts both at sequence number 1 and at 6, so that the numbers wrap. A session starts in cycle 1, at its first read-ahead. With ``FIX_READ_AHEAD`` set to 0 the model keeps the earlier pipeline, which reads ahead in cycle 1 but decides at the boundary, and a session then starts in cycle 0. The model leaves out the beats, the phase bit and the macro ports (a replay read is taken as complete at the boundary after the slot in which it starts, which the write-even, read-odd schedule gives), the CRC, the DLLP, the explicit-number choice (which the message model checks) and the replay limit. ``tx_ready`` low in cycles 0 and 1 is not modelled, so a stretched boundary or read-ahead cycle is left out.

.. list-table::
   :header-rows: 1

   * - run
     - states
     - time
   * - ``cyc_fixed``
     - 14,884
     - 1 s

``cyc_fixed`` passes with the NOP slot of the specification (``FIX_READ_AHEAD`` set to 1). The unfixed pipeline and the broken variants of the NOP slot are listed under Checks that fail.

Findings
--------

Each case is given as flits at the ports from the start of a session, with hop sequence numbers. P\ *n* is a payload flit, N a NOP, E\ *n* an explicit sequence number, A\ *n* an ack of *n* and K\ *n* a NAK of *n*. A testbench drives the far end's side of each port.

Case 1: an ack during a replay breaks implicit numbering
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An ack that arrives during a replay and frees the flit that the replay would send next makes the transmitter skip flits. Under the earlier rule, which gave explicit numbers only to the first payload flit of a session and the first flit of a replay, the next payload flit carried no explicit number, and the receiver numbered it ``rx_last`` + 1, which was no longer its number. The checker found this on the host hop, at sequence numbers 6, 7, 0 and 1 after the wrap start. From a session start the same trace reads:

#. The host sends P1 (E1) and P2 (A0) on ``host_rx``. The block stores both, ``rx_next`` is 3.
#. The host's replay timer expires before an ack of 2 has reached it (in a bench, hold ``host_tx`` acks back or corrupt the flits that carry them). The host sends P1 (E1), its first replayed flit.
#. The block sends N (A2) on ``host_tx``. The host takes the ack, frees 1 and 2, and the replay ends.
#. The block receives P1 (E1) as a duplicate, ``rx_last`` is 1.
#. The host sends P3 (A0) and then P4 (A0). The block numbers P3 as 2, a duplicate, and drops it. It numbers P4 as 3, stores it as flit 3 and acks 3.
#. The host frees P3. P4's data goes out on ``cable_tx`` in the place of P3, and P3 is lost.

The block's own transmitter follows the same rule, so the case applies on each hop with the block as the sender too. Transmit rules now give the next payload flit after such a skip an explicit number. With it the host sends P3 (E3) in step 6, the block stores it as 3, and the bench run ``model`` checks P3's data before P4's on ``cable_tx``. Run ``msg_case_ack_skip`` (``EXPLICIT_AFTER_SKIP`` set to 0) keeps the earlier rule and must still report the loss.

Case 2: the read-ahead is stale when an ack or NAK takes effect within the slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The replay buffer is read one slot ahead, so the address of the flit for a slot is fixed in the first cycle after the previous boundary. The specification takes the slot decision at the boundary with every ack and NAK that has taken effect before it, and it states no stall. An ack, NAK or timer expiry in cycles 1 to 7 of a slot can change which flit the replay must send, and the pipeline then has the wrong flit. Run ``cyc_case_read_ahead`` found:

#. The block sends P1 and P2 on ``cable_tx`` as new flits in two consecutive slots.
#. In cycle 1 of the next slot the read-ahead addresses flit 1, the oldest outstanding.
#. In cycle 7 the cable far end's A1 takes effect, and in the same cycle the replay timer expires. The replay starts from 2.
#. At the boundary the abstract transmitter sends P2 (E2), and the pipeline has only P1.

A K1 that takes effect in cycle 7 follows the same path in the model, because a NAK acts as an ack and then starts the replay. An ack that frees the read flit in the middle of a replay does the same. Sending the stale flit with its own number is harmless under the explicit-number rule of case 1 (the far end drops a duplicate), but giving it or the next flit the number that the abstract transmitter would use loses a flit. Smallest fix, in Transmit rules and Pipeline and latency: the choice for a slot (replay and which flit, new, or NOP) and the in-flight check are made in the first cycle of the previous slot, when its read-ahead starts, and an ack, NAK or timer expiry that takes effect later applies from the slot after. The commit at the boundary can only turn a new flit into a NOP. The row "Flits in both directions and acks crossing between the hops" of Requests that meet in the interface document changes to match. The reaction to an ack or NAK grows by at most one slot (8 cycles), which ``NAK_WINDOW`` and ``REPLAY_TIMEOUT`` cover.

The specification took a variant of this fix, which the RTL already had. A slot whose choice changes after the read-ahead has started carries a NOP flit, or the flit of the new choice when its first beats have been read ahead by the slot boundary, and the new choice applies from the following slot, so no stale flit is sent. The cycle model has this NOP slot (``FIX_READ_AHEAD`` set to 1), and ``cyc_fixed`` passes with it. Under this rule the slot of step 4 carries a NOP, since the timer of step 3 changed the choice after the read-ahead had started, and P2 (E2) goes out in the slot after it. Runs ``cyc_mutant_stale_replay`` and ``cyc_mutant_stale_new`` send the read-ahead flit in spite of the change and must fail, and so must ``cyc_mutant_extra_nop``, which turns a slot into a NOP after any late ack, NAK or timer. The earlier variant, which sent the stale flit with its own number, is no longer in the model. The bench run ``model`` covers the NOP slot on the cable hop.

Case 3: an implicit payload flit at session start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At session start the explicit flag is set and the NAK flag is clear. An earlier wording of rule 4 of Receive rules let a payload flit without an explicit number "keep" the NAK flag set, which left the flag clear in this state. The case arises when one hop's link comes up before the other. The host then starts its session and sends P1 (E1), which the block discards outside its session, and its next flit P2 (A0) reaches the block after the block's session has started. Without a NAK the host recovers only by its replay timer. Rule 4 now sets the NAK flag, and so does the model. The bench run ``model`` brings ``cable_link_up`` up after ``host_link_up`` and expects K0 on ``host_tx`` after P2.

Case 4: a flit that vanishes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Implicit numbering needs every payload flit to reach the receiver, good or bad. If the lane logic drops a flit without a trace, the next implicit flit takes the dropped flit's number. Run ``msg_case_vanish`` found: the host sends P6 (A5) and P7 (A5) after the wrap start, P6 vanishes, and the block stores P7 as flit 6 and forwards its data in the place of P6. From a session start the same happens with P1 (E1), P2 (A0) and P3 (A0) when P2 vanishes. The specification only says that a flit with a bad CRC, ``uncorr`` or broken framing is dropped. Smallest fix, in Receive rules and in the lane port table of the interface document: the lane logic delivers every received flit, with ``*_rx_uncorr`` set for one that it cannot correct, and never drops a whole flit. No bench run covers this case.

Decisions
~~~~~~~~~

The following readings were taken where the specification leaves a choice. None of them changes a safety result.

* Hold-back begins with ``ack_wire`` at ``rx_next`` - 1 after the flit whose store took the buffer above the threshold, so that flit is acknowledged.
* Replays in a row always start at the oldest outstanding flit, so a replay count needs no starting number. Any ack progress clears it and the repeated-NAK state.
* A slot's choice counts as changed when its kind changes or a replay would send another flit. A NOP choice stays a NOP when a late ack opens the window or a late timer starts a replay. A late ack that neither frees the read-ahead flit nor ends the replay, or a late NAK whose replay starts at the read-ahead flit, leaves the slot as it was.

Checks that fail
----------------

Each model has deliberately broken variants, selected by constants, that the checker must reject. ``run_models.sh`` runs them, and the unfixed cases above, as runs that must report their error. The state counts at which an error is found vary from run to run with the thread schedule, and the last measured ones are given.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - reported as
     - states
   * - ``msg_mutant_behind``
     - the receiver stores a flit behind ``rx_next``
     - payload lost, duplicated, reordered or changed
     - 2,754
   * - ``cyc_mutant_limit``
     - the pipeline allows ``WINDOW`` + 1 flits in flight
     - replay-buffer slot overwritten while its flit is unacked
     - 2,026
   * - ``cyc_mutant_stale_replay``
     - the pipeline sends the read-ahead replayed flit after a late ack, NAK or timer has changed the choice
     - pipeline differs from the abstract transmitter
     - 595
   * - ``cyc_mutant_stale_new``
     - the pipeline sends the planned new flit after a late NAK or timer has started a replay
     - pipeline differs from the abstract transmitter
     - 145
   * - ``cyc_mutant_extra_nop``
     - the pipeline turns a slot into a NOP after any late ack, NAK or timer, whether or not the choice changed
     - pipeline differs from the abstract transmitter
     - 34
   * - ``msg_case_ack_skip``
     - ``EXPLICIT_AFTER_SKIP`` set to 0
     - every payload sent and not delivered has an owner
     - 96,034
   * - ``msg_case_vanish``
     - ``VANISH`` set to 1
     - payload lost, duplicated, reordered or changed
     - 689
   * - ``cyc_case_read_ahead``
     - ``FIX_READ_AHEAD`` set to 0
     - pipeline differs from the abstract transmitter
     - 748

The check that the abstract transmitter's choice changes only after a late ack, NAK or timer has no run of its own. It was seen to fail once, on a copy of the model that never records a late input, where it reported its error after 67 states.

Known weaknesses
----------------

* Sizes are small (window 2, holding buffer 2, sequence numbers modulo 8). Every comparison in the model is a difference modulo ``SEQ_MOD``, so the behaviour does not depend on where a session's numbers stand, and the wrap start state covers the wrap itself.
* The payload count per session is bounded (4, 3 or 1 in a direction). A failure that needs more payloads than a run offers is not found. Case 1 needs four in one direction, so only ``msg_h2c`` can show it.
* ``msg_both``, the only run with payload in both directions, has one payload each way and no liveness pass, and it takes about 200 s of the 300 s limit, so a loaded machine can time it out.
* Liveness is checked with timer events that can occur at any time. It shows that from every state delivery of every payload is still possible, not that it happens under a given timer setting, so it does not check that ``HOLD_LIMIT`` is shorter than the far end's replay timer.
* The far ends are modelled with the block's rules. A PCIe 6.0 host's own rules for explicit sequence numbers and repeated NAKs are not modelled.
* In the cycle model both transmitters use the same ack, NAK and timer procedures, and the pipeline decides whether to drop its read-ahead from the same replay pointer that the abstract transmitter compares. The comparison therefore checks the read-ahead register, the in-flight table and the replay buffer against the counters, but an error in the ack and replay handling that both share is only found by the table invariants. Both also take the same reading of a changed choice (see Decisions), so the model does not show that the RTL takes it.
* The cycle model has only the NOP variant of a late change. The pipeline of the RTL also sends the flit of the new choice at the boundary when its first beats have been read ahead by then, and the model does not contain that variant.
* The cycle model has no liveness check, so it does not show that NOP slots in place of flits come to an end. Each one needs ack progress or a replay start after the read-ahead, and these are bounded by the flits sent, the NAK window and the replay timer, but that bound is reasoned and not checked.
* The cycle model leaves out the explicit-number choice. It does not check that the payload flit after a NOP slot that followed an ack skip carries an explicit number, nor the rule that an ack of a replayed flit taking effect in the cycle after its boundary counts as a skip.
* The message model has no NOP slot. A NOP slot only delays the block's next flit, which the untimed message model covers, but the message model sends a NOP only into an empty link, so a NOP slot between two payload flits on the same link is not in it.

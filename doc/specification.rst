dapitan_frm specification
=========================

``dapitan_frm`` re-frames a PCIe 6 / CXL 256-byte flit link. A four-port x4 long-reach cable retimer has one instance per port. The block terminates the data link layer on the host hop (west edge) and on the cable hop (east edge), and each hop has its own flit sequence space, ack and NAK, and replay, so the cable's round trip never reaches the host's replay timer.

Flits that pass their CRC are stored, given the other hop's sequence and ack fields, sent on, and held for replay until the far end of that hop acknowledges them. Two directions run at once: h2c carries flits from the host hop to the cable hop, and c2h from the cable hop to the host hop. Each direction has a receiver, a holding buffer, a transmitter and a replay buffer. The translator joins the two, because the acks that a receiver collects are sent by the transmitter of the other direction on the same hop.

The block is flat, in the ASAP7 kit, with 24 SRAM macros. The base revision closes at 925 ps. The ECO revision reaches 890 ps by timing ECO on the routed base database, with RTL, outline, pins, macros, power grid and clock tree structure frozen. Ports and registers are given in the interface document (Interface, all sections).

Performance
-----------

.. list-table::
   :header-rows: 1

   * - item
     - requirement
     - design value
   * - throughput
     - one flit every 8 core cycles in each direction, during replay too
     - one beat per cycle at every lane port, 288 Gb/s at 890 ps against 256 Gb/s for x4 at 64 GT/s
   * - forward latency, first beat in to first beat out, replay idle, gap-free input, ``tx_ready`` high
     - at most 20 core cycles
     - 11 store-and-forward, 18 worst case
   * - flits in flight per direction (``IN_FLIGHT_ENTRIES``)
     - 48 to 64
     - 48, set at the first synthesis (Sizes, below)
   * - round trip covered at 890 ps
     - about 450 ns at 64 entries, 340 ns at 48
     - 64 x 8 x 0.89 = 456 ns, 48 x 8 x 0.89 = 342 ns

Flit format
-----------

A flit is 256 bytes in eight beats. Beat k carries bytes 32k to 32k+31, and byte j of a beat lies on bits 8j+7 to 8j of the 256-bit bus.

.. list-table::
   :header-rows: 1

   * - bytes
     - field
   * - 0 to 235
     - TLP bytes. Zero in a NOP flit.
   * - 236 to 241
     - DLP bytes
   * - 242 to 249
     - CRC, most significant byte first
   * - 250 to 255
     - FEC bytes. The receiver ignores them and the transmitter sends zeros, which the lane logic replaces.

The DLP bytes follow the field set of the flit mode data link layer payload (PCI Express Base Specification, Revision 6.0, Flit Mode data link layer): one 10-bit number whose meaning a replay command gives, and one DLLP. Their bit positions are the block's own and are shared with the lane logic.

.. list-table::
   :header-rows: 1

   * - byte
     - bits
     - field
   * - 236
     - 7 to 0
     - sequence field, bits 7 to 0
   * - 237
     - 1 to 0
     - sequence field, bits 9 to 8
   * - 237
     - 3 to 2
     - replay command: 0 explicit sequence number, 1 ack, 2 NAK, 3 reserved
   * - 237
     - 5 to 4
     - DLLP type: 0 no DLLP, 1 to 3 a DLLP in bytes 238 to 241
   * - 237
     - 6
     - payload flit: 1 payload, 0 NOP
   * - 237
     - 7
     - reserved, sent as 0 and ignored
   * - 238 to 241
     - all
     - DLLP, forwarded unchanged

A payload flit consumes a sequence number and is replayed until acknowledged. A NOP flit consumes none, is never stored or replayed, and still carries an ack or NAK and a DLLP.

CRC
~~~

The CRC is CRC-64 with the polynomial 0x42F0E1EBA9EA3693 (ECMA-182), an initial value of zero, no final inversion and no reflection. It covers bytes 0 to 241, byte 0 first, and each byte most significant bit first. The 64-bit result goes into bytes 242 to 249 with its most significant byte in byte 242.

With a zero initial value the CRC is linear, so a change of the DLP bytes alone changes the CRC by the CRC of the change. The transmitter sends the stored CRC XOR the CRC-64 of the 48-bit difference between the old and the new DLP bytes, taken as a 6-byte message. It never recomputes the CRC over the payload, so a flit corrupted inside the block still fails at the far end.

Sequence numbers
~~~~~~~~~~~~~~~~

Sequence numbers are 10 bits and count modulo 1024. A link session starts with the next transmit sequence number at 1 and the last acknowledged number at 0, on both sides of each hop. A number n is behind m when (m - n) mod 1024 lies in 1 to 511. The window of at most 64 flits keeps every comparison unambiguous.

Receive rules
-------------

Each hop's receiver keeps the next expected sequence number (``rx_next``, 1 at session start), the sequence number of the last good payload flit (``rx_last``, 0), a flag that an explicit sequence number is needed (set at session start), a NAK flag, and the last sequence number acknowledged on the wire (``ack_wire``, 0). A flit is judged at its end:

#. A flit with a bad CRC, ``uncorr`` set, replay command 3 or broken framing is dropped. It sets the NAK flag and the explicit flag, and counts as a receive error. Nothing else in it is used.
#. A good flit delivers its replay command to the hop's transmit side (ack or NAK) and its DLLP, if any, to the DLLP queue of its direction.
#. A good NOP flit ends there.
#. A good payload flit takes its sequence number from the field when the replay command is 0, and is otherwise taken as ``rx_last`` + 1. A payload flit without an explicit number while the explicit flag is set is dropped and sets the NAK flag.
#. An explicit number clears the explicit flag. ``rx_last`` takes the number of every good numbered payload flit, duplicates and flits ahead of ``rx_next`` included, so that implicit numbering resumes after the explicit start of a replay.
#. A flit with the number ``rx_next`` is stored if the holding buffer has a free slot. ``rx_next`` then advances and the NAK flag clears. With the buffer full the flit is dropped, and sets the NAK flag and the explicit flag.
#. A flit behind ``rx_next`` is a duplicate. It is dropped, and the hop answers with its current ack.
#. A flit ahead of ``rx_next`` is dropped, and sets the NAK flag and the explicit flag.

A NAK event is counted when the NAK flag goes from clear to set.

Acks and hold-back
~~~~~~~~~~~~~~~~~~

Acks are sent in the flits of the hop's own transmitter, which belongs to the other direction. Every flit that the transmitter sends carries, in priority order:

#. an explicit sequence number, for the first payload flit of a session and the first flit of every replay,
#. a NAK of ``ack_wire`` while the NAK flag is set,
#. otherwise an ack of ``ack_wire``.

``ack_wire`` follows ``rx_next`` - 1 except during hold-back. Acks are held back while the hop's holding buffer holds more flits than ``HOLD_THRESHOLD``. Every ack, NAK and duplicate answer then names the ``ack_wire`` of the moment that hold-back began, never a stored flit beyond it. A NAK of ``ack_wire`` also acknowledges every flit up to ``ack_wire``, so the far end replays from ``ack_wire`` + 1, and the receiver drops the flits that it already holds as duplicates until ``rx_next`` arrives.

Hold-back lasts at most ``HOLD_LIMIT`` core cycles. A period counts from two cycles after the commit of the flit that takes the buffer above ``HOLD_THRESHOLD``. A write to ``HOLD_LIMIT`` or ``HOLD_THRESHOLD`` applies at once, to a period under way too. ``ack_wire`` then takes ``rx_next`` - 1 for one flit, and a new hold-back period starts if the buffer is still above the threshold. ``HOLD_LIMIT`` must be shorter than the far end's replay timer, or the far end replays flits that the block already holds, which it then drops as duplicates.

Ack hold-back slows the far end but cannot stop it. The holding buffer has 32 slots. With the default threshold of 16 its headroom of 16 slots covers a replay of up to 16 flits on the other hop at full traffic, because one flit arrives for every replayed flit sent. A longer replay fills the buffer, and the flits that find it full are dropped and NAKed, so the far end replays them too. The threshold leaves room above it for a host round trip of about 100 ns, 14 flit slots at 890 ps, so hold-back starts before the buffer is full.

Transmit rules
--------------

Every slot of 8 accepted beats carries a replayed, a new or a NOP flit, in that priority. The first slot of a session is decided in the session's first cycle and carries a NOP flit, whose beat 0 is shown in the next cycle. Where a flit of the previous session is still under way on the port, the first slot follows that flit's beat 7 and is chosen as any other slot. A slot stretches by one cycle for each cycle in which ``tx_ready`` is low. The choice for a slot (a replay and which flit, a new flit, or a NOP) and the in-flight check are made when the slot's read-ahead starts, one slot before it. A slot whose choice an ack, NAK or replay timer changes after that carries a NOP flit, or the flit of the new choice when its first beats have been read ahead by the slot boundary, and the new choice applies from the following slot. The commit at the slot boundary can likewise only turn a new flit into a NOP. No flit is therefore sent that the state at its boundary no longer calls for, at the cost of at most one NOP slot for each such change.

* A new flit is the oldest committed flit of the holding buffer. It takes the hop's next transmit sequence number, is written with its new DLP bytes and CRC into the replay buffer at slot (sequence number mod 64), enters the in-flight table, and frees its holding-buffer slot two cycles after the read of its last beat pair, during the flit's slot.
* No new flit is sent while ``IN_FLIGHT_ENTRIES`` flits are outstanding.
* A NOP flit carries zero TLP bytes, the hop's ack or NAK and the next DLLP of the direction's queue.
* Every flit, new, replayed or NOP, carries the next queued DLLP, if any, and otherwise DLLP type 0.

The in-flight table holds, for each outstanding flit, its sequence number and the core cycle in which it was last sent. A flit counts as sent at the edge that loads its beat 0, and is outstanding from the edge after it. An ack of n frees every entry up to n. An ack that names no outstanding flit is ignored.

A replay resends every unacknowledged flit in order, from the oldest. It starts on:

* a NAK of n with outstanding flits after n. The NAK first acts as an ack of n. A NAK behind the last acked number, or of a flit never sent, is ignored, and so is a NAK of n that takes effect before n + 1 is outstanding. A NAK that repeats the number of the last NAK that started a replay is ignored until flit n + 1 has been sent again in the current replay and ``NAK_WINDOW`` cycles have passed since, because the far end repeats its NAK in every flit until the missing flit arrives. A lost retry is then covered by the replay timer.
* the replay timer: ``REPLAY_TIMEOUT`` cycles since the oldest unacknowledged flit was last sent.

The replay timer fires ``REPLAY_TIMEOUT`` + 3 cycles after the edge that loads the flit's beat 0, or + 4 for a replayed flit, and one cycle later when an ack or NAK takes effect in the cycle in which it would fire. The NAK window opens ``NAK_WINDOW`` + 4 cycles after the edge that loads beat 0 of the replayed flit n + 1, and 6 cycles after it at the earliest.

Each replayed flit is read from the replay buffer and sent with the hop's current ack or NAK. Its CRC is updated from the DLP difference as for a new flit. The first replayed flit carries an explicit sequence number. An ack during a replay frees its entries, and the replay goes on from the later of its own position and the first flit still outstanding. When an ack moves the replay past flits that it had not yet sent, or ends it early, the next payload flit carries an explicit sequence number, because the far end could not otherwise number it. The hop records a replayed flit as sent in the cycle after the edge that loads its beat 0. An ack of that flit that takes effect before then counts as a skip, so the next payload flit carries an explicit number and the ack goes out one flit later. A NAK that takes effect in that cycle and names the flit before it starts the new replay at that flit, which has already gone out as committed. If it carried no explicit number, it is sent again in the next slot with one, as the first flit of the new replay. If it carried one, it counts as the first flit of the new replay. The receive rules accept an explicit number in any payload flit, so this costs no flit. New flits wait until the replay has ended. The replay timer does not run during a replay.

Replays that start in a row from the same sequence number without ack progress are counted. The trigger that would start replay number ``REPLAY_LIMIT`` sends nothing, sets the hop's replay-limit interrupt and starts a link restart. This ends the loop in which a flit corrupted inside the block fails at the far end on every replay. Note that the far end's NAKs for flits that find its buffer full count too, so a far-end buffer that stays full without ack progress through ``REPLAY_LIMIT`` replays also ends the session.

DLLP forwarding
~~~~~~~~~~~~~~~

The DLLP of every good flit, NOP flits and dropped duplicates included, enters a queue of 4 entries of its direction, and goes out in the next flit of any kind on the other hop. Flow-control credits therefore cross the block even when one direction carries only NOP flits. With the queue full the oldest entry is dropped and counted. A transmitted flit takes the DLLP at the head of the queue in the cycle after the edge that loads its beat 0, and removes it from the queue at the end of that cycle. An UpdateFC carries an absolute credit limit, so the next one restores what a dropped one held. Other DLLPs are end-point traffic, and a dropped one is repeated by its sender.

Link sessions
-------------

Each hop has a ``*_link_up`` input from its lane logic and a ``*_link_restart`` output to it. The block terminates only the data link layer, so a flit lost on one hop cannot be recovered on the other, and both hops always restart together.

A link session runs while both ``*_link_up`` inputs are high and no restart is pending. A restart starts on:

* the release of core reset,
* ``*_link_up`` falling on either hop during a session,
* the replay limit on either hop,
* a write of 1 to ``CONTROL`` bit 0.

A restart sets both ``*_link_restart`` outputs, discards every flit in both holding buffers, both replay buffers and both DLLP queues, and returns the sequence state, in-flight tables, NAK flags and hold-back of both hops to their session-start values. Each ``*_link_restart`` falls once its ``*_link_up`` has been seen low. A new session starts when both restart outputs are low and both links are up.

Outside a session the receivers keep ``*_rx_ready`` high and discard every beat, and the transmitters start no flit. A flit already under way on a transmit port, one whose beat 0 is shown but not yet taken included, finishes its own 8 beats however long ``tx_ready`` stays low. A new flit's holding-buffer slot stays allocated into the next session until its last beat pair has been read, and is then freed once. Every other slot is free from the cycle after the restart. The lane logic discards a flit on ``*_tx_*`` whose beat 0 the block showed before ``*_link_up`` rose, because its ack or explicit sequence number must not reach the far end's new session.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - module
     - instances
     - function
   * - ``frm_flit_rx``
     - ``u_h2c_rx``, ``u_c2h_rx``
     - input register, beat alignment on ``sof``, CRC-64 check over bytes 0 to 241, DLP parse, sequence check, holding-buffer write
   * - ``frm_rx_buffer``
     - ``u_h2c_rxbuf``, ``u_c2h_rxbuf``
     - 8 x ``frm_sram_128x64`` as 128 words of 512 bits, 32 flit slots, free list, commit queue, occupancy
   * - ``frm_flit_tx``
     - ``u_h2c_tx`` (``cable_tx_``), ``u_c2h_tx`` (``host_tx_``)
     - slot scheduler, DLP rewrite, incremental CRC update, replay-buffer write, output register with ready hold
   * - ``frm_replay_buffer``
     - ``u_h2c_replay``, ``u_c2h_replay``
     - 4 x ``frm_sram_256x128`` as 256 words of 512 bits, 64 flit slots
   * - ``frm_translator``
     - ``u_translator``
     - ``u_host_hop`` and ``u_cable_hop``, the DLLP queues, and the link session control
   * - ``frm_hop``
     - ``u_host_hop``, ``u_cable_hop``
     - receive state, ack and NAK to send, ack hold-back, in-flight table of ``IN_FLIGHT_ENTRIES`` entries in flops, replay timer and replay control
   * - ``frm_regs``
     - ``u_regs``
     - AHB-Lite slave (``fab_clk``)
   * - ``frm_cdc``
     - ``u_cdc``
     - request and acknowledge crossing, core-ready synchroniser
   * - ``frm_counters``
     - ``u_counters``
     - register file, event counters, interrupt status and status outputs (``core_clk``)
   * - ``frm_sram_128x64``, ``frm_sram_256x128``, ``frm_clock_gate``, ``frm_sync``, ``frm_reset_sync``
     -
     - wrappers of the SRAM macros, the ICG cell and the synchroniser flops

Pipeline and latency
--------------------

Both buffers are single-port macros accessed two beats at a time. A free-running phase bit gives the write port every even cycle and the read port every odd cycle, which is exactly line rate in each direction. The replay buffer is written on new-flit slots and read on replay slots on the same schedule.

The CRC is computed as a contribution of each beat (a registered tree from 256 bits to 64) that is folded into the 64-bit state in the next cycle, so the state feedback loop is one shift matrix deep. Beat 7 contributes bytes 224 to 249, the CRC bytes included, and its FEC bytes are masked. The result over bytes 0 to 249 is zero exactly when the CRC in bytes 242 to 249 matches bytes 0 to 241, so the receiver checks for a zero residue. The beat register's fanout into the trees is split by register duplication.

.. list-table::
   :header-rows: 1

   * - step, first beat in to first beat out
     - cycles
   * - input register
     - 1
   * - beats 1 to 7
     - 7
   * - contribution of beat 7, fold and compare
     - 2
   * - commit and output register
     - 1
   * - store and forward
     - 11
   * - wait for the next slot boundary
     - 0 to 7
   * - worst case
     - 18

There is no bypass register. The transmitter reads the head flit's beats from the holding buffer ahead of each slot boundary, before that flit's CRC result is known, and the commit at the boundary selects the flit or a NOP. The receiver therefore writes the next flit into another slot before the previous one commits. A slot is allocated at beat 0 of every flit, and flits keep their arrival order until they are judged, 3 cycles after beat 7 is at the receive pins. A stored flit then joins the commit order, which the transmitter reads from its head. A flit that is not stored (bad, NOP, duplicate, ahead or refused) leaves the arrival order in that cycle, and its slot is free from the next cycle, so only stored flits hold slots while the transmitter waits. A flit whose read-ahead has started and that then fails is dropped from the read in the cycle after its judgement. Latency is stated with gap-free input and ``tx_ready`` high. Each input gap or ready-low cycle adds one cycle. The testbench reports the figure both ways, back-to-back flits included.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - base
     - ECO
     - setup uncertainty
     - hold uncertainty
     - contents
   * - ``core_clk``
     - 925 ps
     - 890 ps
     - 27.75 ps
     - 8 ps
     - datapath units, translator, register file, counters, irq, status
   * - ``fab_clk``
     - 4.0 ns
     - 4.0 ns
     - 120 ps
     - 8 ps
     - AHB-Lite slave
   * - both, in ``shift``
     - 10 ns
     - 10 ns
     - 300 ps
     - 8 ps
     - scan chains

The clocks are asynchronous. Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS, TT and FF. The ECO revision keeps the base revision's 27.75 ps of setup uncertainty, which is 3.1% of 890 ps.

Each reset passes a two-flop synchroniser in its own domain (``frm_reset_sync``), and every other flop resets synchronously, because the kit's scan flops have no asynchronous reset. The configuration registers and counters live in the core domain. The fabric side reaches them through a four-phase request and acknowledge handshake. A core-ready level, cleared by core reset, is synchronised into the fabric domain. While it is low every AHB access ends with ERROR, and a handshake that a core reset cuts short also ends with ERROR. After its own reset the fabric side waits for the acknowledge to fall before its first request.

The AHB address phase is captured by logic that the fabric reset does not clear in the cycle of an accepted transfer. A transfer accepted while the synchronised reset is high is held for two edges, by which time the synchronised reset shows ``fab_rst_n`` as it was at the accepting edge. A transfer presented in a fabric reset then ends with ERROR, and one accepted at the first edge after ``fab_rst_n`` rises is served once the reset has ended. The write data is sampled once, at the first edge of the data phase, and the request rises three edges later. A fabric reset that falls before that sample reaches the slave before the request and ends the transfer, so a value that a master drives in its own reset never reaches a register.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - 925 ps (890 ps) and 4.0 ns
   * - ``shift``
     - 1
     - 1
     - both at 100 MHz from the tester

``scan_mode`` holds both synchronised resets inactive and makes every clock gate transparent. The SRAM wrappers hold chip enable low while ``scan_en`` is high. There are 15 chains in the core domain and one in the fabric domain, so no chain crosses a clock domain and no lockup latch is needed. The kit's scan flop has only an inverted output, so chains invert. No chain ends on a synchroniser's first stage.

Clock gates are ``frm_clock_gate`` instances at unit level: the in-flight tables, the counters and register file, and the CRC contribution registers while no beat arrives.

Timing exceptions
~~~~~~~~~~~~~~~~~

Each mode has ten exceptions. Two constants set the mode. Each reset input and each direction of the clock crossing is bounded to one period without a hold check, by a ``set_max_delay -ignore_clock_latency`` and a ``set_false_path -hold`` on the same objects. The two commands of a pair cover the same endpoints, so the table gives each pair once with the count of either. A constant covers the endpoints in its fanout that it holds at a fixed value.

The counts are generated figures of run p09, made by ``scripts/exception_endpoints.tcl`` on the final netlist with the flow's SS views and each mode's own constants. The script expands the ``-from`` and ``-to`` objects of every exception to the endpoints of the paths between them and fails on an exception that matches nothing.

.. list-table::
   :header-rows: 1
   :widths: 7 19 14 8 30 22

   * - mode
     - exception
     - from, to
     - endpoints
     - endpoints covered
     - reason
   * - ``func``
     - ``set_case_analysis 0``
     - ``scan_mode``
     - 28
     - test enable (``SE``) of the 28 clock gates
     - scan is off, so the clock gates and synchronised resets work normally
   * - ``func``
     - ``set_case_analysis 0``
     - ``scan_en``
     - 12,434
     - ``SE`` of every scan flop
     - every scan flop captures its functional input
   * - ``func``
     - ``set_max_delay`` 925 ps and ``set_false_path -hold``
     - from ``core_rst_n``
     - 1
     - first stage of the core reset synchroniser (``u_core_rst.release_first_reg``)
     - the reset is asynchronous and enters a two-flop synchroniser
   * - ``func``
     - ``set_max_delay`` 925 ps and ``set_false_path -hold``
     - from ``fab_rst_n``
     - 1
     - first stage of the fabric reset synchroniser (``u_fab_rst.release_first_reg``)
     - the reset is asynchronous and enters a two-flop synchroniser
   * - ``func``
     - ``set_max_delay`` 925 ps and ``set_false_path -hold``
     - ``fab_clk`` to ``core_clk``
     - 828
     - first stage of the request synchroniser and the core registers that take the held address, write data and direction
     - the fabric reaches the core only through the request synchroniser and data that the handshake holds stable
   * - ``func``
     - ``set_max_delay`` 925 ps and ``set_false_path -hold``
     - ``core_clk`` to ``fab_clk``
     - 37
     - first stages of the acknowledge and core-ready synchronisers and the fabric registers that take the held read data and error flag
     - the core reaches the fabric only through the acknowledge and core-ready synchronisers and read data that the handshake holds stable
   * - ``shift``
     - ``set_case_analysis 1``
     - ``scan_mode``
     - 30
     - ``SE`` of the 28 clock gates, and ``D`` of ``u_c2h_rx.rx_ready_reg`` and ``u_regs.captured_reg``, which the inactive resets fix
     - both synchronised resets are held inactive and every clock gate is transparent
   * - ``shift``
     - ``set_case_analysis 1``
     - ``scan_en``
     - 12,458
     - ``SE`` of every scan flop and the chip enable (``ce_in``) of the 24 SRAM macros
     - every scan flop loads from its chain
   * - ``shift``
     - ``set_max_delay`` 10 ns and ``set_false_path -hold``
     - from ``core_rst_n``
     - 1
     - as in ``func``
     - as in ``func``
   * - ``shift``
     - ``set_max_delay`` 10 ns and ``set_false_path -hold``
     - from ``fab_rst_n``
     - 1
     - as in ``func``
     - as in ``func``
   * - ``shift``
     - ``set_max_delay`` 10 ns and ``set_false_path -hold``
     - ``fab_clk`` to ``core_clk``
     - 32 (partial)
     - as in ``func``
     - no scan chain crosses between the clocks, and the functional crossings pass synchronisers
   * - ``shift``
     - ``set_max_delay`` 10 ns and ``set_false_path -hold``
     - ``core_clk`` to ``fab_clk``
     - 2 (partial)
     - as in ``func``
     - no scan chain crosses between the clocks, and the functional crossings pass synchronisers

The crossing endpoints in ``func`` fall into the register groups below. Their startpoints are ``fab_req``, ``fab_addr[11:2]``, ``fab_wdata[15:0]`` and ``fab_write`` of ``u_regs`` in one direction, and ``core_ack``, ``core_rdata[31:0]`` and ``core_error`` of ``u_counters`` with ``u_cdc.core_ready`` in the other. These are exactly the registers of the handshake.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - endpoints
     - ``fab_clk`` to ``core_clk``
     - ``core_clk`` to ``fab_clk``
   * - first stage of the request synchroniser (``u_cdc.u_req_sync``)
     - 1
     -
   * - event counters (``u_counters.g_host_counter``, ``g_cable_counter``)
     - 640
     -
   * - enables of the 20 counter clock gates and the configuration clock gate
     - 21
     -
   * - configuration registers (``host_cfg_*``, ``cable_cfg_*``)
     - 114
     -
   * - ``irq_enable`` and ``irq_status``
     - 18
     -
   * - ``ctrl_restart``
     - 1
     -
   * - read data and error flag (``core_rdata``, ``core_error``)
     - 33
     -
   * - first stages of the acknowledge and core-ready synchronisers (``u_cdc.u_ack_sync``, ``u_cdc.u_ready_sync``)
     -
     - 2
   * - AHB read data (``u_regs.ahb_hrdata``)
     -
     - 32
   * - ``ahb_hreadyout``, ``ahb_hresp`` and ``state[2]`` of the AHB slave, from the error flag
     -
     - 3
   * - total
     - 828
     - 37

No exception reaches beyond its crossing. The written reason of the ``core_clk`` to ``fab_clk`` pair names the read data but not the error flag, which the handshake holds in the same way. The crossing pairs are written between clocks, so they would also cover a path added later between the domains, and the counts must be made again after any change to the register file or the handshake.

The ``shift`` counts of the two crossing pairs are partial, and the script fails that mode. With ``scan_mode`` at 1 the test enable of every clock gate is held at 1, and the timer then takes the conditional clock arc of the kit's clock gate, which carries only the falling edge, in place of its unconditional arc. The rising clock edge passes no clock gate, so the 3,644 registers behind the 28 gates, and the 241 scan flops that they feed, have no timed check in this count. Sign-off of run p09, whose views keep the unconditional arc, finds 828 and 37 endpoints in ``shift``, the same as in ``func``. The case analysis is in neither total below.

.. list-table::
   :header-rows: 1

   * - endpoints of the 16 path exceptions, run p09
     - ``func``
     - ``shift``
     - total
   * - ``scripts/exception_endpoints.tcl``
     - 1,734
     - 72
     - 1,806
   * - sign-off
     - 1,734
     - 1,734
     - 3,468

Floorplan
---------

The outline is a rectangle 1.5 times as tall as wide at 52% utilisation, counted as the standard cells of the scan netlist before placement (without taps and fill) plus the 24 macros, over the core area. The macros take 17,014 um2 (16 x 16.72 x 21.6 and 8 x 16.72 x 84). The outline was fixed at RTL freeze from the frozen scan netlist, whose standard cells take 12,654.4 um2:

.. list-table::
   :header-rows: 1

   * - item
     - width (um)
     - height (um)
     - area (um2)
   * - core
     - 194.940
     - 292.680
     - 57,055.0
   * - die (core and a margin of two rows, 0.54 um, on every side)
     - 196.020
     - 293.760
     - 57,582.8

The core holds (12,654.4 + 17,014.3) / 57,055.0 = 52.0%, and the die is 1.499 times as tall as wide. The height is a whole number of 0.27 um rows and the width a whole number of 0.054 um sites.

The two macro rows sit against the north (h2c) and south (c2h) edges, and the south row is the north row turned by 180 degrees. Each replay buffer sits next to its transmitter and each holding buffer next to its receiver, so the 512-bit read bus of each direction stays in its own half of the centre band. The macros keep R0 and MY only, because their pins lie on one vertical edge on M4, and each pair faces a shared channel of about 14 um that holds its interface registers and hold buffers. The four 128x64 macros of a stack stand 0.096 um apart, because the lowest pin of a 128x64 lies 0.048 um above its edge, and wide metal needs 0.072 um from the M4 obstruction of the macro below. The host hop and cable hop logic sit at their edges on the centre line.

The clock tree of each clock starts from a root buffer at the die centre, so both port edges lie the same distance from it. The SRAM clock pins are off the tree while it is built, since the tree builder would give the macros a tree of their own. Each SRAM then gets a leaf buffer of its own (BUFx4) beside its clock pin, fed from the net that feeds the nearest register leaf, so that it arrives with that leaf's registers and no register leaf carries a macro pin of 25 fF.

The tree builder balances all registers together, so a port register can land on a leaf that arrives far from the mean of the port registers. After the tree is built, each port register more than 20 ps from that mean moves to the leaf within 25 um, under the same clock gate or root, that brings it closest to the mean. A port register with no such leaf gets a leaf buffer of its own (BUFx4, ``port_clock_buffer_N``), fed from the one of the four nets above its leaf that brings it nearest the mean, and the spares stage never joins a spare flop to that leaf.

Lane pins take the parts of the west and east edges that no macro row covers, ``host_rx_`` and ``cable_tx_`` in the h2c half and ``host_tx_`` and ``cable_rx_`` in the c2h half. Pins use M4 and M6 on the west and east edges and M5 on the north and south edges.

Signals route on M2 to M7. A third of the M7 tracks are left to the retimer's lane buses as vertical M7 routing blockages, 4 um wide every 12 um, across the whole block. In the exported LEF those stripes are left open, and the rest of M7 over the block is an obstruction, so the chip router uses exactly the reserved tracks and cannot short to the block's own M7 wires.

Power
-----

M1 and M2 carry the rails, M5 and M6 carry straps at the kit's pitch, which also reach the macros' M4 supply pins, and M8 and M9 form the top mesh of 2 um straps, a pair every 6.4 um on M8 and every 6.25 um on M9, which is the kit's widest strap at its closest spacing. The M5 and M6 straps end at the core edge, so the edge pins on M5 and M6, in the 0.54 um strip outside the core, never meet them. The M6 to M8 via stacks stay outside the reserved M7 stripes. For IR analysis each rail is fed at the points of its M9 straps under 16 um pads on a 50 um grid, the two rails offset by 25 um, standing for the retimer's bumps, with the joint lattice centred on the die as the integration notes require, so that each rail has 24 bumps over the die. M9 is the top metal and the bumps land on it, so the figure is the whole on-die drop from bump to cell, and the block holds the full 3% per rail. Each macro is given 3 mW (256x128) or 1.5 mW (128x64), since all 24 are active in the workload. Sign-off adds these figures to the macro's own Liberty power, which for the kit's stand-in macros is a clock-pin energy of 2.69 pJ a cycle (about 2.9 mW at the workload clock) plus 0.13 mW of leakage, so the drop is analysed at about 6.1 mW per 256x128 and 4.6 mW per 128x64, two and three times the stated figures.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
     - plan
   * - cells
     - about 48,000
     - ``IN_FLIGHT_ENTRIES`` set in 48 to 64 at the first synthesis
   * - slow-corner setup
     - 925 ps (890 ps ECO)
     - placed WNS within 46 ps (5%) before routing, the base closed at zero or better with no added margin
   * - SLVT share
     - at most 25% of cells
     - base at most 12%, leaving room for ECO swaps
   * - latency
     - 20 cycles
     - 18 worst case, gap-free
   * - throughput
     - 8 cycles a flit
     - 1 beat per cycle at every lane port
   * - IR drop
     - 3% per rail
     - M8 and M9 mesh, bump model above
   * - ECO round
     - 3% of instances, no move over 5 um
     - budgeted from the base's slack histogram, local density under 70% around critical paths

Sizes
~~~~~

The first synthesis, at ``IN_FLIGHT_ENTRIES`` = 64, gave 93,915 cells, far above the estimate of about 48,000. Most of the difference lies in the 256-bit datapath registers (about 9,800 flops, each with its hold multiplexer) and the CRC trees (about 6,600 XOR and XNOR cells). The table was therefore set to 48 entries, the smallest accepted, which gave 89,793 cells (28,297 um2 with the macros). At 48 entries the window covers a round trip of 48 x 8 x 0.89 = 342 ns at 890 ps, and throughput is unchanged. Nothing was added or removed to move the count. The cell count stays under the specification's ceiling of 96,000.

The outline that 52% utilisation gives from the frozen netlist is in the Floorplan section.

Threshold flavours
~~~~~~~~~~~~~~~~~~

Synthesis and placement use LVT cells, and timing repair before routing swaps setup-critical cells to SLVT. On the routed database the repair stage mends hold by swapping cells on short paths to RVT, and slew by swapping a driver to SLVT. The three flavours share every footprint and pin shape, so these swaps leave the wires as they are. Only the SLVT share is limited.

Hold margins
~~~~~~~~~~~~

Hold is repaired at SS, TT and FF in three places. The clock tree and global-route stages repair to 10 ps, and the repair stage after routing swaps cells until every endpoint has 3 ps on its own extraction. Each margin covers the distance between the flow's figure at that stage and sign-off's, as runs p08, p09 and p10 measured it.

.. list-table::
   :header-rows: 1

   * - step
     - p08
     - p09
     - p10
   * - global route, after repair (flow estimate)
     - +9.2 ps
     - +7.9 ps
     - +7.8 ps
   * - routed, own extraction, before post-route repair
     - endpoints under 5 ps (23 hold buffers added)
     - -6.7 ps, and 20 endpoints under 3 ps
     - -0.6 ps, and 6 endpoints under 3 ps
   * - routed, own extraction, after post-route repair
     - passes
     - -4.8 ps
     - +3.3 ps at FF
   * - sign-off
     - +0.8 ps at FF
     - -5.1 ps at SS (a port without a buffer), -2.8 ps at FF
     - +3.3 ps at FF, +7.4 ps at TT, +7.9 ps at SS

From global route to the routed extraction, the endpoints that reached the post-route repair lost at least 4 ps in p08 and at least 5 ps in p09 (from above +7.9 ps to under 3 ps). The worst of them, ``host_link_up_q_reg``, lost 14.6 ps, of which 11 ps came from the port budgets, which p09's global route took from an SDC read before the stage's own parasitics. In p10, with the SDC read on each stage's own parasitics, the worst endpoint went from +7.8 ps at global route to -0.6 ps after routing, a loss of 8.4 ps. The 10 ps margin covers the largest loss seen with 1.6 ps to spare, so it stays, and only a few endpoints reach the post-route repair (six in p10). Between the repair stage's extraction and sign-off's, p09's figures differed by at most 2.3 ps at the same endpoint and p10's by under 0.1 ps (+3.29 against +3.3 ps at FF), which the 3 ps margin covers. The margins are not raised further, because each hold buffer before routing costs area and wire in the channels that the setup-critical buses use, and what routing leaves is mended on the routed database.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 7444575 (``IN_FLIGHT_ENTRIES`` = 48, 88,733 synthesised cells), with the repairs of six faults that tests found at commit f719e14 (88,275 cells). With it the outline, pins, macro placement, power grid and clock tree structure are frozen. A later RTL change needs a reason from a report, a review or a failing test.

The first sign-off run on a routed database (run p08) found two faults of the layout that only a change to the frozen structure removes, so both were changed with the outline and pins kept. The 128x64 stacks gained their 0.096 um gaps, because each macro's lowest pin broke the M4 spacing to the macro below (12 router markers). The M5 and M6 straps were stopped at the core edge, because they reached the die edge and shorted to north-edge pins (two shorts in LVS, M5 and M6 spacing errors in DRC). The M8 and M9 straps were widened from 1.6 um every 12 and 12.5 um to the mesh above, because VSS dropped 6.3% at the holding buffers in the corners. Synthesis also keeps the RTL's state encoding from then on, since the register-by-register comparison with the RTL found the AHB slave's state register re-encoded.

The base revision was signed off on run p10, and its netlist is frozen with that database: the macro placement, the power grid and the clock tree structure joined the RTL, outline and pins. The ECO revision changes only cell sizes, threshold flavours and buffers on p10's routed database.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - input and output delay
     - left inside at 925 ps
   * - ``host_*``, ``cable_*``
     - 40% of the core period (370 ps, 356 ps at 890 ps)
     - 555 ps
   * - ``ahb_*``
     - 2.0 ns
     - 2.0 ns
   * - ``irq``, ``status_*``
     - 55% of the core period
     - 416 ps

Every lane, link, interrupt and status port is registered at the block edge with no logic between the pin and its flop. ``*_tx_ready`` is the exception: it drives the hold enable of the transmit output register through a buffer tree, so that a beat shown while ready is low is shown again in the next cycle. AHB inputs are decoded before their first flop, because ``ahb_hreadyout`` must follow ``ahb_hsel``, ``ahb_htrans`` and ``ahb_hready`` at the end of the address phase, and the AHB budget leaves 2.0 ns inside.

ECO revision
------------

The ECO revision closes the block at 890 ps by timing ECO on a copy of the base's final database, with RTL, outline, pins, macro placement, power grid and clock tree structure frozen. The SDC is the base's, read with ``core_period`` at 890, so the lane and status budgets shrink with the period (40% is 356 ps) while the 27.75 ps of setup uncertainty and 8 ps of hold uncertainty stay. The revision has a sign-off configuration of its own, ``signoff/dapitan_frm_eco.toml`` (``dapitan_frm-eco``), with the same limits, a goal of ``period_ns`` at most 0.890, and a ``[frozen]`` table that compares the final database with the base's for ports, pins, pin order, outline, clock tree and logic, and for the power layers V7 to M9.

The database is changed in rounds, each a script in eco/ that make runs on a copy of the previous round's database (eco/eco.mk). A round may resize cells, swap threshold flavours, swap like pins and add buffers. It touches at most 3% of the base's instances, which is 2,952 of 98,401 on p13 with taps, fill and other physical cells left out, and moves no cell more than 5 um. Tree buffers and clock gates stay as they are, because the clock tree is frozen. Spare cells keep their dont_touch through every round, so no round resizes, moves or rewires one. A register's threshold flavour changes its clock pin capacitance, which moves the mean clock arrival from which the SDC takes the port budgets, so the round leaves every register alone.

.. list-table::
   :header-rows: 1

   * - round
     - changes
     - routing
   * - 1 (eco/round1.tcl)
     - LVT to SLVT on the worst path of every failing endpoint at SS, worst path first. A swap goes back where a hold endpoint at SS, TT or FF falls below the lower of its slack before the round and zero, or where its input capacitance puts a net over its slew or capacitance limit.
     - none, since the flavours share every footprint and pin shape

On the base of the repaired RTL one round closes 890 ps, and the revision is that round. Earlier bases needed two more rounds, with sizing, pin swaps and hold repair routed by the held route, and register swaps (runs/eco_rounds.rst). On p13 the sizing round's held route left three corner-spacing markers on M3 after its eight passes, so those rounds were taken out of the chain. Their scripts stay in eco/retired/ and run at commit f6e0f6e (runs/p13_port_register_leaf.rst).

scripts/check_eco_round.tcl compares each round's database with its input and counts cells added, removed, resized, swapped, moved and rewired (a pin on another net), with the largest move, against the two bounds. Make then finishes each round's database to a GDS of its own, by the same steps as the revision's final database, and runs the whole sign-off of ``signoff/dapitan_frm_eco.toml`` on it. That run proves the round's netlist equivalent with the synthesis netlist of the frozen RTL, compares it with the RTL, checks the frozen items against the base's copy, and checks timing and layout again. The last round's run is the revision's sign-off. A round before the last may still miss setup at 890 ps, so its verdict is recorded together with the checks that did not pass, and make stops only where a run could not complete. A table of the rounds is generated from each round's check, log and sign-off report, with the instances touched, setup WNS and TNS at SS, hold WNS, SLVT share, the equivalence results and the verdict. The rounds and their figures are recorded in runs/.

Spare cells
-----------

Both revisions carry the same spare cells in the same places, so that a late logic fix can be made in the metal and via layers alone. The ``spares`` stage (flow/spares.tcl) adds them to the routed base after the post-route ``eco`` stage and before ``finish``, which adds the fill. The ECO revision's rounds start from the base with spares, so one metal fix fits both revisions.

The spares are grouped in 48 clusters of 21 cells, 1,008 cells in all. That is 1.03% of the base's 97,711 standard cells and 130 um2 of cell area, 0.23% of the core. The count follows from the distance below rather than from a share. One cluster in each lattice cell keeps every site within reach of every kind, and 21 cells hold a fix of a few gates, a mux and a register within one cluster.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per cluster
     - use in a fix
   * - ``inv``
     - INVx2
     - 2
     - an inverted term
   * - ``buf``
     - BUFx4
     - 2
     - driving a new or lengthened net
   * - ``nand2``
     - NAND2x1
     - 2
     - a gated term, or an inverter with one input tied high
   * - ``nor2``
     - NOR2x1
     - 2
     - a gated term
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - 1 each
     - a term added to a sum of products
   * - ``aoi22``, ``oai22``
     - AOI22x1, OAI22x1
     - 1 each
     - two terms merged
   * - ``xor2``, ``xnor2``
     - XOR2x1, XNOR2x1
     - 2, 1
     - a changed CRC or sequence bit
   * - ``flop``
     - SDFHx1 (QN only)
     - 2
     - an extra register
   * - ``mux_ao22`` and ``mux_inv``
     - AO22x1 and INVx1 on the select
     - 1 pair
     - a 2:1 mux, since the kit has no mux cell
   * - ``tiehi``, ``tielo``
     - TIEHIx1, TIELOx1
     - 1 each
     - a changed constant

The proportions follow the block's own cells and the usual content of a late fix, which inverts or gates a term, changes a constant, adds a mux leg or adds a register. The ECO revision's final netlist of release 1.0 holds 97,712 standard cells, among them 12,434 scan flops, 10,879 NAND gates (10,208 of them NAND2x1), 6,697 XOR2 and XNOR2 cells in the CRC-64 trees and the sequence logic, 6,252 inverters, 9,547 buffers besides 5,175 hold buffers, 11,327 AOI and OAI gates and 17,923 AO and OA gates. The two-input gates, inverters and buffers, which a fix uses most, come in pairs, and the complex gates singly. XOR cells come twice and XNOR cells once, because either becomes the other with a spare inverter.

Every spare is LVT (``_ASAP7_75t_L``), because a metal-only change cannot swap threshold flavours and LVT is the flavour of the block's own logic. The gates are x1, the smallest size that the flow allows (it bars the xp sizes), so a spare loads an existing driver no more than the cells that the netlist uses most. INVx2 and BUFx4 are the stronger cells, for a net that runs from a cluster to its logic. SDFHx1 is the only register cell in the block, so a spare register matches the others in clock pin load and timing.

Clusters
~~~~~~~~

The clusters lie on a lattice of 6 columns by 8 rows over the core (194.94 by 292.68 um), so each lattice cell is 32.49 um wide and 36.585 um tall and holds one cluster. Column 0 is at the west edge and row 0 at the south edge. A cluster's cells are placed in free sites as near its lattice cell's centre as the rows allow, and are legalised with every existing cell kept in place. The rows stop at the macros' 2 um halos, so a centre over a macro or its halo moves to the nearest point of a row. The centres of lattice rows 2 and 5 lie 2.7 um clear of the macro rows' halos, so 20 of the 48 centres move, all of them along x. Coordinates below are the database's, in which the core starts at (0.54, 0.54).

.. list-table::
   :header-rows: 1

   * - clusters
     - centre x (um)
     - moved to x (um)
     - move (um)
     - macro under the centre
   * - 0_0, 0_1, 0_6, 0_7
     - 16.79
     - 19.28
     - 2.49 east
     - 256x128 (south) or 128x64 stack (north) at 0.54 to 17.26
   * - 1_0, 1_1
     - 49.28
     - 66.74
     - 17.47 east
     - the pair of 256x128 at 31.26 to 64.70
   * - 2_0, 2_1
     - 81.77
     - 76.68
     - 5.09 west
     - 256x128 at 78.70 to 95.42
   * - 4_0, 4_1
     - 146.75
     - 146.02
     - 0.73 west
     - halo of the 128x64 stack at 148.04 to 164.76
   * - 5_0, 5_1, 5_6, 5_7
     - 179.24
     - 176.74
     - 2.49 west
     - 128x64 stack (south) or 256x128 (north) at 178.76 to 195.48
   * - 1_6, 1_7
     - 49.28
     - 50.00
     - 0.73 east
     - halo of the 128x64 stack at 31.26 to 47.98
   * - 3_6, 3_7
     - 114.26
     - 119.34
     - 5.09 east
     - 256x128 at 100.60 to 117.32
   * - 4_6, 4_7
     - 146.75
     - 129.28
     - 17.47 west
     - the pair of 256x128 at 131.32 to 164.76

Distance
~~~~~~~~

Every standard-cell site must lie within 45 um, Manhattan, of the nearest spare of each kind. With a cluster at each lattice cell's centre, the farthest site of a cell is at its corner, 16.25 + 18.29 = 34.5 um from the centre.

The moves off the macros cost little, because a moved cluster stays beside the macro that it left, and the macro has no sites of its own to serve. With each cluster taken as a point at its moved centre, the farthest site is 35.05 um from a cluster. It lies at x 97.50 um, the first site east of the 256x128 at 78.70 to 95.42 um, whose clusters moved west into the channel, and its mirror lies at x 98.5 um in the north row.

Legalisation spreads a cluster's 21 cells (10.0 um of row) around its target. On the base's post-route database, 38.6% of the row sites are taken before the fill. A model that puts each spare into the nearest free run of sites keeps every spare within 4.6 um of its target and every site within 34.8 to 36.6 um of the nearest spare of each kind. The limit of 45 um leaves about 8 um above that for a cluster that the legaliser spreads further, around router wiring for example. The model is an estimate, and the spare check measures the real distance on each revision's final database. The model and the timing of a spare at the limit are in the run record Spare cells at 45 um.

A spare at the limit still meets 890 ps on a typical path. On the ECO revision at SS, a BUFx4 placed 45 um from its logic on a register path near the median endpoint slack took that path from +537.1 to +449.0 ps, and a NAND2x1 with one input tied high took it to +438.2 ps. The 90 um of new wire cost 0.66 ps per um behind the BUFx4 and 1.04 ps per um behind the NAND2x1.

Connections
~~~~~~~~~~~

Every input of a spare, the flops' D, SI and SE included, is on its cluster's tie net ``spare_<column>_<row>_tie_low``, which the cluster's TIELO drives. No spare input goes straight to a rail. The TIEHI's output is left open, since it is the constant-one spare, and so is every other spare output.

The two spare flops of a cluster join one ungated ``core_clk`` leaf net, the one nearest to the cluster's first flop, by Manhattan distance from its CLK pin to that net's closest register clock pin. Each joined leaf is routed again whole, so one leaf a cluster keeps the rerouted clock leaves to 48 at most. A leaf net is driven by a clock-tree buffer, lies behind no clock gate and has registers as its sinks. A spare register therefore adds a sink to an existing leaf and no buffer to the frozen clock tree. The tie nets and the joined leaf nets are routed with the held ECO route, in which every other net is held as special wiring in a session of its own and only the new or changed nets are routed and spliced back. The stage times the base before and after, with setup and hold at SS, TT and FF and the mean ``core_clk`` arrival at the port registers, from which the SDC takes the port budgets.

Every spare instance and every net made for spares starts with ``spare_``. Instances are named ``spare_<column>_<row>_<kind>_<n>`` (for example ``spare_3_4_nand2_0``). Every spare is dont_touch through every later stage and every ECO round. A spare flop is on no scan chain, because the spares go in long after the stitch stage, and the scan-shift check and the floorplan check's scan-enable rule leave out instances with the prefix. The stage moves no existing cell, and stops if one has changed.

Checks
~~~~~~

``scripts/check_spares.tcl`` is the spares' own check, run by ``make check-spares`` on the base and ``make eco-check-spares`` on the ECO revision. It fails unless all 48 clusters hold their 21 cells, every spare is placed and dont_touch, each tie net is driven by its cluster's TIELO and reaches that cluster alone, every spare input is on its tie net and every output is open, each spare flop's clock is on an ungated ``core_clk`` leaf, no spare is on a scan chain, and every sampled site lies within 45 um of a spare of each kind. ``make spare-cases`` shows it failing on the base with one cluster removed.

Interface
=========

``dapitan_frm`` has two clocks, four lane ports of 256 bits, a link control pair on each hop, an AHB-Lite slave, an interrupt, two status buses and sixteen scan chains. Every lane, link, interrupt and status port is registered at the block edge in the ``core_clk`` domain. The AHB-Lite slave runs on ``fab_clk``.

Ports
-----

Lane ports
~~~~~~~~~~

The ``host_`` ports face the host-hop lane logic on the west edge and the ``cable_`` ports face the cable-hop lane logic on the east edge. Both sets are identical, and the table gives the ``host_`` names.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``host_rx_data``
     - in
     - 256
     - Receive beat. Beat k of a flit carries flit bytes 32k to 32k+31, byte j of the beat on bits 8j+7 to 8j.
   * - ``host_rx_valid``
     - in
     - 1
     - A beat is on ``host_rx_data``. A beat is transferred in every cycle in which valid and ready are both high.
   * - ``host_rx_sof``
     - in
     - 1
     - The beat is beat 0 of a flit. Valid only with ``host_rx_valid``.
   * - ``host_rx_uncorr``
     - in
     - 1
     - The lane logic could not correct the flit. Read with beat 7 only.
   * - ``host_rx_ready``
     - out
     - 1
     - High whenever the core domain is out of reset. The receiver takes one beat every cycle and never stalls.
   * - ``host_tx_data``
     - out
     - 256
     - Transmit beat, same byte order as the receive beat.
   * - ``host_tx_valid``
     - out
     - 1
     - A beat is on ``host_tx_data``.
   * - ``host_tx_sof``
     - out
     - 1
     - The beat is beat 0 of a flit.
   * - ``host_tx_ready``
     - in
     - 1
     - The lane logic takes the beat. While it is low the same beat, valid and sof are shown again in the next cycle. Ready has no latency, so this input reaches the output register's hold enable through a buffer tree and no flop.
   * - ``host_link_up``
     - in
     - 1
     - The hop's physical link is trained and carries flits. The lane logic lowers it for every retrain.
   * - ``host_link_restart``
     - out
     - 1
     - The block asks the lane logic to retrain the hop. It stays high until ``host_link_up`` has been seen low.

A beat with ``valid`` high and ``sof`` low outside a flit, or ``sof`` high inside a flit, starts realignment: the receiver discards the partial flit and counts it as a receive error. A ``sof`` inside a flit begins a new flit at that beat. Beats before the first ``sof`` of a session, and beats without ``sof`` after a realignment until the next ``sof``, are discarded without another count. Input gaps (``valid`` low) may occur between any two beats and only delay the flit. The lane logic must deliver every flit that it receives, with ``uncorr`` set for one that it cannot correct, and must never drop a whole flit, because a payload flit with an implicit sequence number would otherwise take the number of the missing one.

Link, interrupt and status
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``irq``
     - out
     - 1
     - High while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` are both set.
   * - ``status_host``
     - out
     - 4
     - Bit 0 the link session is up, bit 1 acks are held back on the hop, bit 2 the hop's transmitter is replaying, bit 3 ``host_link_restart`` is high.
   * - ``status_cable``
     - out
     - 4
     - The same for the cable hop.

AHB-Lite
~~~~~~~~

The slave follows AMBA AHB-Lite (AMBA 3 AHB-Lite Protocol Specification, slave interface). Only word transfers (``ahb_hsize`` = 2) are served. ``ahb_hburst`` and ``ahb_hprot`` are ignored, and a burst is served as single transfers. ``SEQ`` is treated as ``NONSEQ``, and ``BUSY`` as ``IDLE``.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``ahb_hsel``
     - in
     - 1
     - Slave select
   * - ``ahb_haddr``
     - in
     - 12
     - Byte address. Bits 1 and 0 are ignored.
   * - ``ahb_htrans``
     - in
     - 2
     - Transfer type
   * - ``ahb_hwrite``
     - in
     - 1
     - Write
   * - ``ahb_hsize``
     - in
     - 3
     - Transfer size
   * - ``ahb_hburst``
     - in
     - 3
     - Ignored
   * - ``ahb_hprot``
     - in
     - 4
     - Ignored
   * - ``ahb_hwdata``
     - in
     - 32
     - Write data
   * - ``ahb_hready``
     - in
     - 1
     - The previous transfer on the bus has ended
   * - ``ahb_hreadyout``
     - out
     - 1
     - Low while this slave extends the data phase
   * - ``ahb_hresp``
     - out
     - 1
     - ERROR response
   * - ``ahb_hrdata``
     - out
     - 32
     - Read data

A transfer is accepted at a rising ``fab_clk`` edge with ``ahb_hsel``, ``ahb_htrans[1]`` and ``ahb_hready`` high. Every accepted transfer inserts wait states while it crosses to the core domain and back. The write data is sampled once, at the first edge of the data phase, and the request goes to the core three edges later, once a fabric reset that fell during the data phase has reached the slave. An OKAY transfer therefore has seven wait states. It then ends in one of three ways:

* OKAY, with ``ahb_hreadyout`` high and ``ahb_hresp`` low. A read returns its data in that cycle.
* ERROR, with the two-cycle response of AHB-Lite: one cycle with ``ahb_hreadyout`` low and ``ahb_hresp`` high, then one with both high. A write that ends in ERROR changes nothing.
* ERROR is given to an access of a size other than a word, to an address that the register map does not list, to any access while the core domain is in reset or has not yet reported ready, and to an access whose crossing a core reset cuts short. The core reports ready 32 ``core_clk`` cycles after its reset ends inside, and the fabric side sees it two ``fab_clk`` edges later.
* A transfer presented while ``fab_rst_n`` is low ends with ERROR after two wait states and changes nothing.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - function
   * - ``core_clk``
     - in
     - 1
     - Datapath clock, 925 ps in the base revision and 890 ps in the ECO revision
   * - ``core_rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous. It is synchronised inside.
   * - ``fab_clk``
     - in
     - 1
     - AHB-Lite clock, 4.0 ns, asynchronous to ``core_clk``
   * - ``fab_rst_n``
     - in
     - 1
     - Fabric reset, active low, asynchronous. It is synchronised inside.
   * - ``scan_en``
     - in
     - 1
     - Shift enable
   * - ``scan_mode``
     - in
     - 1
     - Test mode. Holds both synchronised resets inactive and makes every clock gate transparent.
   * - ``scan_in``
     - in
     - 16
     - Chain inputs. Chains 0 to 14 are in the ``core_clk`` domain, chain 15 in the ``fab_clk`` domain.
   * - ``scan_out``
     - out
     - 16
     - Chain outputs. Each chain inverts, because the scan flop has an inverted output.

Pin count and edges
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - west
     - ``host_*``
     - 521
   * - east
     - ``cable_*``
     - 521
   * - north
     - ``fab_clk``, ``fab_rst_n``, ``ahb_*``, ``irq``, ``status_host``, ``status_cable``
     - 104
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_*``
     - 36

Reset behaviour at the ports
----------------------------

Both resets are released through two-flop synchronisers, and every other flop has a synchronous reset. A reset therefore takes effect inside at the second rising edge of its clock after the reset input falls, and ends two edges after it rises. The registered outputs show it one edge later, from the third rising edge. The clock must run during reset.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - event
     - what the ports show
   * - ``core_rst_n`` low
     - ``*_rx_ready``, ``*_tx_valid``, ``irq`` and ``status_*`` are low, and ``*_link_restart`` is high. Stored flits, sequence state, counters and configuration return to their reset values. Every AHB access ends with ERROR, including one that was waiting for the core.
   * - ``core_rst_n`` released
     - ``*_rx_ready`` rises. Both links are asked to retrain, so every hop starts a new link session, and flits flow once both links are up again. The first AHB access after the fabric has seen the core ready completes normally.
   * - ``fab_rst_n`` low
     - The AHB slave returns to idle with ``ahb_hreadyout`` high and ``ahb_hresp`` low from the third rising edge, after the second cycle of an ERROR response that was under way. A transfer presented while ``fab_rst_n`` is low ends with ERROR after two wait states, and no request reaches the core. A write whose data phase the reset cuts lands with the data that the master drove at the first edge of its data phase, or not at all, and never with what ``ahb_hwdata`` shows during the reset. The core domain keeps its configuration, counters and traffic.
   * - ``fab_rst_n`` released
     - A transfer accepted at the first rising edge after ``fab_rst_n`` rises is captured, held with ``ahb_hreadyout`` low until the slave is out of reset, and then served. ``fab_rst_n`` must meet the synchroniser's setup time before that edge, or the transfer may end with ERROR. Before its first request the slave waits until the core's acknowledge is low. The first read returns the value in use in the core.

Register map
------------

Registers are 32 bits wide, live in the ``core_clk`` domain and are reached through the request and acknowledge crossing. Unlisted bits read 0 and ignore writes. A write to a read-only register ends OKAY and changes nothing. Every hop has its own block of configuration and counters. The host hop's configuration applies to the receive side of the host hop (the h2c holding buffer) and to the transmitter that drives ``host_tx``.

.. list-table::
   :header-rows: 1
   :widths: 10 24 8 14 44

   * - address
     - name
     - access
     - reset
     - function
   * - 0x000
     - ``ID``
     - RO
     - 0x4446_0100
     - Block identifier and revision
   * - 0x004
     - ``CONTROL``
     - WO
     - 0
     - Bit 0: writing 1 starts a link restart on both hops. Reads 0.
   * - 0x008
     - ``IRQ_STATUS``
     - W1C
     - 0
     - Sticky event bits, below
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - One enable for each bit of ``IRQ_STATUS``
   * - 0x010
     - ``LINK_STATUS``
     - RO
     - 0x0000_0088
     - Bits 3 to 0 ``status_host``, bits 7 to 4 ``status_cable``, bits 13 to 8 h2c holding-buffer occupancy, bits 21 to 16 c2h holding-buffer occupancy, bits 30 to 24 host-hop flits in flight, bit 31 zero. A new flit counts in flight from the edge after the one that loads its beat 0, until the ack that frees it takes effect.
   * - 0x014
     - ``CABLE_IN_FLIGHT``
     - RO
     - 0
     - Bits 6 to 0: cable-hop flits in flight, counted as in ``LINK_STATUS``
   * - 0x020, 0x040
     - ``HOLD_THRESHOLD``
     - RW
     - 16
     - Bits 5 to 0. Acks are held back while the hop's holding buffer holds more flits than this.
   * - 0x024, 0x044
     - ``HOLD_LIMIT``
     - RW
     - 256, 512
     - Bits 15 to 0. Longest hold-back in core cycles. Must be shorter than the far end's replay timer.
   * - 0x028, 0x048
     - ``REPLAY_TIMEOUT``
     - RW
     - 256, 1024
     - Bits 15 to 0. Core cycles from the last transmission of the oldest unacknowledged flit to a replay. The timer fires this many cycles plus 3 after the edge that loads the flit's beat 0, or plus 4 for a replayed flit (Transmit rules in the specification).
   * - 0x02C, 0x04C
     - ``NAK_WINDOW``
     - RW
     - 128, 576
     - Bits 15 to 0. A repeated NAK of n is ignored until this many core cycles after flit n + 1 was last sent. The window opens this many cycles plus 4 after the edge that loads beat 0 of the replayed flit n + 1, and never sooner than 6 cycles after it. Set to one round trip of the hop.
   * - 0x030, 0x050
     - ``REPLAY_LIMIT``
     - RW
     - 4
     - Bits 2 to 0. Replays in a row from one sequence number, without ack progress, that end the link session. 0 means 8. A value written below the count already reached acts once the count, which wraps at 16, reaches it.
   * - 0x100 to 0x124
     - host counters
     - RW
     - 0
     - Ten 32-bit event counters of the host hop, below
   * - 0x180 to 0x1A4
     - cable counters
     - RW
     - 0
     - The same for the cable hop

Where two addresses are given, the first is the host hop's and the second the cable hop's, and so are the two reset values.

Interrupt status
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bit
     - event
   * - 0, 1
     - replay limit reached on the host hop, on the cable hop
   * - 2, 3
     - ``*_link_up`` fell during a session, host hop, cable hop
   * - 4, 5
     - a flit was received in error (bad CRC, ``uncorr``, reserved replay command or broken framing), host hop, cable hop
   * - 6, 7
     - a good in-sequence flit was dropped because the holding buffer was full, host hop, cable hop
   * - 8
     - a DLLP was dropped from a full DLLP queue, either direction

Counters
~~~~~~~~

Offsets are from 0x100 (host hop) and 0x180 (cable hop). A write of any value clears a counter. Counters wrap at 2^32.

.. list-table::
   :header-rows: 1

   * - offset
     - counts
   * - 0x00
     - payload flits received and stored
   * - 0x04
     - flits received with a bad CRC, ``uncorr``, a reserved replay command or broken framing
   * - 0x08
     - duplicate payload flits dropped
   * - 0x0C
     - good in-sequence flits dropped because the holding buffer was full
   * - 0x10
     - NAK events started by the receiver (a repeated NAK in later flits is not counted again)
   * - 0x14
     - NAKs received that started a replay
   * - 0x18
     - replays started, by NAK or by the timer
   * - 0x1C
     - replays started by the timer
   * - 0x20
     - new payload flits sent
   * - 0x24
     - DLLPs dropped from this hop's receive queue

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - AHB write to ``IRQ_STATUS`` and a core event on the same bit in one core cycle
     - The bit stays set. No event is lost.
   * - AHB write to a counter and an event of that counter in one core cycle
     - The write wins, and the counter reads 0 afterwards.
   * - AHB read of a counter while it counts
     - The value of the core cycle in which the request is taken. An event in that cycle is counted after it.
   * - Writes to ``CONTROL`` while a restart is under way
     - The restart starts again, and both links are asked once more to retrain.
   * - An ack and a NAK due on one hop in one transmitted flit
     - The flit carries the NAK, which names the last sequence number acked on the wire and so acks too.
   * - An explicit sequence number and an ack or NAK due in one flit
     - The flit carries the explicit sequence number. The ack or NAK goes in the next flit.
   * - An ack received during a replay
     - The ack frees its entries. The replay goes on from the later of its own position and the first unacknowledged flit, and ends if none is left. The next payload flit after such a skip carries an explicit sequence number.
   * - A NAK received during a replay
     - A NAK with a new sequence number restarts the replay from the flit after it. A NAK of the number already NAKed is ignored until flit n + 1 has been sent again in the current replay and ``NAK_WINDOW`` cycles have passed since.
   * - Holding-buffer write and read in one cycle
     - Cannot happen. The write port owns even cycles and the read port odd cycles of a free-running phase bit.
   * - A holding-buffer slot freed by the transmitter in the cycle that the receiver allocates one
     - The freed slot is free from the next cycle.
   * - A flit that is not stored and the next flit's beat 0, with no other slot free
     - The slot of the flit that is not stored is free from the cycle after its judgement, 3 cycles after its beat 7 is at the receive pins. A flit whose beat 0 arrives in that cycle or later takes it. A flit that follows without a gap allocates 2 cycles earlier and is dropped as full.
   * - A DLLP arriving at a full DLLP queue
     - The oldest queued DLLP is dropped and counted, and the new one is queued. If a flit of the other hop starts in that cycle, the head is dropped and counted and the flit takes the next entry. A flit that started one cycle earlier takes the head first, so nothing is dropped. An UpdateFC carries an absolute credit limit, so a later one supersedes a dropped one.
   * - Flits in both directions and acks crossing between the hops
     - The two directions are independent except through the translator. An ack or NAK changes the other direction's transmit state at the fourth ``core_clk`` edge after the edge that takes beat 7 of the flit that carries it. A slot whose read-ahead has already started and whose choice the ack or NAK changes carries a NOP flit, or the flit of the new choice when its first beats have been read ahead by the slot boundary, and the new choice applies from the following slot.

Design review
=============

The plan was reviewed against the requirements before design work began, by working concrete cases through it: area and pin counts against the floorplan, timing budgets across boundaries and corners, clock and power plans, and the design's own hazards. A second reading of the plan added the cases S1 to S6. The spare-cell plan (dapitan_frm specification, Spare cells) was worked through in the same way, which added the cases E1 to E5. Each row gives the failing case, its severity, the fix or the reason for none, and the bench run (``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A bypass register for beats 0 and 1, used while the holding buffer is empty, is overwritten by the next back-to-back flit, which arrives at cycle 9 while the first commits at 11 and leaves as late as 19. Without any bypass, a RAM read after the commit gives 21 to 22 cycles of latency.
     - high
     - No bypass. The transmitter reads the head flit ahead of each slot boundary before its CRC result is known, and the commit selects it or a NOP. The receiver holds two flits in progress. Store and forward takes 11 cycles, 18 at worst.
     - bench ``slots`` (back-to-back flits at every slot phase), latency figure of ``workload``
   * - R2
     - UpdateFC and other DLLPs arrive in NOP flits when one direction is idle. Keeping only a NOP's ack fields loses them, and a host that only writes runs out of credits.
     - high
     - The DLLP of every good flit, NOP flits included, is queued per direction and sent in the next flit on the other hop.
     - bench ``credits``
   * - R3
     - ``tx_ready`` registered at the pin is seen one cycle late, so a beat shown while ready is low is replaced by the next beat and lost or reordered.
     - high
     - ``tx_ready`` drives the output register's hold enable through a buffer tree, a stated exception to the port register rule.
     - bench ``ready`` (ready low at every beat position), random back-pressure in ``workload``
   * - R4
     - An AHB counter read whose handshake is cut by ``core_rst_n`` leaves HREADYOUT low through the reset and then completes OKAY with a reset value. A new access during core reset hangs.
     - high
     - A core-ready level, cleared by core reset, is synchronised into ``fab_clk``. Accesses while it is low, and handshakes cut short, end with ERROR. The handshakes are four-phase.
     - bench ``resets``, ``ahb``
   * - R5
     - The far end repeats its NAK in every flit until the missing flit arrives. Restarting the replay on each one sends the flit about 63 times on a 450 ns cable.
     - medium
     - A NAK that repeats the sequence number of the replay under way is ignored, within the NAK window of S5.
     - bench ``naks``, message model
   * - R6
     - One input gap and one ready-low cycle move the first beat out to cycle 21 on a 12-cycle path.
     - medium
     - The path is cut to 11 cycles. Latency is defined with gap-free input and ready high, each gap or stall adding one cycle, and reported both ways.
     - bench ``workload`` and ``slots`` (both latency figures)
   * - R7
     - Ack hold-back cannot stop the far end, and a full-buffer NAK or a duplicate's ack names flits beyond the held-back point, which releases the acks while the buffer is full. A far-end replay timer that expires during hold-back resends stored flits.
     - medium
     - While acks are held back, every ack, NAK and duplicate answer names the last sequence number already acked on the wire. Hold-back is limited by ``HOLD_LIMIT`` to less than the far end's replay timer. The threshold and the replay length that its headroom covers are derived in the specification.
     - message model, bench ``holdback`` (64-flit cable replay under full host traffic, far-end timer expiry during hold-back)
   * - R8
     - ``fab_rst_n`` alone returns a fabric register file to defaults in mid-traffic, so either the threshold changes under traffic or the first read after the reset misreports the value in use.
     - medium
     - Configuration registers and counters live in the core domain behind the handshakes. The fabric side waits for the acknowledge to fall after its reset.
     - bench ``resets`` (fabric reset alone, then read-back of every configuration register)
   * - R9
     - Closing the base with 40 ps of margin at 925 ps makes an 885 ps design, so the ECO has nothing to do, and the base misses its own budget where the requirement is met.
     - medium
     - The base closes at a WNS of zero or better at 925 ps. The ECO is budgeted from the base's slack histogram against about 1,440 instances a round, with SLVT at most 12% and local density headroom in the base.
     - base sign-off run, slack histogram at 890 ps, ECO round records
   * - R10
     - The block signs off at the full 3% of IR drop and leaves nothing for the levels above.
     - medium, not taken
     - No change. The analysis feeds each rail at the bump points on M9, the top metal, so the figure already is the whole on-die drop from bump to cell, and no on-die level lies between. The integration notes state this split.
     - ``signoff`` ir with the bump-point sources
   * - R11
     - AHB inputs registered at the pin with no logic cannot set HREADYOUT for the first data-phase cycle (wait state, ERROR), because HTRANS is seen one edge late.
     - medium
     - AHB inputs are decoded before their first flop, within the 2.0 ns left inside.
     - bench ``ahb`` (wait states, ERROR, IDLE and back-to-back transfers)
   * - R12
     - The pin table gave 520 pins for each lane edge and 106 for the north edge.
     - low
     - Corrected to 519 and 104, then to 521 on each lane edge when the link ports of S2 were added.
     - floorplan check in CI (pin sides and counts)
   * - S1
     - A bit flips in the holding buffer after the flit was acked to the host. The far end rejects the flit on every replay, so the hop replays the same bad copy for ever, the in-flight table and the holding buffer fill, and h2c stops.
     - high
     - Replays in a row from one sequence number without ack progress are counted. At ``REPLAY_LIMIT`` the hop stops replaying, raises its replay-limit interrupt and restarts both links.
     - bench ``restart`` (the far end rejects one flit on every replay)
   * - S2
     - After a core reset the block expects sequence number 1 while the host goes on from 501, so every flit is dropped and the hop hangs. A cable link that retrains restarts its numbering while the block goes on from its old number, and only a reset of both hops is available.
     - high
     - Each hop has a ``*_link_up`` input and a ``*_link_restart`` output. Core reset, a link going down, the replay limit and a register write start a restart of both links, which clears both hops' sequence state and every buffer.
     - bench ``restart``, ``resets``
   * - S3
     - The block's LEF obstructs the reserved M7 stripes, so the chip router cannot use the tracks reserved for it, and the rest of M7 is open, so it may short to the block's own M7 wires.
     - high
     - The exported LEF leaves the reserved stripes open and obstructs the rest of M7. The stripe blockages serve only the block's own routing.
     - ``make views``, whose LEF step stops on an M7 obstruction over a reserved stripe, an M7 gap outside the stripes or a block M7 strap in a stripe; passed on p08's final database (stripes at 4 to 8 um and every 12 um after it left open)
   * - S4
     - Six DLP bytes cannot hold a flit type, a 10-bit sequence number, an ack/NAK type, a 10-bit ack number and a 32-bit DLLP. A real host uses one 10-bit field whose meaning a replay command gives.
     - high
     - The DLP follows the flit mode field set: one 10-bit field with a replay command (explicit sequence number, ack, NAK), the DLLP, and implicit numbering with the rules for explicit numbers.
     - message model, bench ``sequence``
   * - S5
     - In light traffic a single outstanding flit is corrupted on the cable. The far end repeats NAK N for a round trip, and each repeat after the short replay starts another, so only about ten new flits leave in 63 slots and the host side overflows.
     - medium
     - A NAK that repeats the number of the last NAK that started a replay is ignored until ``NAK_WINDOW`` cycles after the flit it names was last sent. The replay timer covers a lost retry.
     - bench ``naks``, message and cycle models
   * - S6
     - A transfer accepted in the first fabric cycle after ``fab_rst_n`` rises meets a slave still held in reset by the synchroniser, completes OKAY and is lost.
     - medium
     - The address-phase capture stays active while the synchronised reset is released, and a captured transfer is held with ``ahb_hreadyout`` low until the slave can serve it.
     - bench ``resets`` (access in the first fabric cycle after ``fab_rst_n`` rises)
   * - E1
     - Spare scan flops on no chain would trip the scan-shift check and the floorplan check's scan-enable rule. Spares placed before the stitch stage would be stitched into chains, and a tied clock pin stops that stage.
     - high
     - Spares carry the prefix ``spare_`` and go in after routing. The scan-shift check and the floorplan check leave out instances with the prefix. The spare check confirms that every spare input is tied and that no spare is on a chain.
     - ``make check-spares`` and ``make eco-check-spares`` on both revisions with spares, ``make spare-cases``
   * - E2
     - A spare flop with its clock pin tied is an unclocked register, which sign-off's constraint check fails. Putting the spare flops on the tree would mean building the frozen base's clock tree again, and ECO round 2 clears dont_touch on every cell with a pin on a clock net.
     - high
     - Spares go into free sites of the routed base, by a stage that moves no cell. The two spare flops of each cluster join the ungated ``core_clk`` leaf nearest to the cluster's first flop in the same stage, and those leaves are routed with the held ECO route. The base is timed again, and its mean port-register arrival and its hold at FF are compared with release 1.0's. Spares keep dont_touch through every round.
     - whole sign-off of both revisions with spares, and the base's frozen check against release 1.0's database
   * - E3
     - Equivalence of a metal-only change against a fresh synthesis of the patched RTL compares unrelated structures, the CRC-64 XOR trees among them, where an undecided point fails.
     - medium
     - The change's synthesis netlist is the frozen synthesis netlist with only the patch applied. The RTL check against the patched RTL proves the function.
     - sign-off of the metal-only trial (equivalence and RTL checks)
   * - E4
     - Building the changed register's whole fan-in cone again from spares (bit 0 of the register read mux, about 34 data bits and the decode) takes dozens of spares from far away and rewires about a hundred nets.
     - medium
     - The frozen cone stays, and only the changed term is added, with a few spares.
     - record of the metal-only trial (spares used, nets rewired, distances)
   * - E5
     - The kit has no 2:1 mux cell.
     - low
     - The mux kind is an AO22 with an inverter on the select, counted as a pair.
     - the spare check's report

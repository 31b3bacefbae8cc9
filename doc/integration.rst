Integration notes
=================

``dapitan_frm`` is placed once per retimer port, between the host-hop lane logic on its west edge and the cable-hop lane logic on its east edge. It ships in two revisions with the same pins, outline, macros, power grid and clock tree: the base revision at a ``core_clk`` period of 925 ps, and the ECO revision at 890 ps for the lane logic's faster stepping. This note gives what the chip level must provide and what it can rely on. Ports and registers are specified in the interface document, and the design in the specification.

Pins
----

The die is 196.02 um wide and 293.76 um tall, and every pin lies on its edge.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - pins
     - layers
   * - west
     - ``host_rx_*`` and ``host_tx_*`` (256-bit data, valid, sof, ready, ``host_rx_uncorr``), ``host_link_up``, ``host_link_restart``
     - 521
     - M4 and M6
   * - east
     - the same with ``cable_``
     - 521
     - M4 and M6
   * - north
     - ``fab_clk``, ``fab_rst_n``, ``ahb_*``, ``irq``, ``status_host[3:0]``, ``status_cable[3:0]``
     - 104
     - M5
   * - south
     - ``core_clk``, ``core_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 36
     - M5

On each lane edge, ``*_rx_*`` of the h2c direction and ``*_tx_*`` of the c2h direction sit in the halves that the macro rows leave free: ``host_rx_`` and ``cable_tx_`` in the north half, ``host_tx_`` and ``cable_rx_`` in the south half. The pin order within each group is fixed and is given by the LEF.

Lane logic
----------

The lane logic abuts the block, and every lane port is timed with 40% of the core period outside the block on each side. Every lane, link, interrupt and status port has a flop at the block edge, except ``*_tx_ready``, which reaches the transmit output register's hold enable through a buffer tree.

The lane logic must:

* run its parallel interface on ``core_clk``,
* deliver every flit that it receives, and flag with ``*_rx_uncorr`` one that FEC could not correct, because a dropped flit would let the next implicit sequence number be taken for the missing one,
* fill the FEC bytes 250 to 255, which the block sends as zeros,
* hold ``*_link_up`` low through every retrain, and retrain the hop when ``*_link_restart`` is high,
* discard a flit on ``*_tx_*`` whose beat 0 the block showed before ``*_link_up`` rose, because the block finishes a flit under way across a restart and its ack or explicit sequence number must not reach the far end's new session.

Both hops always restart together. After core reset both ``*_link_restart`` outputs are high until each ``*_link_up`` has been seen low.

Port budgets
------------

The SDC of each mode gives every port its budget as an input or output delay. The budgets are fractions of the period, so the ECO revision's are shorter by the same share.

.. list-table::
   :header-rows: 1

   * - ports
     - budget outside the block
     - base, 925 ps
     - ECO, 890 ps
     - assumed of the chip
   * - ``host_*``, ``cable_*`` (``*_link_up`` and ``*_link_restart`` included)
     - 40% of the ``core_clk`` period, in and out
     - 370 ps
     - 356 ps
     - the lane logic abuts the block and launches and captures on ``core_clk`` from the same tree
   * - ``ahb_*``
     - 2.0 ns, in and out
     - 2.0 ns
     - 2.0 ns
     - the fabric's AHB-Lite master on ``fab_clk``
   * - ``irq``, ``status_*``
     - 55% of the ``core_clk`` period, out
     - 509 ps
     - 490 ps
     - routed across the chip to their receivers

The delays are measured from the mean clock arrival at the block's port registers, which the block keeps within 30 ps of each other (sign-off figures in the README). The chip's clock tree must bring ``core_clk`` to the lane logic's registers at that same arrival. The SDC drives every input with a BUFx2 of the kit's LVT library and loads every output with 4 fF, and ``irq`` and ``status_*`` with 10 fF. Minimum input and output delays are zero.

Clocks and resets
-----------------

``core_clk`` enters at the south edge and ``fab_clk`` at the north edge. They are asynchronous to each other, and no path between them needs balancing at the chip level. Both resets are asynchronous inputs that the block synchronises in two flops, and both clocks must run while a reset is asserted. A reset takes effect at the second rising edge of its clock and ends two edges after its input rises.

Each domain can be reset alone:

* ``core_rst_n`` alone clears every flit, sequence number, counter and configuration register. While it is asserted ``*_rx_ready``, ``*_tx_valid``, ``irq`` and ``status_*`` are low, ``*_link_restart`` is high, and every AHB access, including one under way, ends with ERROR. After it both links must retrain before flits flow again.
* ``fab_rst_n`` alone returns the AHB slave to idle. The core keeps its configuration, counters and traffic, and the first read after the reset returns the value that the core uses. A transfer presented while ``fab_rst_n`` is low ends with ERROR and changes nothing. A write whose data phase the reset cuts lands with its own data or not at all, whatever ``ahb_hwdata`` shows in the reset, provided that ``fab_rst_n`` falls no later than the reset of the master that issued it. A transfer in the first cycle after ``fab_rst_n`` rises is held with ``ahb_hreadyout`` low and then served.

The interface document (Reset behaviour at the ports) gives the cycle-by-cycle behaviour.

Scan
----

Scan shift runs with ``scan_mode`` and ``scan_en`` high and both clocks from the tester at 100 MHz. ``scan_mode`` holds both synchronised resets inactive and makes every clock gate transparent. Every chain lies in one clock domain, so no lockup latch is needed, and every chain inverts, because the kit's scan flop has only an inverted output.

.. list-table::
   :header-rows: 1

   * - chain
     - ports
     - clock
     - flops
   * - 0
     - ``scan_in[0]``, ``scan_out[0]``
     - ``core_clk``
     - 825
   * - 1 to 14
     - ``scan_in[1]`` to ``[14]``, ``scan_out[1]`` to ``[14]``
     - ``core_clk``
     - 824 each
   * - 15
     - ``scan_in[15]``, ``scan_out[15]``
     - ``fab_clk``
     - 73

The chains are stitched by placement, so their order is in the flow's scan_chains.txt of each build (not committed) and not fixed by the RTL. The ECO revision keeps the base's chains. In ``func`` the scan ports are timed like the lane ports, 40% of the period of their chain's clock.

Routing and power
-----------------

The block routes signals on M2 to M7. A third of the M7 tracks over the block are left for the retimer's lane buses as vertical stripes 4 um wide on a 12 um pitch. The block's LEF leaves those stripes open and obstructs the rest of M7, so chip-level routes over the block must use the stripes. The last stripe at the east edge is clipped by the die to 0.29 um.

M8 and M9 carry the power mesh. The block's IR-drop figure is taken from feed points on its M9 straps under 16 um bumps on a 50 um grid, with the two rails offset by 25 um. M9 is the top metal and the bumps land on it, so the 3% per rail covers the whole on-die drop from bump to cell, and no on-die level lies between the bumps and the block. The block must be placed on the bump array so that the joint 25 um lattice of both rails is centred on its die: the first VDD bump centre lies 10.51 um from the die's west edge and 9.38 um from its south edge, modulo 50 um, and the first VSS bump 25 um further in each direction. Each rail then has 4 x 6 whole bumps over the die. The analysis counts only those bumps. Aligned at the die corner instead (first VDD bump at 25 um, first VSS bump at 50 um), the VSS lattice loses a column and a row to the die edge, the same current returns through 15 VSS bumps against 24 VDD bumps, and VSS drops 3.3% at the corner holding-buffer stacks. A chip whose bump array meets the block otherwise, or that feeds the block other than through bumps over it, must analyse the drop again.

Hand-off views
--------------

``make views`` writes the views of both revisions, each from its own final database: the base revision's into ``build/flow/views/`` and the ECO revision's into ``build/eco/views/``. ``make gds`` writes the base's layout into ``build/flow/final.gds``, and ``make eco-revision`` the ECO revision's into ``build/eco/final.gds``. None of them is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents
   * - ``dapitan_frm.lef``
     - abstract with the supply pins on M9, every layer from M1 to M9 obstructed over the die except the reserved M7 stripes, which are open over their full height
   * - ``dapitan_frm_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing models, one corner a session, from the func constraints at the revision's period without ``set_driving_cell`` and the extracted parasitics
   * - ``dapitan_frm.spef``
     - parasitics from the kit's single extraction rule set, so one file serves every corner
   * - ``dapitan_frm.v``, ``dapitan_frm_pg.v``
     - netlist without and with supply pins (taps and fill only in the second)
   * - ``dapitan_frm_func.sdc``, ``dapitan_frm_shift.sdc``
     - the constraints of each mode at the revision's period, with the port budgets resolved against the built clock tree
   * - ``final.gds``
     - the layout, with the fakeram macros as empty cells because the kit ships no layout for them

Each corner's timing view is written in a session with only that corner loaded and from an SDC without ``set_driving_cell``. With several corners loaded, the fast view takes the slow clock-to-output and hides hold misses at the chip level. The timing models keep only the worst clock-to-output of each arc, and their input hold values include the block's own clock insertion delay.

.. list-table::
   :header-rows: 1

   * - revision
     - ``core_clk``
     - database
     - views
   * - base
     - 925 ps
     - the base's final database (run p10, signed off)
     - ``build/flow/views/``, ``build/flow/final.gds``
   * - ECO
     - 890 ps
     - the last ECO round's database on a copy of the base's
     - ``build/eco/views/``, ``build/eco/final.gds``

The two sets must not be mixed. The LEF, pins and outline are the same, but cell sizes, threshold flavours and buffers differ, and so do the netlists, parasitics and timing models. The clock tree has the same cells, connections and wiring in both, because the ECO rounds route only their own nets and hold every other net. The README lists what each revision's sign-off gave and what is still open.

Spare cells and metal-only changes
----------------------------------

Both revisions carry the same 1,008 spare cells in the same places: 48 clusters on a lattice of 6 by 8 over the core, each with two INVx2, BUFx4, NAND2x1, NOR2x1, XOR2x1 and SDFHx1, one AOI21x1, OAI21x1, AOI22x1, OAI22x1 and XNOR2x1, a 2:1 mux built as an AO22x1 with an INVx1 on the select, and a TIEHIx1 and a TIELOx1, all LVT (dapitan_frm specification, Spare cells). Their names start with ``spare_``. Every spare input is on its cluster's tie net, driven by the cluster's TIELO, every output is open, and each spare flop's clock is on a nearby ungated ``core_clk`` leaf. The spares are dont_touch, are on no scan chain, and stand in the netlists like any other cell. ``make check-spares`` and ``make eco-check-spares`` report them by kind and give the largest distance from any site to a spare of each kind.

A late logic fix is made in metal only, on either revision's final database. The frozen logic stays as it is, and only the changed term is added from the spares nearest the register whose next state changes. No instance is added, moved, resized or removed, and a gate that falls dead stays in place with its inputs tied. The changed nets alone are routed, with every other net held (the held ECO route of flow/eco_route.tcl), so the base layers and the clock tree's wiring stay as signed off. The router's checker then runs over the new wires against the held ones, and a regular signal net that it finds beside a corner-spacing or end-of-line marker is released and routed again with the changed net; clock nets and supply nets are never redrawn, and the route names every net that it released. The flow is in eco/retired/trial.mk and eco/retired/trial/, outside the build and CI, and runs at commit 0a9bdaf, where the Makefile includes it: the RTL and bench patches, the list of registers whose next state changes, the patched synthesis netlist against which equivalence is proven, the edit of the database, and a sign-off configuration whose ``[frozen]`` table keeps the base layers and names the metal layers that the change left as they were. It was tried on one change, the ``ID`` register's revision field one up; the trial is not a released revision.

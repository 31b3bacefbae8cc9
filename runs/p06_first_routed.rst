p06: first pass from the frozen netlist to a routed database
===========================================================

p06 takes the frozen RTL (commit 7444575) with the outline fixed at 194.94 x 292.68 um through every stage:
placement as in p05, scan stitching, the clock tree, global routing with repair, and detailed routing. Its
placement equals p05's to the figure (+1.5 ps, 89,142 cells), because the fixed outline is the one that p05
computed from the same netlist.

Clock tree
----------

The tree is built from a BUFx12f root at the die centre. The tree builder drives the 28 clock gates from a macro
tree of their own that ends far ahead of the register leaves, so in a first trial the gated registers (the two
1,296-flop in-flight tables among them) were clocked about 250 ps before the ungated ones, and the gates' enables
lost that time:

.. code-block:: text

    519.80 source latency u_core_rst.release_last_reg/CLK ^
   -232.99 target latency u_translator.u_host_hop.u_table_gate.u_icg/CLK ^
   worst slack max -195.74

The stage now delays each gate's clock pin with BUFx4 cells until its registers reach the mean arrival of the
ungated ones. At SS with placement parasitics the ungated registers arrive at 457.7 ps on average, and the 28
gated branches between 443.3 and 475.2 ps. The 24 SRAM clock pins are taken off the tree while it is built and then
joined to the nearest register leaf, where they arrive 11 to 52 ps after the register mean.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree, before repair
     - after setup and hold repair
   * - setup WNS at SS
     - -75.4 ps
     - +0.1 ps
   * - hold WNS, worst of SS, TT and FF
     - -81.3 ps (scan inputs)
     - +10.0 ps, 4,122 hold buffers (+1.6% area)

Global route
------------

Global routing on M2 to M7 with the M7 stripes has no overflow, with 25.5% of the resources used (M3 43.8%, M7
5.8%). With its parasitics the setup slack fell to -73.3 ps (TNS -19.3 ns), the loss that p03 to p05 showed on the
transmitters' select and bus nets. Electrical repair on the global routes, setup repair in LVT and then with SLVT,
and hold repair brought it to +0.02 ps (TNS 0) and hold to +8.6 ps, with 126 more hold buffers.

Port registers
--------------

The own clock-tree check on the database after the tree (placement parasitics) found the port registers outside
their 30 ps band at every corner:

.. code-block:: text

   check_clock_tree ss: FAIL 68 of 2071 port registers beyond 30 ps of their mean, first late u_c2h_tx.tx_data[83]_reg +38.3 ps
   late_port_deviation_ps 57.1
   late_port_deviation_register u_h2c_tx.tx_data[240]_reg

The tree builder balances all registers and not the port registers among themselves. A second clock tree run
(p07) added a step that moves each port register lying more than 20 ps from their mean to the leaf within 25 um,
of the same clock gate or root, that brings it closest. With placement parasitics it moved 36 registers and took
the worst deviation from 32.4 to 18.4 ps (the registers that ``*_tx_ready`` reaches included), and the stage still
closed setup (+0.2 ps) and hold (+10.0 ps). p07 was stopped at global routing, because its router would not fit in
memory beside p06's (p06's detailed routing peaked at 44 GB of the machine's 47), so the step is not in the flow
yet.

Detailed route
--------------

Detailed routing ran on 8 threads from the global routes, after 7 minutes of pin access. The first pass left 24,930 markers, most of them on
M2 (end-of-line keep-out 7,263, short 2,256, spacing 601) and M3, where the cell pins and the densest global
routes meet (M2 31.6%, M3 43.8% of their resources in global routing). The next passes brought them down quickly,
and then slowly:

.. list-table::
   :header-rows: 1

   * - iteration
     - markers
     - time
   * - 0
     - 24,930
     - 36 min
   * - 1
     - 2,996
     - 43 min
   * - 2
     - 1,945
     - 21 min
   * - 3
     - 107
     - 8 min
   * - 4 to 34
     - 64 down to 12 (spacing on M4 and M6)
     - under 1 min, and up to 12 min for the passes over stubborn tiles

The router ended at its limit of 64 passes, after 3 hours 36 minutes, with 12 spacing markers on M4 and M6. The
finish stage filled and streamed the database. A whole ``signoff`` run was started on it, and the machine stopped
before the run completed, so p06 has no sign-off figures.

The router's memory reached 44 GB of the machine's 47. The first three passes take most of the time and all of
the memory, so a lower demand on M2 in global routing (a larger layer adjustment there, with room on M4 to M6 at 16
to 22% use) is the first change for the next pass.

Netlist names
-------------

The first equivalence run on this database stopped in Yosys, because the root buffers and the gate delay buffers
had the names of nets (``core_clk_root``, ``u_c2h_rx.u_state_gate.u_icg_delay10175``). The finish stage now gives
every such instance the suffix ``_buffer``.

p08: port registers on the clock tree, and lighter M2 and M3 for detailed routing
================================================================================

p08 rebuilds every stage from an empty build folder on a new machine, from the frozen RTL and the flow scripts of
commit b09dabc. Synthesis and placement repeat p05 and p06 to the figure (setup +1.5 ps with placement parasitics,
89,142 cells), so the flow is repeatable at 8 threads. Two changes against p06 were judged before detailed
routing: a clock-tree step for the port registers, and a lower demand on M2 and M3 in global routing.

Port registers on the tree
--------------------------

After the gated branches are balanced, the clock tree stage now collects the 2,071 port registers (the flops
that the lane, status and interrupt ports reach, without the ``*_tx_ready`` fanout) and moves each one lying more
than 20 ps from their mean arrival to the leaf within 25 um, under the same clock gate or root buffer, whose
registers arrive closest to that mean. Nine registers moved:

.. code-block:: text

   2071 port registers at 456.4 ps
   port register u_h2c_tx.tx_data\[240\]_reg from +33.7 to about -1.6 ps on clknet_leaf_558_core_clk_root_regs
   9 port registers moved
   port registers at 456.3 ps, worst 18.1 ps from the mean

The own clock-tree check on the clock tree database, after setup and hold repair, then passes at SS (18.1 ps),
TT (16.9 ps) and FF (16.3 ps). Its first reading was 38.6 ps at SS, because its placement estimate gave clock wires the
platform's resistance (about 51 ohm/um) while the flow estimates them on M5 (19 ohm/um), where they are
routed. The check now estimates them as the flow does when it has no SPEF; with the SPEF of the routed database it
reads the extracted wires.

Global route
------------

p06 spent most of its 3.6 hours of detailed routing in the first three passes on M2 and M3. p08 routes globally
with layer adjustments of 0.55 on M2, 0.4 on M3 and 0.2 on M4 to M7 (p06: 0.25 on every layer). The M2 demand
fell by about a quarter and the M3 demand by about a seventh, and the rest moved to M4 to M6:

.. list-table::
   :header-rows: 1

   * - layer
     - p06 use
     - p08 use
     - p08 demand
   * - M2
     - 31.6%
     - 39.7%
     - 225,069
   * - M3
     - 43.8%
     - 46.7%
     - 499,998
   * - M4 to M6
     - 16 to 22%
     - 21.8 to 26.1%
     - 800,968
   * - M7
     - 5.8%
     - 9.9%
     - 68,185

The use is of each layer's resource after its adjustment, so p08's figures are of smaller resources. There was
no overflow. Timing with global-route parasitics, before and after repair:

.. list-table::
   :header-rows: 1

   * - figure
     - p06
     - p08
   * - setup WNS at SS, before repair
     - -73.3 ps
     - -65.9 ps
   * - setup TNS, before repair
     - -19.3 ns
     - -22.0 ns
   * - setup WNS after repair and legalisation
     - +0.02 ps
     - -1.86 ps (TNS -8.2 ps)
   * - hold WNS, worst of SS, TT and FF
     - +8.6 ps
     - +9.2 ps

Detailed route
--------------

Detailed routing started after 9 minutes of pin access, on 8 threads, with the router's memory at 40 to 44 GB
from the first pass on (a 16 GB swap file was added by hand on the machine as a guard). The lighter M2 and M3
halved the markers of the second and third passes against p06, but the first two passes took longer:

.. list-table::
   :header-rows: 1

   * - pass
     - p06 markers
     - p06 time
     - p08 markers
     - p08 time
   * - 0
     - 24,930
     - 36 min
     - 19,618
     - 48 min
   * - 1
     - 2,996
     - 43 min
     - 1,813
     - 57 min
   * - 2
     - 1,945
     - 21 min
     - 909
     - 15 min
   * - 3
     - 107
     - 8 min
     - 78
     - 9 min
   * - 4 to 7
     - 64 down to 12 by pass 34
     -
     - 66, 66, 36, 36
     - under 1 min, and 14 min for the stubborn-tile pass 6

After pass 0 most markers were on M2 (end-of-line keep-out 5,496, short 1,274) and M3 (spacing 1,133). After pass
1 the 1,813 were on M3 (spacing 354) and M2 (end-of-line keep-out 528):

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1813.
   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       82     19    354      0     22      0     16      0     29
   eolKeepOut           0    528     64      0     46      0      6      0      0

The router ended at its limit of 40 passes with 12 markers, 3 hours 47 minutes after pin access began, and saved the routed database. All 12 are M4 spacing markers between an
SRAM and the first read-data pin of its neighbour in the same row, for example:

.. code-block:: text

   violation type: Metal Spacing
   	srcs: inst:u_c2h_rxbuf.u_ram_4.u_macro net:u_c2h_rxbuf.u_ram_5.rdata\[0\]
   	bbox = (164.7360, 22.1760) - (164.7600, 22.2240) on Layer M4

They lie where two SRAMs of a row meet, so they point to the macro spacing or the pin access there rather than
to congestion, and more passes are unlikely to clear them. The markers fell from 36 after pass 7 to 20 after pass 19 and 12 after pass 26. Passes on the stubborn tiles took 3 to 15 minutes each. The first passes are still the long ones: the next pass should reach the router with fewer pin-access markers on
M2, where pass 0 spent most of its time.

Not run
-------

The finish stage filled the routed database and streamed it to GDS in 3 minutes (routed_p08.png). The hand-off
views, the whole ``signoff`` run and the own checks on the final database were not run, because detailed routing
ended too late in the working session. The scan-shift simulation ran only on p06's stitched netlist, and
the clock-tree check only on p08's clock tree database with placement parasitics.

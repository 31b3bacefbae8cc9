p11: the base revision laid out again from the repaired RTL
===========================================================

p11 rebuilt every stage from synthesis, because the RTL changed at commit f719e14 to mend six faults that
bench tests found (specification, RTL freeze). The outline, pins, macro placement, power grid and clock tree
structure are those of p10, and the layout scripts are those of this commit. Only the repair stage changed
during the run, as described below.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - step
     - p10
     - p11
   * - synthesised cells
     - 88,733
     - 88,275
   * - utilisation on the scan netlist
     - 51.98%
     - 51.94%
   * - scan flops, chains
     - 12,434; 15 x 824 or 825 and 1 x 73
     - 12,429; 15 x 823 or 824 and 1 x 74
   * - hold buffers, clock tree and global route
     - 5,075 and 99
     - 5,202 and 65
   * - setup WNS on global routes, after repair
     - -3.0 ps (TNS -23.6 ps)
     - -3.2 ps (TNS -9.3 ps)
   * - global-route overflow, resources used
     - 0, 27.85%
     - 0, 27.96%
   * - detailed-route markers per pass
     - 19,286, 1,892, 762, 5, 1, 1, 0
     - 18,666, 1,667, 932, 5, 2, 2, 0
   * - routed, own extraction, before repair (setup, hold)
     - +18.9 ps, -0.6 ps
     - -8.28 ps (TNS -15.2 ps, 2 endpoints), -9.41 ps
   * - repair stage swaps
     - 6 to RVT for hold
     - 23 to SLVT for setup, 4 to RVT for hold
   * - after repair (setup, hold)
     - +15.8 ps at SS, +3.3 ps at FF
     - +12.07 ps at SS, -3.02 ps at FF
   * - ECO stage
     - nothing to repair
     - hold repair, 10 nets routed by the held route in two passes; setup +12.07, +143.40, +207.77 ps and hold +5.80, +8.29, +3.97 ps at SS, TT and FF
   * - spares stage
     - not in the flow
     - 1,008 spares in 48 clusters, 147 nets routed (64 of them leaves), every lattice column clean after 2 to 4 passes of the held route; setup +12.42 ps at SS, hold +4.41 ps at FF
   * - standard cells placed, utilisation with the spares
     - 97,711 (without spares)
     - 97,932 with 1,008 spares, 54.46%

The flow's own figures after the spares stage, on its extraction (SS with 5% OCV at 925 ps):

.. code-block:: text

   after, ss: setup 12.42 ps, hold 5.85 ps, core_clk mean arrival 413.19 ps, at the port registers 411.71 ps
   after, tt: setup 143.83 ps, hold 8.03 ps, core_clk mean arrival 308.39 ps, at the port registers 308.35 ps
   after, ff: setup 207.95 ps, hold 4.41 ps, core_clk mean arrival 250.37 ps, at the port registers 251.13 ps

Repair stage
------------

The routed database missed setup by 8.28 ps at two endpoints (``u_h2c_rx.contribution[30]_reg`` the worst),
where p10 had 18.9 ps to spare, and hold by 9.41 ps. The repair stage's first step,
``repair_timing -setup -sequence vt_swap``, then stopped with a segmentation fault inside the global router's
database callback:

.. code-block:: text

   2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
   3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
   4# odb::dbInst::swapMaster(odb::dbMaster*)
   5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
   6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

On p10 the step had nothing to repair, so it never swapped a cell. A session on the routed database that
swapped cells with ``swapMaster`` and with ``replace_cell`` outside ``repair_timing`` ran clean, and one that
called ``repair_timing -setup -sequence vt_swap`` on placement estimates stopped the same way. The stage now
swaps the LVT cells on the worst path of each failing endpoint to SLVT with ``replace_cell``, pass by pass,
leaving registers, latches, clock gates, hold cells and cells on clock nets alone. One pass swapped 23 cells
and left +12.07 ps. The hold swaps to RVT then mended two of the four endpoints under their 3 ps margin, and
the post-route ECO stage mended the rest with hold cells, routing 10 nets with the held route in two passes.
Only the repair stage and the stages after it ran again, since the detailed route's inputs had not changed.

Run time
--------

Wall time and peak memory of each stage from the STAGE.time files, at 12 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis
     - 2.4 min
     - 1.3 GB
   * - floorplan to scan swap
     - 0.7 min
     - 0.5 GB
   * - global placement, place, stitch
     - 18.9, 2.0 and 0.3 min
     - 1.6 GB
   * - clock tree, global route
     - 9.7 and 14.8 min
     - 2.6 and 4.2 GB
   * - detailed route
     - 41.3 min
     - 43.6 GB
   * - repair (the second run)
     - 3.5 min
     - 4.3 GB
   * - ECO stage
     - 10.8 min
     - 6.9 GB
   * - spares stage
     - 76.2 min
     - 9.0 GB
   * - finish, GDS, base without spares
     - under 2 min
     - 1.3 GB

Sign-off
--------

``make signoff-base SIGNOFF_FLAGS=--record JOBS=6`` ran the whole sign-off of the base on p11 in 39 minutes,
beside ECO round 1, and wrote its figures to runs/signoff.csv. It ends in SIGNOFF FAIL on one check:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1646 s
           fail slew/func/TT: 75.442 ps (at most 60), u_h2c_tx.replay_write_data[382]_reg/CLK; 10 of 12525 pins over
           fail slew/shift/TT: 75.442 ps (at most 60), u_h2c_tx.replay_write_data[382]_reg/CLK; 10 of 12525 pins over
   SIGNOFF FAIL dapitan_frm (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The worst pin hangs on ``clknet_leaf_542_core_clk_root_regs``, a leaf driven by a BUFx8 at the north edge of
the core with 10 flops around it. The clock tree stage joins each SRAM clock pin to the nearest leaf of the
register tree after the tree is built, and it gave this leaf the clock pins of two SRAMs, 13.0 and 19.4 um
from its driver:

.. code-block:: text

   sram clock u_h2c_replay.u_ram_2.u_macro on clknet_leaf_542_core_clk_root_regs, 13.0 um
   sram clock u_h2c_replay.u_ram_3.u_macro on clknet_leaf_542_core_clk_root_regs, 19.4 um

Every other SRAM has a leaf of its own within 3.7 to 7.6 um. The two macro pins and their wires load the
leaf past the limit at its flops. Neither a spare flop nor the ECO stage's edits touch that net. A trial of the clock tree stage alone on p11's stitched database, at 3 threads,
kept each SRAM pin off a leaf that already had one. The tree came out with the same leaves, ``u_ram_2``
stayed on leaf 542 at 13.0 um, and ``u_ram_3`` went to leaf 543 at 23.7 um. The slew of either leaf was not
measured, so the stage is unchanged, and the fix (that rule, or a leaf buffer of the SRAM's own) is still to
be chosen. The miss stands in signoff/pending. Every other check passes:

.. list-table::
   :header-rows: 1

   * - figure
     - p10 (release 1.0)
     - p11
   * - setup WNS in ``func`` at SS, TT, FF (ps), TNS 0
     - +15.6, +124.7, +174.1
     - +11.59, +143.71, +207.77
   * - hold WNS at SS, TT, FF (ps), both modes
     - +7.9, +7.4, +3.3
     - +5.71, +7.81, +4.41
   * - static IR drop, VDD and VSS
     - 1.62%, 1.76%
     - 1.62% (11.3 mV), 1.76% (12.3 mV)
   * - port-register skew in sign-off, SS
     - 32.1 ps
     - 39.6 ps
   * - power on the workload, TT
     - 185.2 mW
     - 185.5 mW
   * - placed cells, registers
     - 97,711, 12,434
     - 97,932 with 1,008 spares, 12,429
   * - sign-off's utilisation
     - 51.98% placed
     - 54.87% with the spares
   * - routing, DRC, LVS
     - clean
     - 0 violations in 98,461 signal nets; DRC clean on 120 of 600 windows (101,927 markers in 17 rules not judged); LVS clean
   * - equivalence, RTL comparison
     - pass
     - 12,429 registers equal to synthesis; 12,242 of 12,436 next states proved against the RTL, the rest by 64 random runs of 20,000 cycles with no difference
   * - frozen check against the base without spares
     - (not in release 1.0)
     - 0 changes outside the spares

Not run on p11 yet: the own checks (floorplan and scan targets on the placed database excepted), the
hand-off views, and a ``--release`` run.

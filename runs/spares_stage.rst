Spare cells in the base
=======================

The ``spares`` stage (flow/spares.tcl, after the post-route ``eco`` stage and before ``finish``) put the
spare-cell plan of the specification (dapitan_frm specification, Spare cells) into the routed base database of
release 1.0: 1,008 LVT cells in 48 clusters, each cluster's inputs on its TIELO, and the 96 spare flops on the
nearest ungated ``core_clk`` leaves. It ran by ``make gds`` at the flow's 12 threads, at the scripts of commit
7b3363a, on the base's eco stage database, which was rebuilt first and came out byte for byte as release 1.0's.
The stage took 1,264 s and 7.6 GB at its peak.

The spares were legalised alone, with every existing cell locked. The router draws short M1 pieces and V1 vias
for pin access in the gaps between cells, and a held M2 wire over a spare's pin can't make way, so the stage
collected the signal wiring on M1, V1 and M2 outside the cells and legalised the spares again with temporary
placement blockages over it (420,755 of them, removed before the placement check). 599 spares moved off such
wiring. The largest move from a cluster's target was 11.6 um (``spare_3_7_flop_1``), and no existing cell
moved or changed.

The 48 tie nets and the 65 joined leaves were routed with the held ECO route, one lattice column at a time,
because the scratch session's memory grows with the spread of what it routes: all 65 leaves at once passed
13 GB in the router's first pass in a trial at 4 threads. Each column took 119 to 144 s and 6.6 to 7.3 GB,
and every column ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure (the stage's own extraction, SS with 5% OCV at 925 ps)
     - release 1.0's base
     - with spares
   * - setup WNS at SS, TT, FF
     - +15.81, +125.19, +174.19 ps
     - +15.59, +124.99, +173.98 ps
   * - hold WNS at SS, TT, FF
     - +7.78, +7.93, +3.29 ps
     - +7.97, +8.11, +3.32 ps
   * - mean core_clk arrival at the port registers, SS, TT, FF
     - 424.35, 318.55, 260.07 ps
     - 424.44, 318.62, 260.12 ps
   * - core_clk registers
     - 12,361
     - 12,457 (96 spare flops)
   * - slew and capacitance violations
     - 0, 0
     - 0, 0
   * - standard cells, taps and fill left out
     - 97,711
     - 98,719
   * - placed utilisation (standard cells and macros over the core)
     - 54.29%
     - 54.52%

The specification's 52% counts the scan netlist's cells before placement with the macros, and the outline
was fixed on it. Placement, repair and the tree had already taken the base to 54.29%, and the spares add 0.23
points on the fixed outline.

The spare check (``make check-spares``) passes on the final database: 48 complete clusters, every input tied,
every flop on an ungated leaf and on no chain, and every site sampled within 34.53 to 37.42 um of a spare of
each kind (limit 45 um). Its first run failed all 96 flops, because it counted the tree builder's dummy loads
on a leaf (``clkload*``, buffers with their outputs open) as sinks that are no registers, and it now leaves
them out. ``make spare-cases`` passes: the check fails on the base without cluster 5_4 (15 kinds over the
limit, the worst at 53.08 um), without a scan chain file, and without any spare. ``make check-vt`` passes
(505 SLVT cells of 98,719, 0.51%).

Sign-off
--------

The whole ``signoff run`` of signoff/dapitan_frm.toml on this database (-j 6, 35 minutes) ends in SIGNOFF
FAIL: 27 checks passed, and frozen, routing and drc failed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0's base
     - with spares
   * - setup WNS at SS, TT, FF (func)
     - +15.6, +124.7, +174.1 ps
     - +15.53, +125.07, +173.66 ps
   * - hold WNS at SS, TT, FF
     - +7.9, +7.4, +3.3 ps
     - +7.96, +7.95, +3.32 ps
   * - IR drop, VDD and VSS
     - 1.62%, 1.76%
     - 1.62%, 1.76%
   * - power on the workload, TT
     - 185.2 mW
     - 185.3 mW
   * - placed cells, cells added against release 1.0, nets rerouted
     - 97,711
     - 98,719, 960, 113
   * - routing markers, DRC markers in rules that stock blocks keep clean
     - 0, 0
     - 23, 7

The frozen check against release 1.0's base (``base_without_spares.odb``) passed every kept item, and failed
only because the configuration also named the fill (``FILLER_*``) under ``except``, which it does not count as
a change: the entry is gone. Clock tree and logic each allowed 96 changes under ``spare_*``, the spare flops.

The routing check found 23 markers, every one between a net that this stage routed with the held route (17
``core_clk`` leaves, 6 tie nets) and a neighbour that it held: corner spacing on M2, M3 and M4, and end-of-line
keep-out and spacing on M4. DRC found 7 markers on its 120 windows in M2.S.6, M3.S.6 and M4.S.2, all within
10 um of spare clusters 2_0, 1_5, 2_5, 5_2 and 5_3. In the scratch session the held nets are special wiring,
and the router does not hold its new wires to corner and end-of-line spacing against special wiring, so it
reported no violation. The held route must check its nets against the held wiring as regular nets before
the splice. Until then both checks stand in signoff/pending, and the base with spares is not signed off.

Runs with the checked held route
--------------------------------

The held route now checks its spliced wires with the router's checker and routes again round each marker
(runs/eco_held_route.rst, Check against the held wiring). The spares stage ran again with it by ``make gds``
at 12 threads; each failed run stopped the stage with an error, and no database was written:

* Obstructions over the markers themselves: the second lattice column failed, since an obstruction covered
  the only access of ``clknet_leaf_154_core_clk_root_regs`` to its flop's clock pin.
* Every signal or clock neighbour released at its first marker: the fourth column did not settle in four
  passes, after the clock tree net ``clknet_7_54__leaf_core_clk_root_regs`` had been released and moved. (A
  second stage run wrote the same files at the same time in this run, so its figures are not kept.)
* Clock nets held: columns 0 to 4 passed in 2 to 3 passes each, and the sixth column stopped on a neighbour
  named by a bus bit (``c2h_write_data[217]``), whose escaped name the marker parser did not match; fixed.
* With the names matched: the sixth column released one neighbour after another (``net8819``, ``net6477``,
  ``net8814`` and 16 more) and was left with 9 markers after six passes.

The stage now puts obstructions over the held neighbour's shapes first, and releases a signal neighbour only
where the same pair meets at a second marker. That run (scripts of commit 51777a4; 7e01208 changes only a
comment) passed: 3,141 s and 7.7 GB at its peak (spares.time). Every lattice column
ended with no marker on its routed nets, after 2 passes in columns 0, 2, 4 and 5 and 3 in columns 1 and 3.
115 nets were routed: the 48 tie nets, the 65 joined leaves, and 2 signal neighbours released beside them
(``_038994_``, beside the leaf whose only pin access lies 3 nm from its line end, and ``_061724_``, at an M4
line end that gave several markers). No clock net but the 65 leaves was redrawn. The stage's own figures
equal the first run's within 0.02 ps:

.. list-table::
   :header-rows: 1

   * - figure (the stage's own extraction, SS with 5% OCV at 925 ps)
     - release 1.0's base
     - with spares, checked held route
   * - setup WNS at SS, TT, FF
     - +15.81, +125.19, +174.19 ps
     - +15.59, +124.99, +173.98 ps
   * - hold WNS at SS, TT, FF
     - +7.78, +7.93, +3.29 ps
     - +7.97, +8.11, +3.31 ps
   * - mean core_clk arrival at the port registers, SS, TT, FF
     - 424.35, 318.55, 260.07 ps
     - 424.44, 318.62, 260.12 ps
   * - standard cells, placed utilisation
     - 97,711, 54.29%
     - 98,719, 54.52%

``signoff run signoff/dapitan_frm.toml --only routing,drc`` on this database (-j 12, 13 minutes): routing
passed with no marker, and DRC passed on its 120 windows with no marker in a rule that stock blocks keep
clean; each check failed only on its row in signoff/pending, under which nothing failed any more, and both
rows are gone. ``make check-spares`` passes on it. The whole sign-off run of the base with spares has not
run on this database, so the base with spares is not signed off yet.

Whole sign-off of the base with spares
--------------------------------------

The machine was replaced before the next runs, so the build folder started empty, and ``make signoff`` rebuilt
the base from a clean checkout of commit d4df88a (runs/release_1.1.rst). Its spares stage took 3,196 s and
7.7 GB, routed the same 115 nets with the same 2 released neighbours, and gave the same stage figures as the
run above; the layout picture came out byte for byte as runs/floorplan_spares.png.

``signoff run signoff/dapitan_frm.toml --release`` on that database (-j 6, 45 minutes, in the project's working
copy, with the lock compared) ends in SIGNOFF PASS: 30 checks passed, none open, and antenna, rebuilt, levels and
faults had nothing to judge. The frozen check against release 1.0's base passes with 960 cells added, none
removed, resized or moved, 115 nets rerouted, and 96 changes each in clock tree and logic allowed under
``spare_*``.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.0's base
     - with spares, checked held route
   * - setup WNS at SS, TT, FF (func; TNS 0 at each)
     - +15.6, +124.7, +174.1 ps
     - +13.85, +124.63, +173.66 ps
   * - hold WNS at SS, TT, FF (func and shift)
     - +7.9, +7.4, +3.3 ps
     - +6.28, +7.51, +3.32 ps
   * - port skew of core_clk at SS (limit 46.25 ps)
     - 32.1 ps
     - 32.2 ps
   * - IR drop, VDD and VSS
     - 1.62%, 1.76%
     - 1.62% (11.3 mV), 1.76% (12.3 mV)
   * - power on the workload, TT
     - 185.2 mW
     - 185.3 mW
   * - routing, DRC on 120 windows
     - 0, 0
     - 0 rule violations, opens or shorts in 99,246 signal nets; 0 markers in the judged rules
   * - placed cells, sign-off's utilisation figure
     - 97,711
     - 98,719, 54.92%

Setup at SS is 1.7 ps lower than the stage's own +15.59 ps and than the whole run on the first spares database
(+15.53 ps), on the same path (``host_tx_ready`` to ``u_c2h_tx.tx_data[178]_reg``), and hold at SS is 1.7 ps lower
on the input path ``cable_link_up`` to ``cable_link_up_q_reg``. Both still pass; the cause of the difference
from the stage's own extraction was not traced. The record run (``--record``) and the own checks on the same
database are in runs/release_1.1.rst.

ECO revision: the rounds at 890 ps
==================================

The ECO revision closes ``dapitan_frm`` at 890 ps by timing-ECO rounds on a copy of the signed-off base's final
database. Each round is a script in eco/, run by ``make eco-rounds`` (eco/eco.mk) on a copy of the database that
the previous round left, and ``scripts/check_eco_round.tcl`` checks it against the round's two bounds (dapitan_frm
specification, ECO revision): at most 3% of the base's instances touched, taps, fill, decap and other physical
cells left out, and no cell moved more than 5 um. The plan comes from the budget on p10 (eco_budget_p10.rst).

The base's database was rebuilt for these rounds by ``make gds picture`` from an empty build folder, at the
layout scripts of commit d454034 (the base's stages as in p10; the post-route ECO stage refactored, with the
same result). The rebuild took 81 minutes on this machine, synthesis to GDS, and its post-route ECO stage reported
p10's figures again (setup +15.81 ps at SS, hold +7.78, +7.93 and +3.29 ps at SS, TT and FF, nothing to repair).
The rounds ran at 12 threads with their own extraction (``make eco-rounds``, ECO_SPEF_DIR unset). On the next
machine the base was rebuilt again the same way (81 minutes, the same post-route figures), and rounds 1 and 2
gave the same cells and figures again before round 3 ran on round 2's database.

Figures are the rounds' own: SS with 5% OCV, constraints/func.sdc at ``core_period`` 890 ps, the 27.75 ps setup
and 8 ps hold uncertainty, parasitics from flow/extract.tcl in a session of its own. Hold is timed with
``scan_en`` and ``scan_mode`` free, as in the repair stage. Sign-off's own figures are in the last rows.

.. list-table::
   :header-rows: 1

   * - figure
     - base (p10)
     - round 1: threshold swaps
     - round 2: sizing, buffers, swaps, hold cells
     - round 3: register swaps, hold cell
   * - instances touched (of 97,735; bound 2,932)
     - 
     - 164 (0.17%)
     - 5 (0.005%)
     - 4 (0.004%)
   * - cells added, resized, swapped, moved
     - 
     - 0, 0, 164, 0
     - 0, 3, 0, 0 (and 2 cells rewired by pin swaps)
     - 1, 0, 2, 0 (and 1 register rewired to the new cell)
   * - largest move
     - 
     - 0 um
     - 0 um
     - 0 um
   * - setup WNS and TNS at SS
     - -11.97 ps, -85.2 ps (25 endpoints)
     - -5.13 ps, -5.1 ps (1 endpoint)
     - -3.24 ps, -3.2 ps (1 endpoint)
     - +4.65 ps, 0
   * - hold WNS at SS, TT and FF
     - +7.78, +7.93, +3.29 ps
     - +7.78, +7.93, +3.29 ps
     - +8.26, +8.46, +2.98 ps
     - +9.12, +8.37, +2.62 ps
   * - SLVT share
     - 0.52% (505 of 97,711)
     - 0.68% (669 of 97,711)
     - 0.68% (668 of 97,711)
     - 0.68% (669 of 97,712)
   * - round check
     - 
     - PASS
     - PASS
     - PASS
   * - run time, peak memory
     - 
     - 7.4 min, 6.3 GB
     - 7.3 min and 8.3 GB for the edit, 28.1 min and 43.3 GB for the route
     - 12.7 min and 8.6 GB for the edit, 31.9 min and 43.4 GB for the route
   * - sign-off verdict
     - SIGNOFF PASS at 925 ps (p10)
     - not run on this rebuild (see below)
     - not run (round 3 followed)
     - SIGNOFF PASS at 890 ps (29 passed, none open)
   * - commit
     - 68169ff (layout scripts of p10)
     - 0245df1 (script)
     - 0245df1 (script), 91f19d4 (route in a session of its own)
     - 99ff9fa (script)

Round 1
-------

eco/round1.tcl swaps every LVT cell on the worst path to each failing setup endpoint to SLVT (and RVT to LVT),
worst path first, and keeps a swap only where no hold endpoint at SS, TT or FF falls below the lower of its slack
before the round and zero, and no net goes over its slew or capacitance limit. Cells with a pin on a clock net
and the HB hold buffers are left alone. Swaps keep every footprint and wire, so the round routes nothing. It
swapped 164 cells (all LVT to SLVT), swapped none back, and left one endpoint failing: ``host_tx_ready`` to
``u_c2h_tx.tx_data[178]_reg/D`` at -5.13 ps, whose capture flop is RVT because the base's repair stage swapped it
for hold at ``u_h2c_rx.beat_sof_reg/SI``, and whose input path has no LVT cell left to swap.

The same round, run earlier on p10's own database with sign-off's SPEF, gave the same 164 swaps
and figures; that database's sign-off run (with the power workload at 925 ps, since corrected) read setup
-5.311 ps and hold +3.291 ps, and failed slack, power, IR and record. This rebuild's round 1 was not signed off
on its own: the machine's memory holds the router or a sign-off run, not both, and round 2 came first.

Round 2
-------

eco/round2.tcl holds every cell with a pin on a clock net, removes the fill, and repairs setup with a 5 ps margin
for the new wires, first with LVT cells only (sizing, pin swaps, buffers) and then with SLVT swaps allowed; gate
cloning is off. It repairs hold with HB cells at a 3 ps margin, legalises only the changed cells within 4 um
across and 1 um up or down, puts the fill back, and routes only the nets of the touched cells, by incremental
global routing and then detailed routing (eco/reroute.tcl, flow/eco_route.tcl). Its figures after the route come
from a new extraction (eco/after.tcl).

The detailed route runs in a session of its own. In the first try it ran in the round's session, whose three
corners of timing and parasitics hold about 8 GB, and the process was killed at 46.6 GB, 40% into the router's
first pass, on this machine's 47 GB and no swap. The router alone peaked at 41.3 GB in a session of its own (43.3 GB for the process).

Round 2 resized three cells (``place6620`` BUFx2 to BUFx3, ``_106096_`` AO32x1 to AO32x2, ``place5570``
BUFx3 SLVT to BUFx4f LVT) and swapped the inputs of two gates, ``_120637_`` and ``_120638_``. It added no buffer
and no hold cell, and moved nothing. On placement estimates for the 18 re-routed nets it expected +4.69 ps setup
and +3.29 ps hold; after the detailed route and a new extraction the worst setup endpoint is at -3.24 ps and hold
at FF is +2.98 ps. The 8 ps between the estimate and the routed figure sit on the re-routed nets, which the
5 ps margin did not cover. The router left 287 markers after its first pass, 131 after its third and 0 after its
fourth, and no net needed its wires destroyed for pin access.

So after two rounds 890 ps was missed by 3.24 ps on one endpoint.

Round 3
-------

The one endpoint left, ``host_tx_ready`` to ``u_c2h_tx.tx_data[178]_reg/D``, had every cell of its data path in
SLVT already. Its capture flop was RVT: the base's repair stage had made it so for hold at its scan neighbour
``u_h2c_rx.beat_sof_reg/SI``. At the D pin's 54 ps slew the RVT SDFHx1 takes 43.8 ps of setup time at SS, against
about 33 ps for the LVT one (the library's rise constraint between the 40 and 80 ps rows), so that flop was the
largest term left on the path and one that rounds 1 and 2 could not change, since they held every cell with a
pin on a clock net.

eco/round3.tcl therefore lets registers take a faster flavour and judges each swap on its own. It takes the
endpoints under a 3 ps setup margin at SS, walks their worst paths, and tries every cell with a faster flavour
one at a time, registers included, but no cell that drives a clock net (tree buffers and clock gates). A swap
stays where it lowers the total shortfall against the margin, lowers no endpoint's worst slack and adds no slew
or capacitance violation. Swaps keep their footprints and wires, so they are made before the incremental global
route starts and need no routing. The port budgets' reference registers and the mean clock arrival are then
checked against the round's start (within 0.01 ps). A frozen-check trial on the base's database with the
capture flop swapped (``signoff run signoff/dapitan_frm_eco.toml --only frozen``) passed, so a register's swap
is within the ``clock_tree`` and ``logic`` keeps.

The faster flop takes its scan neighbour's hold at FF to -0.05 ps, so hold is repaired afterwards with HB delay
cells only, at a 2 ps margin, with scan_en and scan_mode free. The first try held the registers too, and the
repair stopped with ``RSZ-3009 insert_buffer failed on drvr_pin 'u_c2h_tx.tx_data\[178\]_reg/QN'``; the round
now holds only the cells that drive a clock net, and bars every cell but the HB cells during the repair, so no
register is resized. A second try listed the rewired register's every net for routing, its clock leaf and scan
enable among them, and was stopped before its detailed route; the round now routes only the nets of new and
resized cells and the nets whose pins changed.

Round 3 swapped ``u_c2h_tx.tx_data[178]_reg`` from RVT to LVT (the shortfall against the margin fell by 6.24 ps)
and ``place4417`` from BUFx12f LVT to SLVT (1.45 ps), and added one HB4xp67 (``hold16132``) in front of
``u_h2c_rx.beat_sof_reg/SI``. Two nets were routed again. Its log reads:

.. code-block:: text

   swap u_c2h_tx.tx_data[178]_reg SDFHx1_ASAP7_75t_R to SDFHx1_ASAP7_75t_L, shortfall -7.69 to -1.45 ps
   swap place4417 BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, shortfall -1.45 to 0.00 ps
   pass 1: 3 endpoints under 3.0 ps, 9 candidates, 2 kept, 601 s
   [INFO RSZ-0032] Inserted 1 hold buffers.
   round 3: 1 cells added, 2 resized or swapped, 0 moved, 1 rewired, 0 removed, 4 touched of at most 2932
   route 1: markers per pass 65, 65, 65, 6, 6, 0

On placement estimates the round expected +5.08 ps setup and +2.98 ps hold; after the route and a new
extraction (eco/after.tcl):

.. code-block:: text

   figure                             before        after
   setup_wns_ss_ps                     -3.24         4.65
   setup_tns_ss_ps                      -3.2          0.0
   failing_endpoints_ss                    1            0
   hold_wns_ss_ps                       8.26         9.12
   hold_wns_tt_ps                       8.46         8.37
   hold_wns_ff_ps                       2.98         2.62
   slew_violations                         0            0
   capacitance_violations                  0            0
   port budgets from u_c2h_tx.entry_1[455]_reg/CLK, u_regs.ahb_hrdata[5]_reg/CLK

The worst setup endpoint is now ``u_h2c_tx.tx_data[27]_reg/D`` at +4.65 ps. The register nearest the mean core
clock arrival changed after the route, from ``u_c2h_tx.tx_data[82]_reg`` to ``u_c2h_tx.entry_1[455]_reg``, as the
mean at SS moved by 0.09 ps on the new extraction; the port budgets move with it by about that much, and the
figures above already carry it.

ECO sign-off
------------

``make eco-revision`` wrote round 3's database as the ECO revision's final database and GDS (eco/finish.tcl,
flow/gds.sh), and the whole sign-off run on it, with its figures recorded, was:

.. code-block:: text

   signoff run signoff/dapitan_frm_eco.toml -D flow=build/flow -D eco=build/eco --out build/signoff/eco -j 12 --record

It took 37 minutes on this machine beside the ECO revision's views, and ends:

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 310 s
   PASS  slack        36 of 36 items passed, 812 s
   PASS  ir           2 of 2 items passed, 1724 s
   PASS  routing      6 of 6 items passed, 2234 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... power_mw=190.49 period_ns=0.89 setup_slack_ns=0.004144 hold_slack_ns=0.002617 timed_endpoints=55468
   SIGNOFF PASS dapitan_frm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - sign-off figure, ECO revision at 890 ps
     - value
   * - setup WNS in func at SS, TT, FF
     - +4.14 ps (``cable_tx_ready`` to ``u_h2c_tx.tx_data[27]_reg/D``), +122.6 ps, +163.4 ps; TNS 0
   * - hold WNS at SS, TT, FF (func and shift alike)
     - +8.8 ps, +8.4 ps, +2.6 ps (FF: ``u_translator.u_cable_hop.head_match[24]_reg/QN`` to ``entry_seq[276]_reg/SI``)
   * - static IR drop
     - VDD 1.66% (11.6 mV), VSS 1.81% (12.6 mV)
   * - power on the workload at 890 ps, TT
     - 190.5 mW, with the macro power counted as in the README's Open list
   * - frozen check
     - ports, pins, pin order, outline, clock tree, logic and V7 to M9 unchanged; 1 cell added, 169 resized, 0 moved, 148 nets rerouted
   * - equivalence with the synthesis netlist
     - 12,434 of 12,434 registers and 563 of 563 outputs proved
   * - DRC, LVS, routing
     - DRC clean on 120 of 600 windows (102,590 markers in 17 rules that stock blocks break too are not judged), LVS clean, routing clean

The frozen check counts 148 rerouted nets where the rounds routed 20 again (18 in round 2, 2 in round 3).
``make eco-rerouted`` (scripts/rerouted_nets.py) compares the wiring of every net in the base's and the ECO
revision's final DEF, and sorts the nets that differ by the rounds' logs and by the nets' kind. On the databases
of this sign-off it finds the same 148:

.. code-block:: text

   nets: 99200 before, 99201 after; wiring changed or new: 148
   nets that the rounds routed again: 20
   nets with a non-default rule before: 80
     routed by a round: 19
     new: 1                      (net16116, round 3's hold cell)
     taper flags only: 11
     clock, non-default rule: 69
     clock: 5
     signal: 43

All 80 clock nets with a non-default rule (the trunk nets of the trees) differ from the base: 11 only lost the
TAPER flag of their pin segments, and 69 were drawn again. The same script, run for this trace on DEF files
written from round 1's and round 2's databases (by hand, not a make target), splits the changes by round:

.. list-table::
   :header-rows: 1

   * - detailed route
     - nets changed
     - routed by the round
     - trunk nets (taper flags only)
     - other clock nets
     - signal nets
   * - round 1 (swaps only, no route)
     - 0
     - 0
     - 0
     - 0
     - 0
   * - round 2
     - 119
     - 18
     - 80 (11)
     - 3
     - 18
   * - round 3
     - 98
     - 2 (1 new)
     - 69 (33)
     - 2
     - 25

So each detailed route on the routed database draws the clock trunk nets again, wherever its edit lies: round 3
edited two nets far from the counters, and the counters' gated-clock trunks (x 70 to 96 um, y 200 to 292 um)
changed again. Of the 43 signal nets, 37 changed more than 5 um away from every edited net's wiring, and each of
those 37 lies within 5 um of a clock net's changed wiring; the other 6 lie beside the edited nets. Why the router
takes up the trunk nets was not traced inside the router. What was read of the effect: the frozen check's clock
tree and V7-to-M9 items pass, the port-register skew at SS moves from 21.2 ps (base) to 21.7 ps (ECO revision),
and DRC and routing of the ECO revision are clean. Holding those wires would take routing the edited nets beside
the others held as special wiring (the method that the sign-off tool's help on closing gives under ECOs), which no round here does.

Sign-off's worst setup endpoint is the round's own, ``u_h2c_tx.tx_data[27]_reg/D`` from ``cable_tx_ready``, at
+4.14 ps against the round's +4.65 ps. Hold at FF agrees with the round's +2.62 ps.

The ECO revision's hand-off views were built beside the sign-off run (``make eco-views``: LEF, netlists, SPEF,
the SDC of both modes at 890 ps, and Liberty at SS, TT and FF, one corner a session), and its own checks ran
after it (``make eco-own-checks``):

.. code-block:: text

   check_vt: PASS            slvt_share 0.0068 (669 cells)
   check_clock_tree: PASS    port registers within 21.7, 21.4 and 21.7 ps of their mean (late) at SS, TT and FF,
                             on sign-off's parasitics
   scan_shift: PASS          16 chains, 15 x 824 or 825 and 1 x 73 flops

The same check on the base's rebuild reads 21.2 ps at SS, so the revisions differ by 0.5 ps there. p10's
recorded 25.0 ps is the check's line for the ``*_tx_ready`` fanout registers, which it reports beside the port
registers and does not hold to their limit (25.0, 23.7 and 23.0 ps on the base at SS, TT and FF, exactly p10's
three figures; runs/release_1.0.rst).

Not run or not checked
----------------------

* Sign-off of rounds 1 and 2 on their own. Each round's own figures are above; only the last round's database,
  which is the ECO revision, was signed off.
* The third attempt that the plan had named, buffering of the launch side and the long nets, was not needed and
  has not run. The input path from ``host_tx_ready`` still has 24.5 ps of wire delay on the net of ``place4403``
  and 19.1 ps after the port's input buffer (p10's database at 890 ps); those are the nets to buffer first if a
  later revision needs more setup margin.
* The estimate-to-route gap of round 2 (8 ps on its 18 re-routed nets) was not traced to a cause. Round 3's
  estimate (+5.08 ps) and routed figure (+4.65 ps) lie close, since its setup gain comes from swaps that keep
  their wires.
* Round 3 repairs hold in one session with all three corners loaded, where sign-off times one corner at a time.
  Its hold at FF after the route (+2.62 ps) equals sign-off's, so no corner's figure was seen to mix.
* The round scripts repeat some code: round 3's faster-flavour lookup is round 1's, and its edit summary and
  route steps are round 2's. They move to eco/paths.tcl at the next rebuild, since changing rounds 1 and 2 now
  would leave the signed-off database without the scripts that made it.
* Release 1.0 has since been made: ``make signoff`` from a clean checkout rebuilt the rounds' databases byte for
  byte in 4 h 15 min, and both configurations were run with ``--release`` (runs/release_1.0.rst).

Runs
====

dapitan_frm is built by the flow in flow/, driven by flow/flow.mk, with every database under build/flow/.
Each run that decided something has a page here. Up to p05, timing is at SS with 5% OCV and ideal clocks, and the
overflow is that of a global route of the placed database on M2 to M7. p06's to p09's figures come from the flow's own reports
after global routing, with propagated clocks, SS for setup and the worst of SS, TT and FF for hold, and p08's and p09's routed figures from their sign-off runs.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC count
     - cell area (um2)
   * - s01, stand-in netlist
     - scan swap
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 10,534
   * - p01
     - stopped in detailed placement
     - not reached
     - not reached
     - not reached
     - not routed
     - not routed
     - 14,653 at global placement
   * - p02
     - stopped at setup repair
     - -4,888
     - -159,516
     - not reported
     - not routed
     - not routed
     - not reported
   * - p03
     - placed, global route estimate
     - +1.4 (-64.6 at global route)
     - 0 (-43,312 at global route)
     - +22.8
     - 0
     - not routed
     - 12,883
   * - p04
     - placed, global route estimate
     - +1.3 (-104.9 at global route)
     - 0 (-64,958 at global route)
     - +10.9
     - 0
     - not routed
     - 12,955
   * - p05
     - placed, global route estimate
     - +1.5 (-58.2 at global route)
     - 0 (-35,210 at global route)
     - +10.2
     - 0
     - not routed
     - 12,895
   * - p06
     - detailed route and GDS; sign-off run cut off
     - +0.02 after global routing (placed +1.5)
     - 0
     - +8.6, worst of SS, TT and FF
     - 0
     - 12 router markers after 64 passes
     - 12,895 placed, before the tree
   * - p08
     - detailed route, GDS and a whole sign-off run (SIGNOFF FAIL)
     - -10.9 routed and extracted (-1.86 after global routing, placed +1.5)
     - -125 (-8.2 after global routing)
     - +0.8 at FF routed (+9.2 after global routing)
     - 0
     - 12 router markers after 40 passes; 13 GDS markers on 120 of 600 windows
     - 13,962 routed (12,895 placed, before the tree)
   * - p09
     - detailed route (no marker after 7 passes), repair by threshold swaps, GDS and whole sign-off runs (SIGNOFF FAIL)
     - +6.5 routed and extracted, in sign-off too (-14.2 after global routing, placed +0.27)
     - 0 routed (-913 after global routing)
     - -5.1 at SS, -2.8 at FF, routed (sign-off); -1.1 on the flow's extraction before the repair stage's swaps
     - 0
     - 0 router markers; GDS clean on 120 of 600 windows
     - 13,966 routed (sign-off)

   * - p10
     - every stage from the scan netlist at 12 threads, detailed route (no marker after 7 passes), repair by six threshold swaps, ECO stage (nothing to repair), GDS and a whole sign-off run (SIGNOFF PASS)
     - +15.6 routed and extracted, in sign-off (-3.0 after global routing, placed +0.22; the flow's extraction +15.8)
     - 0 routed (-23.6 after global routing)
     - +3.3 at FF, +7.4 at TT, +7.9 at SS, routed (sign-off); -0.6 on the flow's extraction before the repair stage's swaps, +3.3 after
     - 0
     - 0 router markers; GDS clean on 120 of 600 windows; SIGNOFF PASS
     - 13,961 routed (sign-off)
   * - ECO revision at 890 ps (rounds 1 to 3 on a rebuild of p10)
     - three ECO rounds (168 swaps, 3 resized, 1 hold cell, 20 nets routed again), GDS and a whole sign-off run (SIGNOFF PASS)
     - +4.1 routed and extracted, in sign-off at 890 ps (the rounds' own figure +4.65)
     - 0
     - +2.6 at FF, +8.4 at TT, +8.8 at SS (sign-off)
     - 0
     - 0 router markers after each round's route; GDS clean on 120 of 600 windows; SIGNOFF PASS
     - 13,961 routed (sign-off)
   * - release 1.0 (``make signoff`` from a clean checkout of 561bc32, both revisions)
     - every stage of the base, rounds 1 to 3, views, both sign-off runs (SIGNOFF PASS) and the own checks, in 4 h 15 min; both databases byte for byte as signed off
     - +15.6 (base, 925 ps) and +4.1 (ECO, 890 ps), in sign-off
     - 0 and 0
     - +3.3 and +2.6 at FF (sign-off)
     - 0
     - 0 router markers; GDS clean on 120 of 600 windows; SIGNOFF PASS on both
     - 13,961 routed (sign-off)
   * - base with spares (spares stage on release 1.0's base, 7b3363a)
     - spares, finish, GDS and the whole sign-off run: SIGNOFF FAIL on routing (23 markers) and DRC (7 markers) beside the spare clusters
     - +15.5 at SS, 925 ps (sign-off)
     - 0
     - +3.3 at FF (sign-off)
     - 0
     - 23 routing markers; 7 DRC markers on 120 of 600 windows
     - not read
   * - ECO revision with spares (rounds 1 to 3 with the held route, 91488ab)
     - rounds 1 to 3, final database and GDS; sign-off in runs/eco_rounds_spares.rst
     - +4.27 at SS, 890 ps (the rounds' own)
     - 0
     - +3.3 at FF (the rounds' own)
     - 0
     - held route: 0 router markers; only the rounds' 24 nets differ from the base
     - not read
   * - p11, the repaired RTL (f719e14) with the layout scripts of this commit
     - every stage to GDS with the spares; the whole sign-off run: SIGNOFF FAIL on clock slew at TT alone (75.4 ps against 60 ps on 10 pins)
     - +11.6 at SS, 925 ps (sign-off)
     - 0
     - +4.4 at FF (sign-off)
     - 0
     - 0 router markers; DRC clean on 120 of 600 windows
     - 14,059 (sign-off)
   * - ECO rounds 1 and 2 on p11
     - round 1: 134 cells to SLVT; round 2: 20 cells touched, 40 nets through the held route in five passes, -2.46 ps after its route; both round checks PASS; round 1's whole sign-off ended in SIGNOFF FAIL on the base's clock slew alone; round 3 was stopped unfinished
     - +0.45 at SS, 890 ps (the round's own, from -21.34)
     - 0 (from -175.4)
     - +4.41 at FF (the round's own)
     - not routed (swaps only)
     - not read
     - not read
   * - p12, p11 again from the clock tree stage, each SRAM clock pin on a leaf buffer of its own
     - every stage from the clock tree to GDS with the spares; the whole sign-off run: SIGNOFF PASS (29 passed) once the stale pending row went, clock slew 27.2 ps at TT; the own clock-tree check failed on u_counters.irq_reg (+33.5 ps at SS, +30.4 at TT)
     - +19.9 at SS, 925 ps (sign-off)
     - 0
     - +3.3 at FF (sign-off)
     - 0
     - 0 router markers; DRC clean on 120 of 600 windows
     - 14,096 (sign-off)
   * - ECO rounds 1 and 2 on p12
     - round 1: 160 cells to SLVT, whole sign-off SIGNOFF PASS at 890 ps; round 2: 9 cells touched, 30 nets through the held route in five passes, -8.32 ps at 3 endpoints after its route; both round checks PASS; round 3 never ran through make before p13 replaced p12
     - +1.6 at SS, 890 ps (round 1's sign-off)
     - 0 (round 1)
     - +3.3 at FF (round 1's sign-off)
     - not routed (round 1, swaps only)
     - DRC clean on 120 of 600 windows (round 1)
     - not read
   * - p13, p12 again from the clock tree stage, a lonely port register on a leaf of its own
     - every stage from the clock tree to GDS with the spares; the whole sign-off run: SIGNOFF PASS (29 passed); own checks pass, port registers within 20.6 ps of their mean at SS
     - +10.9 at SS, 925 ps (sign-off)
     - 0
     - +2.9 at SS (sign-off)
     - 0
     - 0 router markers; DRC clean on 120 of 600 windows
     - 14,105 (sign-off)
   * - ECO revision on p13
     - round 1: 136 cells to SLVT, check PASS; the revision is that round, its whole sign-off SIGNOFF PASS (29 passed) at 890 ps; the sizing round twice did not finish (RSZ-0074, then 3 held-route markers after 8 passes) and was taken out with round 3
     - +0.8 at SS, 890 ps (sign-off)
     - 0
     - +2.9 at SS (sign-off)
     - not routed (swaps only)
     - DRC clean on 120 of 600 windows
     - not read
   * - p14, every stage again from synthesis on RTL whose transmitters take the DLLP in the cycle that pops the queue
     - every stage to GDS with the spares by ``make signoff`` from an empty build folder; the first sign-off pair failed on gate-level simulation alone (a bench watch too strict at power-up), then both whole runs: SIGNOFF PASS (29 passed)
     - +13.1 at SS, 925 ps (sign-off)
     - 0
     - +4.1 at FF (sign-off)
     - 0
     - 0 router markers; DRC clean on 120 of 600 windows
     - 14,127 (sign-off)
   * - ECO revision on p14
     - round 1: 126 cells to SLVT, check PASS; the revision is that round, its whole sign-off SIGNOFF PASS (29 passed) at 890 ps
     - +0.7 at SS, 890 ps (sign-off)
     - 0
     - +4.1 at FF (sign-off)
     - not routed (swaps only)
     - DRC clean on 120 of 600 windows
     - not read

The pages:

* s01_stand_in_floorplan.rst: floorplan, pins, grid and scan swap on a stand-in netlist.
* p01_channel_blockage.rst: the legaliser stalls on density-limited blockages in the pin channels.
* p02_scan_enable_slew.rst: the held scan enable was never buffered and swamped the paths next to it.
* p03_first_placement.rst: first complete placement, worst paths and the defects found after it.
* placed_p03.png: the placed block of p03.
* p04_supplies_and_vt.rst: supplies connected after repair and the Vt bar held, from an empty build folder.
* placed_p04.png: the placed block of p04.
* p05_final_commit.rst: the same flow on the landed RTL, and how far the global-route figure moves.
* placed_p05.png: the placed block of p05.
* p06_first_routed.rst: the frozen netlist through the clock tree, global routing and detailed routing.
* routed_p06.png: the routed block of p06.
* routed_p08.png: the routed and filled block of p08.
* p08_port_registers_and_routing.rst: port registers placed on the clock tree, and lighter M2 and M3 for detailed routing.
* p08_signoff.rst: the first whole sign-off run on a routed database, its misses and the fixes that followed.
* p09_signoff_fixes.rst: every stage again with those fixes, through detailed routing.
* p09_repair_and_signoff.rst: p09's repair by threshold swaps, four faults of that stage, and its sign-off runs.
* routed_p09.png: the routed and filled block of p09.
* p09_ir_split.rst: p09's VSS drop split by layer, the bump model centred on the die, and IR in sign-off on p09.
* eco_budget_p09.rst: p09 timed at 890 ps, the slack histogram and the plan of ECO rounds.
* floorplan_p09.png, floorplan_p10.png: the floorplan pictures drawn from the final DEF.
* p10_full_run.rst: every stage again with the scan_in buffers and the SDC read on each stage's parasitics, the run time and memory of each stage, and p10's sign-off.
* eco_round1_p09_trial.rst: a trial of the first ECO round (threshold swaps) at 890 ps on a copy of p09, before the base was signed off.
* eco_budget_p10.rst: the signed-off base p10 timed at 890 ps, the slack histogram, the failing paths by unit and the plan of rounds; it supersedes the budget and the round-1 trial on p09.
* release_1.0.rst: ``make signoff`` from a clean checkout, its times, the byte-for-byte comparison with the signed-off databases, the check of every README figure, and the ``--release`` runs of both configurations.
* p11_repaired_rtl.rst: the base laid out again from the repaired RTL, the repair stage's crash in ``repair_timing`` and its scripted SLVT swaps, the run time of each stage, and p11's sign-off.
* floorplan_p11.png: the floorplan picture of p11, drawn from its final DEF.
* p12_sram_clock_leaves.rst: p11 again from the clock tree stage with a leaf buffer for each SRAM clock pin, the held route's M1 keepout, one leaf for the spare flops of a cluster, the run time of each stage, p12's sign-off, and its clock-tree check, which failed on one port register.
* floorplan_p12.png: the floorplan picture of p12, drawn from its final DEF.
* p13_port_register_leaf.rst: p12 again from the clock tree stage with a leaf of its own for the port register that p12's clock-tree check found 33.5 ps from the mean, the run time of each stage, p13's sign-off, and the ECO revision at 890 ps as one round of threshold swaps.
* floorplan_p13.png: the floorplan picture of p13, drawn from its final DEF.
* p14_dllp_take.rst: every stage again from synthesis on RTL whose transmitters take the DLLP in the cycle that pops the DLLP queue, the run time of each stage, the gate-level failure of the first sign-off pair and the bench watch that caused it, p14's sign-off, and the ECO revision at 890 ps as one round of threshold swaps.
* floorplan_p14.png: the floorplan picture of p14, drawn from its final DEF.
* eco_round_records.rst: the record of the ECO revision's rounds, generated by ``make eco-round-records`` from each round's check, log and sign-off report.
* eco_rounds.rst: the ECO rounds on a rebuild of the base, one table of the rounds (round 1: 164 swaps, -5.13 ps; round 2: 5 cells touched, -3.24 ps; round 3: 4 cells touched, +4.65 ps at 890 ps), the ECO revision's sign-off, and what has not run.
* eco_held_route.rst: the held ECO route tried on release 1.0's round 3 edit, its time and memory against the whole-die route, the nets that each changed, and the check of its new wires against the held wiring that sign-off's routing misses led to.
* spare_distance.rst: the 45 um spare distance and the timing of a spare at that distance on a path at the median slack.
* spares_stage.rst: the spares stage on the base, its figures before and after, the spare check, and the base's sign-off with spares.
* floorplan_spares.png: the floorplan picture of the base with its spare clusters.
* eco_rounds_spares.rst: the ECO rounds again from the base with spares, with the held route, and the nets that differ from the base.
* trial_metal_eco.rst: the metal-only trial on the ECO revision with spares, the ID revision one up with one XNOR2 spare, and what it changed.
* release_1.1.rst: release 1.1's clean rebuild so far: the base with spares rebuilt from an empty build folder, its ``--release`` and ``--record`` sign-off runs (SIGNOFF PASS) and own checks, and the ECO rounds that stopped in round 2.

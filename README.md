# dapitan_frm

`dapitan_frm` is a flat ASAP7 block that re-frames a PCIe 6 / CXL 256-byte flit link inside a four-port x4 long-reach cable retimer, one instance per port. It terminates the data link layer on the host hop (west edge) and on the cable hop (east edge), each with its own sequence space, ack/NAK and replay, so the cable's round trip never reaches the host's replay timer. Each direction has a receiver with a CRC-64 check, a 32-flit holding buffer (8 x fakeram7_128x64), a transmitter that rewrites the DLP bytes and updates the CRC incrementally, and a 64-flit replay buffer (4 x fakeram_256x128). Configuration and counters are reached over AHB-Lite on the fabric clock. The base revision closes at 925 ps, and an ECO revision at 890 ps follows by timing ECO on the base's routed database.

![floorplan of run p14, the base with spare cells from the repaired RTL](runs/floorplan_p14.png)

The picture is drawn from run p14's final DEF (runs/p14_dllp_take.rst) by flow/floorplan_picture.py: the die, the 24 macros by unit, standard-cell density, the 48 spare-cell clusters, the pin groups on each edge and the reserved M7 stripes.

The RTL at this commit carries seven repairs made after both revisions were laid out: a flit that is not stored now frees its holding-buffer slot when it is judged; a flit under way on a stalled transmit port across a restart finishes with its own beats and keeps its slot until read; a write whose data phase a fabric reset cuts lands with its own data or not at all; a transfer presented in a fabric reset ends with ERROR; a repeated NAK is taken NAK_WINDOW after the resend of the flit after it, whatever else the in-flight table does; a NAK in the boundary cycle of the replayed flit it names next leaves that flit's explicit sequence number; and a transmitter takes its DLLP from the head of the DLLP queue in the cycle in which it pops it, so a DLLP that reaches the full queue as a flit starts drops only the oldest entry, which the flit then does not carry. Each has a bench test that passes now and failed before its repair, the first six on the RTL of commit 07442c0 and the last on that of commit fec8729 (doc/verification.rst). The base has been laid out again from this RTL, first as run p11, whose sign-off failed on clock slew alone, then from the clock tree stage as run p12, with a leaf buffer of its own for each SRAM clock pin, whose sign-off passed but whose own clock-tree check found `u_counters.irq_reg` 33.5 ps from the port registers' mean at SS, and again from the clock tree stage as run p13, in which that register has a leaf of its own. After the seventh repair the base was laid out again from synthesis as run p14, by `make signoff` from an empty build folder with p13's layout scripts. p14's whole sign-off run ends in SIGNOFF PASS at 925 ps and its own checks pass (below). The ECO revision at 890 ps is one round on p14, 126 cells swapped to SLVT, and its whole sign-off run ends in SIGNOFF PASS (below). The sizing and register-swap rounds that earlier bases needed were taken out of the chain, since round 1 alone closes 890 ps and the sizing round's held route did not settle on p13 (Open).

Release 1.0 is commit 84f48b0 (tag `release-1.0`). Both revisions are signed off there: `signoff run --release` ends in SIGNOFF PASS on the base at 925 ps and on the ECO revision at 890 ps, on a rebuild from a clean checkout by `make signoff` (runs/release_1.0.rst), and the tag still builds them. Release 1.1, which adds spare cells to both revisions and replaces the ECO route (below), is deferred behind the repairs; its spares stage and held route stay in the flow. Its base with spares was signed off at commit d4df88a (SIGNOFF PASS with `--release`, runs/release_1.1.rst) and its ECO revision with spares never was. The table gives release 1.0's signed-off figures and that base with spares beside them.

## Targets and results

Release 1.0 column: the figures come from run p10, built by `make` with the layout scripts of commit 68169ff (record in runs/p10_full_run.rst), and from its whole `signoff` run, recorded in runs/signoff.csv, unless the row says otherwise. The ECO revision's figures come from its whole `signoff` run on round 3's database, recorded in runs/signoff.csv (`dapitan_frm-eco`); its rounds ran by `make eco-rounds` with the round scripts of commit 99ff9fa (runs/eco_rounds.rst). Every figure of the table was read again on release 1.0's rebuild (`make signoff` from a clean checkout of commit 561bc32 with an empty build folder, runs/release_1.0.rst): it rebuilt both revisions' databases byte for byte as signed off, and each figure agrees. The column of the base with spares (release 1.1) comes from the rebuild of the base from a clean checkout of commit d4df88a by `make signoff` (runs/release_1.1.rst): its `signoff run --release` and `--record` runs, recorded in runs/signoff.csv (`dapitan_frm`), and the own checks on it (`check-vt`, `check-spares`, `check-floorplan`, `scan-shift`, `reset-check`, and `check-clock-tree` with sign-off's parasitics); the frozen check against release 1.0's base confirms the outline, ports and pins. The column of the repaired RTL comes from run p14, the base laid out from synthesis by `make signoff` with this commit's RTL and layout scripts (runs/p14_dllp_take.rst), from its whole `signoff` run with `--record` at commit cb0724a's bench (recorded in runs/signoff.csv), and from the own checks on it (`make own-checks` and `make spare-cases`). Its ECO figures come from the revision's whole `signoff` run with `--record` on round 1's database (`make signoff-eco`, recorded as `dapitan_frm-eco`), from the round's own log and `scripts/check_eco_round.tcl`, and from `make eco-own-checks`; the round's record is runs/eco_round_records.rst.

| target | specification | release 1.0, measured | base with spares (1.1) | repaired RTL, run p14 (this commit) | from |
|---|---|---|---|---|---|
| cells | about 48,000 (sign-off ceiling 96,000) | 88,962 synthesised at `IN_FLIGHT_ENTRIES` = 48; 97,711 placed and routed without taps and fill | 88,962 synthesised; 98,719 placed and routed, of them 1,008 spares | 88,877 synthesised by the flow (88,853 in sign-off's count); 98,853 placed and routed, of them 1,008 spares | synthesis (7444575), `make check-vt` on p10 |
| `IN_FLIGHT_ENTRIES` | 48 to 64 | 48 | 48 | 48 | specification, Sizes |
| throughput (`bench_flit_interval_cycles`) | 8 cycles a flit or fewer | 8 cycles at every lane port | 8 cycles | 8 cycles | bench `workload`, sign-off of p10 |
| forward latency (`bench_forward_latency_cycles`) | 20 cycles or fewer | 18 gap-free, 20 with lane-rate gaps | 18 gap-free, 20 with gaps | 18 gap-free, 19 with gaps | bench `workload`, sign-off of p10 |
| setup WNS, SS with 5% OCV, 925 ps | 0 or better, no added margin | +15.6 ps at SS in `func` (`host_tx_ready` to `u_c2h_tx.tx_data[178]_reg`), TNS 0; +124.7 ps at TT, +174.1 ps at FF; `shift` passes | +13.85 ps at SS on the same path, TNS 0; +124.6 ps at TT, +173.7 ps at FF; `shift` passes | +13.11 ps at SS in `func` (`u_c2h_rx.last_due_reg/QN` to `u_c2h_rx.contribution[30]_reg/D`), TNS 0; +144.3 ps at TT, +201.3 ps at FF; `shift` passes | sign-off of p10 |
| hold WNS, SS, TT and FF | 0 or better | +7.9 ps at SS, +7.4 ps at TT, +3.3 ps at FF, in both modes | +6.3 ps at SS (`cable_link_up` input), +7.5 ps at TT, +3.3 ps at FF, in both modes | +8.2 ps at SS, +10.4 ps at TT, +4.1 ps at FF, in both modes | sign-off of p10 |
| port registers within 30 ps of their mean | at every corner | base 21.2 ps at SS, 21.0 ps at TT, 21.3 ps at FF; ECO revision 21.7, 21.4 and 21.7 ps (sign-off on p10: 32.1 ps at SS against its 46.25 ps) | 21.2, 21.0, 21.3 ps (sign-off: 32.2 ps at SS) | base 22.2 ps at SS, 17.1 ps at TT, 14.1 ps at FF; ECO revision the same (sign-off: 26.3 ps at SS against its 46.25 ps, in both) | `make check-clock-tree` and `make eco-check-clock-tree` on this rebuild, with sign-off's SPEF |
| static IR drop per rail | 3% | VDD 1.62% (11.3 mV), VSS 1.76% (12.3 mV), both at holding-buffer stacks, with the bump lattice centred on the die | VDD 1.62% (11.3 mV), VSS 1.76% (12.3 mV) | VDD 1.61% (11.3 mV), VSS 1.76% (12.3 mV) | sign-off of p10 |
| SLVT share | at most 25% (the base's own budget 12%) | 0.52% (505 of 97,711 cells) | 0.51% (505 of 98,719) | 0.51% (509 of 98,853 cells) | `make check-vt` on p10 |
| utilisation | 52% | 51.98% placed | 51.98% on the scan netlist (floorplan check); 54.52% placed with the spares, against 54.29% without | 52.00% on the scan netlist (floorplan check); 54.58% placed with the spares | floorplan check on p10 |
| outline | 1.5 times as tall as wide, fixed at RTL freeze | die 196.02 x 293.76 um (57,582.8 um2), aspect 1.499 | unchanged (frozen check) | unchanged | sign-off goal `die_area_um2`, floorplan check |
| bench, gate-level simulation | every run passes | 16 of 16 bench runs; the synthesised and final netlists pass from every start | 16 of 16 bench runs; both netlists pass from every start | 16 of 16 bench runs; both netlists pass from every start | sign-off of p10 |
| coverage | 90% lines and branches | 100% lines (673) and 100% branches (323) | 100% lines and branches | 100% lines (706) and 100% branches (337) | sign-off of p10 |
| mutants | 85% of all, 70% of the control set | 30 of 30 and 20 of 20 caught | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20 | sign-off of p10 |
| equivalence and registers against the RTL | proven, every register matches | final netlist equal to synthesis (12,434 registers); 12,232 of 12,441 registers proved against the RTL, 209 by 64 random runs of 20,000 cycles, no difference | 12,434 registers equal to synthesis; 12,232 of 12,441 proved against the RTL, 209 by random runs, no difference | 12,429 registers equal to synthesis; 12,242 of 12,436 proved against the RTL, the rest by random runs, no difference | sign-off of p10 |
| slew, capacitance, port buffers | within Liberty and SDC limits | no pin over, worst slew 319.8 ps against 320 ps; every port that switches has a buffer | no pin over, worst slew 319.7 ps | no pin over, worst data slew 279.0 ps; clock slew at most 34.5 ps at TT (60 ps allowed); every port that switches has a buffer | sign-off of p10 |
| DRC, LVS, routing | no class beyond a stock block's, clean, clean | DRC clean on 120 of 600 windows (102,590 markers in 17 rules that stock blocks break too are not judged); LVS clean; 0 opens, shorts or rule violations in 99,198 nets | DRC clean on 120 of 600 windows (103,206 markers in 18 rules not judged); LVS clean; 0 in 99,246 nets | DRC clean on 120 of 600 windows (101,694 markers in 18 rules not judged); LVS clean; 0 in 99,400 signal nets | sign-off of p10 |
| power on the workload, TT | (reported) | 185.2 mW, with the macro power counted as under Open | 185.3 mW | 185.6 mW | sign-off of p10 |
| scan chains | 15 core, 1 fabric, each in one domain, every chain shifts | 15 x 824 or 825 and 1 x 73 flops, every chain shifts in simulation | the same 16 chains, spares on none; every chain shifts | 15 x 823 or 824 and 1 x 74 flops, every chain shifts in simulation | stitch stage, `make scan-shift` on p10 |
| ECO revision, setup WNS, 890 ps | 0 or better, at most 3% of instances and 5 um a round | +4.1 ps at SS in `func` (`cable_tx_ready` to `u_h2c_tx.tx_data[27]_reg`), TNS 0; +122.6 ps at TT, +163.4 ps at FF; `shift` passes (-11.97 ps on the base before any round) | not rebuilt with spares yet (Open) | +0.65 ps at SS in `func` (`u_h2c_rx.last_due_reg/QN` to `u_h2c_rx.contribution[14]_reg/D`), TNS 0; +123.3 ps at TT, +180.3 ps at FF; `shift` passes (-21.89 ps on the base before the round, the round's own) | sign-off of round 3 |
| ECO revision, hold WNS at SS, TT, FF | 0 or better | +8.8, +8.4, +2.6 ps, in both modes | not rebuilt with spares yet (Open) | +8.2, +10.4, +4.1 ps, in both modes | sign-off of round 3 |
| ECO revision, instances touched a round | at most 2,932 (3% of 97,735), no move over 5 um | round 1: 164 swapped (0.17%); round 2: 3 resized, 2 rewired (0.005%); round 3: 2 swapped, 1 hold cell added, 1 rewired (0.004%); nothing moved | not rebuilt with spares yet (Open) | one round: 126 swapped to SLVT (0.13%), nothing added, resized, moved or rewired (of at most 2,966 and 5 um); check PASS | `scripts/check_eco_round.tcl`, PASS on each round |
| ECO revision, static IR drop per rail | 3% | VDD 1.66% (11.6 mV), VSS 1.81% (12.6 mV) | not rebuilt with spares yet (Open) | VDD 1.65% (11.6 mV), VSS 1.81% (12.7 mV) | sign-off of round 3 |
| ECO revision, SLVT share | at most 25% | 0.68% (669 of 97,712) | not rebuilt with spares yet (Open) | 0.64% (635 of 98,853) | `make eco-check-vt` |
| ECO revision, power on the workload at 890 ps, TT | (reported) | 190.5 mW, with the macro power counted as under Open | not rebuilt with spares yet (Open) | 190.7 mW | sign-off of round 3 |
| ECO revision, sign-off | SIGNOFF PASS | SIGNOFF PASS (29 passed, none open): frozen ports, pins, pin order, outline, clock tree and logic; equivalence with the synthesis netlist; DRC on 120 of 600 windows, LVS and routing clean | not rebuilt with spares yet (Open) | SIGNOFF PASS (29 passed, none open): frozen ports, pins, pin order, outline, clock tree and logic; equivalence with the synthesis netlist; DRC on 120 of 600 windows, LVS and routing clean | sign-off of round 3 |

## Spare cells and the held route (release 1.1, deferred)

* Spare cells in both revisions: 1,008 LVT cells in 48 clusters on a 6 by 8 lattice over the core (96 each of INVx2, BUFx4, NAND2x1, NOR2x1, XOR2x1 and SDFHx1; 48 each of AOI21x1, OAI21x1, AOI22x1, OAI22x1, XNOR2x1, AO22x1 with its INVx1 select inverter, TIEHIx1 and TIELOx1), put into the routed base by the `spares` stage (flow/spares.tcl) with no existing cell moved. Their inputs are tied through each cluster's TIELO, their outputs are open, the 96 spare flops are clocked from ungated `core_clk` leaves, the two of a cluster from the leaf nearest to its first flop and are on no scan chain, and every spare is dont_touch through the ECO rounds. The plan, the 45 um distance and its timing are in the specification (Spare cells) and runs/spare_distance.rst; the stage's record is runs/spares_stage.rst.
* The ECO route: the whole-die detailed route of flow/eco_route.tcl is replaced by the held route, which routes only an edit's nets in a session of its own with every other net held as special wiring, splices the new wires back, checks them against the held wiring with the router's checker (flow/held_check.tcl), and routes again where a marker touches them (runs/eco_held_route.rst). It is used by the post-route `eco` stage, the `spares` stage and every ECO round.
* The ECO revision's three rounds start from the base with spares and route with the held route (runs/eco_rounds_spares.rst). With the held route before its check, only the rounds' own nets differed from the base and the clock trunks were unchanged; with the checked route, the rounds have not finished (Open).
* The base's sign-off configuration has a `[frozen]` table against release 1.0's base (`base_without_spares.odb`, rebuilt by `make base-without-spares`), with the spares, their tie cells and the added clock sinks under `except`.
* The own spare check (`make check-spares`, `make eco-check-spares`, failing cases by `make spare-cases`), and the scan-shift and floorplan checks leave the spare prefix out.
* A metal-only ECO flow (eco/retired/trial.mk, eco/retired/trial/ and eco/retired/dapitan_frm_trial.toml, outside the build and CI, which run at commit 0a9bdaf as eco/trial.mk, eco/trial/ and signoff/dapitan_frm_trial.toml), tried on one change, the `ID` register's revision field one up, on the ECO revision (runs/trial_metal_eco.rst). The trial is not a released revision.

## Status

At this commit the RTL carries the seven repairs above, the base is laid out again from it (run p14) and signed off, and the ECO revision at 890 ps, one round of threshold swaps on p14, is signed off too. Release 1.1, which adds 1,008 spare cells to both revisions for metal-only fixes, replaces the ECO rounds' detailed route with a held route that routes only the edit's nets, and adds a metal-only ECO flow tried on one change, is deferred behind the repairs; its parts stay in the flow. What ran for it, on the RTL before the repairs:

* The held route (`route_held` in flow/eco_route.tcl, scratch session flow/held_route.tcl) routed release 1.0's round 3 edit in 63 s at 6.8 GB, where the whole-die route took 33.6 minutes and 43.9 GB, and no net but the round's two changed (98 before; runs/eco_held_route.rst). It now checks its new wires against the held ones with the router's own checker, in 20 um tiles (5.5 GB where one large box took 26.5 GB), and works round each marker in further passes (see Open).
* The `spares` stage put the spare-cell plan (dapitan_frm specification, Spare cells) into the base by `make gds` with no existing cell moved, and the spare check passes on it (runs/spares_stage.rst). The base with spares is signed off: rebuilt from a clean checkout of commit d4df88a with an empty build folder, its `signoff run --release` ends in SIGNOFF PASS (30 checks passed, lock and the frozen check against release 1.0's base among them, none open), its `--record` run is in runs/signoff.csv, and its own checks pass, the spare check and its failing cases included (runs/release_1.1.rst). Its first sign-off, with a held route that did not yet check its wires, had failed on routing (23 markers) and DRC (7) beside the spares.
* The ECO rounds ran from the base with spares with the held route before it checked its wires (`make eco-revision`) and closed 890 ps (+3.12 ps at SS in sign-off), but sign-off found routing (49 markers) and DRC (17) misses beside the routed nets. With the checked held route, round 2 did not settle on the clean rebuild: after 2 passes it still had 21 markers on its nets, pass 2 alone took 38 minutes, and the check after pass 3 was killed for want of memory (runs/eco_rounds_spares.rst, Rounds with the checked held route). With the repairing held route of this commit it does not settle either (see Open).
* The metal-only trial put the ID revision one up into the ECO revision (built with the unchecked held route) with one XNOR2 spare 11.5 um from the changed register, rewiring 4 pins, routing 4 nets with every other net held and leaving V5 to M9 as they were (runs/trial_metal_eco.rst).

Release 1.0 is commit 84f48b0 (tag `release-1.0`), and both revisions are signed off in it. `make signoff` ran once from a clean checkout of commit 561bc32 with an empty build folder, in 4 h 15 min on this machine: it rebuilt the base and the ECO revision byte for byte as they were signed off, both whole `signoff` runs ended in SIGNOFF PASS (28 and 29 checks passed, every figure equal to the ones below), and the own checks of both revisions passed. `signoff run --release` then ran on both configurations in this working copy at commit 84f48b0, on that rebuild: SIGNOFF PASS on both, 29 checks passed on the base and 30 on the ECO revision, none open, the lock check passing in both (runs/release_1.0.rst). Between 561bc32 and 84f48b0 only documents, the rerouted-nets report and its make targets changed, none of them read by the flow or by sign-off.

The base revision at 925 ps was first signed off on run p10 (SIGNOFF PASS, 28 checks passed, none open; runs/p10_full_run.rst). The ECO revision at 890 ps comes from three ECO rounds on a copy of the base's final database, run by `make eco-rounds`, and the whole `signoff` run of `signoff/dapitan_frm_eco.toml` on round 3's database ends in SIGNOFF PASS (29 checks passed, none open; runs/eco_rounds.rst).

The RTL was frozen at commit 7444575, and with it the outline and the pins (core 194.94 x 292.68 um, die 196.02 x 293.76 um). That freeze fixed RTL, outline and pins only. The base's netlist freeze happens at its sign-off: the macro placement, the power grid and the clock tree structure then join the RTL, outline and pins, and the ECO revision starts from that database.

Closed:

* Specification, interface, design review and integration notes under doc/, with the protocol model's findings, the hold margins derived from the runs, and a table of every timing exception with the endpoints it covers.
* RTL of every unit at full size, with the 24 macros behind wrappers, frozen.
* Self-checking testbench and a flit-level reference model that agrees with it on the directed cases in tests/cases/.
* Murphi message and cycle models of the protocol (`make model`, outside CI).
* Constraints for `func` and `shift`, flow scripts for every stage from synthesis to GDS, a post-route ECO stage, and the hand-off views (GDS, LEF with the M7 reservation, Liberty at SS, TT and FF written one corner per session, netlists, SPEF, SDC).
* The base revision at 925 ps: the whole `signoff` run on p10 ends in SIGNOFF PASS, with setup, hold in both modes at SS, TT and FF, IR on both rails, routing, DRC (on the 120 windows drawn), LVS, the register comparison with the RTL, bench, coverage, mutants, gate-level simulation, equivalence, crossings, placement, macros, supply grid, power, parasitics, corners, clock trees and port skew, electrical limits, constraints and exceptions passing. signoff/pending is empty.
* The project's own checks on p10's final database, each seen to fail on a bad input: floorplan and scan targets, SLVT share, port-register skew and insertion delay, scan-shift simulation of all 16 chains and the four-state reset check. All pass on p10.
* IR drop: p09's 3.30% on VSS was split by layer (two thirds in the M8 and M9 mesh, already at the kit's widest straps) and traced to the bump model, which left VSS 15 bumps against VDD's 24. The model now centres the joint bump lattice on the die, which the integration notes ask of chip integration (runs/p09_ir_split.rst).
* ECO budget at 890 ps taken on p09 (runs/eco_budget_p09.rst) and the round-bounds check (`scripts/check_eco_round.tcl`), seen to fail on a 6 um move and on too many instances.
* The ECO revision at 890 ps: ECO budget on p10 (runs/eco_budget_p10.rst), then three rounds within the bounds of 3% of the instances and 5 um. Round 1 swapped 164 cells to SLVT (-11.97 to -5.13 ps), round 2 resized 3 cells and swapped the pins of 2 (-3.24 ps after its route), and round 3 swapped the RVT capture flop of the last failing path to LVT and one buffer to SLVT, with one HB delay cell for the hold that the faster flop cost its scan neighbour (+4.65 ps after its route). Sign-off of round 3 passes every check at 890 ps (+4.1 ps setup, +2.6 ps hold at FF, IR 1.66% and 1.81%).
* The ECO revision's hand-off views (`make eco-views`) and own checks (`make eco-own-checks`: SLVT share, port-register skew on sign-off's parasitics, scan-shift simulation of all 16 chains), all passing on round 3's database.
* Release 1.0 (commit 84f48b0): `make signoff` from a clean checkout with an empty build folder rebuilt both revisions byte for byte as signed off in 4 h 15 min, with every README figure equal, and `signoff run --release` passes on both configurations (runs/release_1.0.rst).
* The gap between p10's recorded 25.0 ps of port-register skew and the 21.2 ps read since: p10's record quoted the clock-tree check's line for the `*_tx_ready` fanout registers, which read 25.0, 23.7 and 23.0 ps again on the release rebuild (runs/p10_full_run.rst, correction).
* Release 1.0's ECO rounds redrew the 80 clock trunk nets and 48 other nets beside every edit and needed about 43 GB for each route: the held route now routes only the edit's nets (runs/eco_held_route.rst). The round scripts share their bound, flavour lookup, clock-cell hold and touch count through eco/paths.tcl, and keep dont_touch on cells that had it.
* Spare-cell plan in the specification, with the 45 um distance and the timing of a spare at that distance on a median path (runs/spare_distance.rst), design review rows E1 to E5, the `spares` stage, the own spare check (`make check-spares`, `make eco-check-spares`), seen to fail on a database without one cluster, without a scan chain file and without spares (`make spare-cases`), and the scan-shift and floorplan checks leaving the spare prefix out.
* `base_without_spares.odb`, the eco stage's database filled without spares, rebuilds release 1.0's base byte for byte and is the start of the base's frozen check.
* The base with spares (release 1.1's base revision): rebuilt from a clean checkout of commit d4df88a with an empty build folder, `signoff run --release` passes (30 checks, none open), the `--record` run is in runs/signoff.csv, and the own checks pass on it, the spare check and its failing cases included (runs/release_1.1.rst).
* The metal-only trial's steps that need no layout (`make trial` at commit 0a9bdaf): the patched bench fails on the frozen RTL and passes on the patched RTL, the changed register (`u_counters.core_rdata[0]_reg`) is found by proof, refused on a patch that changes nothing and on one that renames a register, and the frozen synthesis netlist with one XNOR2 added is proven against the patched RTL.
* Run p12, the base that p13 replaced (runs/p12_sram_clock_leaves.rst). p11's sign-off failed on clock slew alone (75.4 ps against 60 ps at TT), because two SRAM clock pins shared a BUFx8 register leaf. The clock tree stage now gives each SRAM clock pin a BUFx4 leaf buffer of its own, fed from the net above the nearest register leaf. p12's worst clock slew in sign-off is 27.2 ps at TT. Its first whole `--record` run passed every check but one: clock slew now passed, and sign-off asked for signoff/pending's slew row to be removed. The row is gone, and the whole run with `--record` on the same database then ended in SIGNOFF PASS (29 passed, none open; runs/signoff.csv); a first repeat had been killed by the kernel for want of memory. The own checks on p12 pass: floorplan, SLVT share, the spare check and its failing cases, and scan-shift simulation of all 16 chains. The spare check had counted a clock-inverter dummy load of the tree as a non-register sink, and now follows the spares stage's rule; a new failing case keeps a driven clock inverter on a spare flop's leaf a failure.
* The base of the repaired RTL at 925 ps, run p13 (runs/p13_port_register_leaf.rst). On p12 the own clock-tree check, on sign-off's parasitics, failed at SS (+33.5 ps) and TT (+30.4 ps) on `u_counters.irq_reg`, which drives `irq` from the north gap among leaves that all arrive about 33 ps after the port mean; the clock tree stage had left it at +43.2 ps on its estimates because no closer leaf lay within 25 um. The stage now gives such a port register a BUFx4 leaf of its own, fed from the net of its branch that brings it nearest the mean (from `clknet_3_5_0`, -10.7 ps on estimates), and the spares stage never joins that leaf. p13 was laid out from the clock tree stage: its whole `--record` sign-off run ends in SIGNOFF PASS (29 passed, none open; setup +10.87 ps at SS, hold +2.9 ps at SS and +3.1 ps at FF, sign-off's port skew 38.9 ps), and `make own-checks` and `make spare-cases` pass on it, the clock-tree check at 20.6, 15.6 and 12.7 ps at SS, TT and FF. Its hand-off views were written by a clean `make base-views`.
* The ECO revision of the repaired RTL at 890 ps, one round on p13 (runs/p13_port_register_leaf.rst, ECO revision at 890 ps): round 1 swapped 136 cells to SLVT and took setup from -20.45 to +0.83 ps on its own extraction (check PASS, 136 of at most 2,952 instances, nothing moved). Its whole sign-off as a round before the last and the revision's own `make signoff-eco` run with `--record` both end in SIGNOFF PASS (29 passed, none open), with equivalence to the synthesis netlist, the RTL comparison and the frozen check against the base passing. runs/eco_round_records.rst, generated by `make eco-round-records`, gives the round's figures beside its equivalence and sign-off results. `make eco-own-checks` passes (port registers within 20.6 ps of their mean), and `make eco-views` wrote the revision's hand-off views.
* `signoff run --release` on both revisions of the repaired RTL, in this working copy on the p13 build, with the figures that runs/signoff.csv then held: SIGNOFF PASS on the base (30 passed) and on the ECO revision (30 passed), the record check among them, none open.
* The seventh repair, and run p14 (runs/p14_dllp_take.rst). A transmitter took the head of its DLLP queue into the flit at the edge that loads beat 0 and popped it one edge later, so a DLLP that reached the full queue at that edge dropped the head that the flit carried, counted it, and the late pop removed the next entry unsent. The transmitter now takes the head in the cycle after the start and pops it at the end of that cycle (specification, DLLP forwarding; interface document, Requests that meet). The `credits` run's queue trials, at 16 release phases on each direction, fail on the RTL of commit fec8729 and pass now. p14 is every stage from synthesis by `make signoff` from an empty build folder, 3 h 55 min to the base's GDS. Its whole `--record` sign-off run ends in SIGNOFF PASS (29 passed, none open; setup +13.11 ps at SS, hold +4.1 ps at FF), and `make own-checks` and `make spare-cases` pass on it. The ECO revision is one round of 126 SLVT swaps (-21.89 to +0.65 ps at 890 ps, check PASS), and its whole `--record` sign-off run ends in SIGNOFF PASS (29 passed), with `make eco-own-checks` passing. The first pair of these runs failed on gate-level simulation alone, from a power-up state that had an ERROR response under way in the first fabric reset, which the bench's reset watch did not allow and the interface document does. The watch was corrected at commit cb0724a, and the pair was run again on the same databases. The hand-off views of both revisions were written by `make views`.
* The bench's `model` run sends, on each hop, beat 7 of a flit that a restart cut after beat 6 as the first beat of the next session, and fails unless the beat is discarded without a count (interface document, Lane ports; verification document, Protocol model cases). It fails on a copy of the RTL whose receivers keep their last-beat flag through reset and restart, which passed every other run. `make function` at this commit passes with it: 16 of 16 bench items, 100% of 702 lines and 339 branches, 30 of 30 and 20 of 20 mutants, and the same bench figures as in the table.

Open:

* Two makes in one build folder race on the stages' hash files when both judge the same stage at once; the second makes of this build were started only while the first ran a recipe whose inputs the second does not judge.
* The sizing round (round 2 of earlier bases) did not finish on p13. Its first run stopped in `repair_timing` with RSZ-0074 in the rebuffering move (a global route that reached 3 of a net's 4 pins); without buffering, its held route of 25 nets still had 3 corner-spacing markers on M3 (x = 54 to 62 um, y = 140 to 165 um) after the 8 passes allowed, with up to 1,284 neighbouring nets freed (runs/p13_port_register_leaf.rst). Round 1 alone meets 890 ps in sign-off, so rounds 2 and 3 were taken out of the chain; their scripts stay in eco/retired/, outside the build and CI, and run as eco/round2.tcl and eco/round3.tcl at commit f6e0f6e. The held route's convergence where M3 is crowded stays open, as on the RTL before the repairs (below). On p12, which p13 replaced, round 1 was signed off whole at +1.6 ps (recorded as `dapitan_frm-eco-round1` before p13's run of the same name), round 2 lost timing in its route (-8.32 ps) and round 3 never ran through make.
* The repair stage's `repair_timing -setup -sequence vt_swap` stopped with a segmentation fault in the global router's database callback on p11's routed database. The stage now makes the SLVT swaps itself with `replace_cell` (runs/p11_repaired_rtl.rst).
* Release 1.1 is deferred and not complete. On the RTL before the repairs its ECO revision with spares was never rebuilt: round 2 left 22 nets for the held route in a crowded spot (x = 140 to 175 um, y = 164 to 203 um) through which three nets of 40 pins or more run, and no rule tried settled there. On p11, round 2's 40 nets settled in five passes with the held route of this commit. The held route at this commit routes again the smaller side of each marker and keeps the other side and the regular nets round the marker as free nets, which the router may repair, in a window that doubles each pass, and holds a net once the router has repaired it; on round 2's database from the clean rebuild of d4df88a its markers went 34, 16, 3, 2 and then 10 at pass 5, and the run was stopped there. Nine rules were tried, each from the same first pass (runs/eco_held_route.rst, Repair round each marker). Not tried yet: freeing every regular net within a few micrometres of the edited cells from the first pass, and an edit in round 2 that leaves the large nets' pins where they are.
* The held route changed at this commit (commits bc357f7 to f5eb790), and the spares stage uses it, so `make` at this commit rebuilds the base's spares stage: the column above is the base built at commit d4df88a. The base that this commit builds was rebuilt in this working copy on that clean rebuild's build folder and is signed off too: `signoff run --release` ends in SIGNOFF PASS (30 passed, lock, frozen, routing, drc and record among them), setup +15.53 ps at SS, hold +3.31 ps at FF (runs/release_1.1.rst, Base rebuilt with the repairing held route). Its `--record` run, own checks and views were not run; runs/signoff.csv holds the d4df88a build's figures, with which the release run's record check agrees.
* Not run on the ECO revision with spares since: its whole sign-off with `--record` and `--release`, its own checks, `make eco-rerouted`, and the metal-only trial with its sign-off (the trial's earlier sign-off failed only on the ECO revision's routing and DRC markers; runs/trial_metal_eco.rst). The base's hand-off views with spares are rebuilt (runs/release_1.1.rst); the ECO revision's are not. signoff/pending is empty: the ECO revision's routing and drc rows left it ahead of a sign-off run that did not happen.
* `make signoff` has not run from a clean checkout at these scripts. p14 ran it from an empty build folder in this working copy: 3 h 55 min to the base's GDS (the spares stage 82 minutes, the detailed route 51), the ECO round 11.5 minutes, and each whole sign-off run about 44 minutes, two at a time. Its first sign-off pair failed on the bench's reset watch, so the pair that passed was started by hand with `make -j 2 signoff-base signoff-eco`, followed by `make eco-round-records`, `make views`, the own checks and `make spare-cases`, rather than in one `make signoff`.
* `signoff run --release` has not run on p14's revisions.
* By reading the RTL: when a flit starts at the edge at which a hold-back period is forced to end, the flit carries the held ack, yet its `tx_dlp_taken` in the next cycle clears `release_pending` in `frm_hop`. A new hold-back period can then start before a flit has carried the released ack. `ack_wire` keeps the released value, so the next flit still carries it and no ack is lost, but that flit's ack is the value at the forced release rather than the latest. No test aims at this meeting.
* The d4df88a base's sign-off setup slack at SS (+13.85 ps) is 1.7 ps below the spares stage's own figure (+15.59 ps) on the same path, and hold at SS 1.7 ps below the earlier run's; the cause was not traced. The base built at f5eb790 reads +15.53 ps and +7.94 ps in sign-off.
* Nothing else is open in sign-off for release 1.0's two revisions.
* The ECO configuration names `+period_ns=0.890` ahead of the plusargs that sign-off appends from design.json's first clock (the base's 0.925 ns), and the bench takes the first value, so power runs at the revision's own period. Sign-off's power check confirms that the workload ran `core_clk` at 0.89 ns. This rests on the bench's choice of the first match.
* Sign-off adds the specification's macro power (3 and 1.5 mW) to the stand-in macros' own Liberty power (2.9 mW of clock-pin energy and 0.13 mW of leakage), so IR drop and power are analysed at two and three times the stated macro power. The figures above carry that count.
* CI took 32.5 minutes from an empty build folder on this machine (`.ci/run` at commit 36191ec's scripts, run here), against the aim of 20 and 46 before. Global placement alone takes 22.7 minutes, 12 routability iterations for a 2% gain in congestion; capping them changes the placement of the base, so it waits for a run that is not meant to become the base.
* The cell count is nearly twice the estimate of 48,000, which is listed in the specification (Sizes).
* The protocol models have known weaknesses, listed in the protocol model document (Known weaknesses): among them, the cycle model's two transmitters share their ack, NAK and timer procedures, and the cycle model has no liveness check.
* The exception-counting script undercounts `shift`, because the kit's clock-gate view drops the rising clock edge when the test enable is held (specification, Timing exceptions); sign-off's own count stands.
* The spare-distance check passes while any one interior cluster is missing, because every site is still within about 35 um of another cluster; only its cluster count catches that (runs/spare_distance.rst).

## Tools

The project needs the installed `signoff` command, the project's sign-off, which judges the bench, mutants, coverage, constraints and, once routed, the layout. Only SIGNOFF PASS is signed off. Besides it: Yosys (with read_slang), OpenROAD with the ORFS ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`, for the pictures), Python 3, GNU time, and `rumur` from Debian for `make model`.

## Use

The test command, as CI runs it, is:

    .ci/run

It runs `make ci`: the reference-model check, a four-state Icarus simulation in which no control output is unknown after reset (`make reset-check`), `signoff` on lock, design, bench, coverage and mutants, the flow from synthesis through the place stage, and then side by side the flow's checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected supplies), the floorplan and scan targets, and `signoff --early` on the placed database.

`make signoff` rebuilds both revisions from a clean checkout to GDS (the base's flow, then the ECO rounds by `make eco-revision`), runs the whole `signoff` run of the base (build/signoff/full), of every ECO round before the last on its own finished database and GDS (build/signoff/eco_roundN, named `dapitan_frm-eco-roundN`) and of the ECO revision, which is the last round (build/signoff/eco), at most two at a time beside the rounds, then the hand-off views of both and the rounds' record (`make eco-round-records`, runs/eco_round_records.rst, from each round's check, log and sign-off report), and then the project's own checks (`make own-checks`: `check-floorplan`, `check-vt`, `check-clock-tree`, `scan-shift`, `reset-check`; `make eco-own-checks` on the ECO revision). Other targets: `make model` (protocol models), `make synth`, `make global`, `make place`, `make route`, `make repair` (post-route swaps on extracted parasitics), `make eco` (post-route edits with incremental routing), `make gds`, `make eco-rounds` and `make eco-revision` (the ECO revision's rounds, final database and GDS), `make eco-rerouted` (the nets whose wiring differs between the two revisions' final DEF, by kind; `make rerouted-cases` shows it reading one small case and refusing three broken ones), `make picture`, `make views`, `make bench`, `make spares` (the spare cells, between `eco` and `finish`), `make base-without-spares` (the eco stage's database filled without spares, the start of the base's frozen check), `make check-spares` and `make spare-cases` (the spare check and its failing cases). The metal-only trial's targets (`make trial`, `trial-layout`, `trial-gds` and `trial-signoff`) are not in this Makefile: its files lie in eco/retired/ and run at commit 0a9bdaf, on the ECO revision of the RTL before the repairs; they have not run on the repaired RTL. The flow runs at 12 threads, fixed in flow/flow.mk, because its results repeat exactly only at one thread count, and each stage writes its wall time and peak memory to STAGE.time beside its log. `make signoff SIGNOFF_FLAGS=--record` also writes every run's figures to runs/signoff.csv. `make eco-record-cases` shows the rounds' record reading two small cases and refusing seven broken ones.

Make `build/` a link to a folder outside the checkout (for example under /var/cache) to keep flow results between checkouts. A stage reruns when the content of its inputs changes.

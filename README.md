# dapitan_frm

`dapitan_frm` is a flat ASAP7 block that re-frames a PCIe 6 / CXL 256-byte flit link inside a four-port x4 long-reach cable retimer, one instance per port. It terminates the data link layer on the host hop (west edge) and on the cable hop (east edge), each with its own sequence space, ack/NAK and replay, so the cable's round trip never reaches the host's replay timer. Each direction has a receiver with a CRC-64 check, a 32-flit holding buffer (8 x fakeram7_128x64), a transmitter that rewrites the DLP bytes and updates the CRC incrementally, and a 64-flit replay buffer (4 x fakeram_256x128). Configuration and counters are reached over AHB-Lite on the fabric clock. The base revision closes at 925 ps, and an ECO revision at 890 ps follows by timing ECO on the base's routed database.

![floorplan of run p10](runs/floorplan_p10.png)

The picture is drawn from the final DEF of run p10 by flow/floorplan_picture.py: the die, the 24 macros by unit, standard-cell density, the pin groups on each edge and the reserved M7 stripes.

## Targets and results

Base revision at 925 ps. The figures come from run p10, built by `make` with the layout scripts of commit 68169ff (record in runs/p10_full_run.rst), and from its whole `signoff` run, recorded in runs/signoff.csv in the same commit as this README, unless the row says otherwise. The ECO revision's figures come from its rounds on a rebuild of the base by `make` at commit d454034, whose post-route stage reported p10's figures again, with the round scripts of the commit of this README (runs/eco_rounds.rst).

| target | specification | base, measured | from |
|---|---|---|---|
| cells | about 48,000 (sign-off ceiling 96,000) | 88,962 synthesised at `IN_FLIGHT_ENTRIES` = 48; 97,711 placed and routed without taps and fill | synthesis (7444575), `make check-vt` on p10 |
| `IN_FLIGHT_ENTRIES` | 48 to 64 | 48 | specification, Sizes |
| throughput (`bench_flit_interval_cycles`) | 8 cycles a flit or fewer | 8 cycles at every lane port | bench `workload`, sign-off of p10 |
| forward latency (`bench_forward_latency_cycles`) | 20 cycles or fewer | 18 gap-free, 20 with lane-rate gaps | bench `workload`, sign-off of p10 |
| setup WNS, SS with 5% OCV, 925 ps | 0 or better, no added margin | +15.6 ps at SS in `func` (`host_tx_ready` to `u_c2h_tx.tx_data[178]_reg`), TNS 0; +124.7 ps at TT, +174.1 ps at FF; `shift` passes | sign-off of p10 |
| hold WNS, SS, TT and FF | 0 or better | +7.9 ps at SS, +7.4 ps at TT, +3.3 ps at FF, in both modes | sign-off of p10 |
| port registers within 30 ps of their mean | at every corner | 25.0 ps at SS, 23.7 ps at TT, 23.0 ps at FF (sign-off: 32.1 ps at SS against its 46.25 ps) | `make check-clock-tree` with sign-off's SPEF, sign-off of p10 |
| static IR drop per rail | 3% | VDD 1.62% (11.3 mV), VSS 1.76% (12.3 mV), both at holding-buffer stacks, with the bump lattice centred on the die | sign-off of p10 |
| SLVT share | at most 25% (the base's own budget 12%) | 0.52% (505 of 97,711 cells) | `make check-vt` on p10 |
| utilisation | 52% | 51.98% placed | floorplan check on p10 |
| outline | 1.5 times as tall as wide, fixed at RTL freeze | die 196.02 x 293.76 um (57,582.8 um2), aspect 1.499 | sign-off goal `die_area_um2`, floorplan check |
| bench, gate-level simulation | every run passes | 16 of 16 bench runs; the synthesised and final netlists pass from every start | sign-off of p10 |
| coverage | 90% lines and branches | 100% lines (673) and 100% branches (323) | sign-off of p10 |
| mutants | 85% of all, 70% of the control set | 30 of 30 and 20 of 20 caught | sign-off of p10 |
| equivalence and registers against the RTL | proven, every register matches | final netlist equal to synthesis (12,434 registers); 12,232 of 12,441 registers proved against the RTL, 209 by 64 random runs of 20,000 cycles, no difference | sign-off of p10 |
| slew, capacitance, port buffers | within Liberty and SDC limits | no pin over, worst slew 319.8 ps against 320 ps; every port that switches has a buffer | sign-off of p10 |
| DRC, LVS, routing | no class beyond a stock block's, clean, clean | DRC clean on 120 of 600 windows (102,590 markers in 17 rules that stock blocks break too are not judged); LVS clean; 0 opens, shorts or rule violations in 99,198 nets | sign-off of p10 |
| power on the workload, TT | (reported) | 185.2 mW, with the macro power counted as under Open | sign-off of p10 |
| scan chains | 15 core, 1 fabric, each in one domain, every chain shifts | 15 x 824 or 825 and 1 x 73 flops, every chain shifts in simulation | stitch stage, `make scan-shift` on p10 |
| ECO revision, setup WNS at SS, 890 ps | 0 or better, at most 3% of instances and 5 um a round | missed: -3.24 ps, TNS -3.2 ps, 1 endpoint, after two rounds (-11.97 ps on the base before any round) | rounds' own timing after route and extraction, runs/eco_rounds.rst |
| ECO revision, hold WNS at SS, TT, FF | 0 or better | +8.26, +8.46, +2.98 ps | the same |
| ECO revision, instances touched a round | at most 2,932 (3% of 97,735), no move over 5 um | round 1: 164 swapped; round 2: 3 resized, 2 rewired; nothing moved | `scripts/check_eco_round.tcl`, PASS on both |
| ECO revision, SLVT share | at most 25% | 0.68% (668 of 97,711) | round 2's figures |
| ECO revision, sign-off | SIGNOFF PASS | not yet: the whole run on round 2 was started and had not ended at this commit | runs/eco_rounds.rst |

## Status

The base revision is signed off: the whole `signoff` run on run p10's filled database ends in SIGNOFF PASS (28 checks passed, none open; runs/p10_full_run.rst), and the project's own checks pass on the same database. p10 was built by `make` with the layout scripts of commit 68169ff. Since then only the ECO stage changed (its unchanged copy now takes the current date), which leaves the database as it is. The ECO revision at 890 ps is not done yet.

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

Open:

* Nothing is open for the base revision in sign-off.
* The ECO revision at 890 ps is not closed. Two rounds ran by `make eco-rounds` on a rebuild of the base: round 1 (164 threshold swaps) took setup at SS from -11.97 to -5.13 ps, and round 2 (3 cells resized, 2 pin swaps, 18 nets routed again) to -3.24 ps on one endpoint, `host_tx_ready` to `u_c2h_tx.tx_data[178]_reg`; both rounds pass the round check. Round 2 expected +4.69 ps on placement estimates, and the 8 ps gap to the routed figure is not yet in its margin. A third attempt (buffering of the launch side and the long nets) has not run, nor has a whole sign-off run ended on either round; the ECO revision's views and own checks have not run either (runs/eco_rounds.rst).
* The ECO sign-off runs power at the revision's own period: sign-off adds `+period_ns` from design.json's first clock (the base's 0.925 ns) after the configuration's workload plusargs, so the configuration names `+period_ns=0.890` first, and the bench takes the first. Power on the base's database with that workload: 190.47 mW (`--only power`). An earlier round-1 sign-off had failed power and IR on a workload at 925 ps.
* The post-route ECO route is now run in a session of its own (eco/reroute.tcl): in the round's own session, with about 8 GB of timing data, the router was killed at 46.6 GB on this machine's 47 GB without swap. Alone it peaked at 43.3 GB and took 28 minutes for 18 nets, since its first passes sweep the whole die.
* Release 1.0 has not run: no `make signoff` from a clean checkout of both revisions, and no `signoff run --release`. The base's flow from an empty build folder (`make gds picture`) took 81 minutes on this machine this time.
* Sign-off adds the specification's macro power (3 and 1.5 mW) to the stand-in macros' own Liberty power (2.9 mW of clock-pin energy and 0.13 mW of leakage), so IR drop and power are analysed at two and three times the stated macro power. The figures above carry that count.
* CI took 32.5 minutes from an empty build folder on this machine (`.ci/run` at commit 36191ec's scripts, run here), against the aim of 20 and 46 before. Global placement alone takes 22.7 minutes, 12 routability iterations for a 2% gain in congestion; capping them changes the placement of the base, so it waits for a run that is not meant to become the base.
* A full `make signoff` of the base takes about 4.5 hours at 12 threads and needs 44 GB at its peak in detailed routing (runs/p10_full_run.rst); with the ECO revision to come, the six-hour budget is not yet shown.
* The cell count is nearly twice the estimate of 48,000, which is listed in the specification (Sizes).
* The protocol models have known weaknesses, listed in the protocol model document (Known weaknesses): among them, the cycle model's two transmitters share their ack, NAK and timer procedures, and the cycle model has no liveness check.
* The exception-counting script undercounts `shift`, because the kit's clock-gate view drops the rising clock edge when the test enable is held (specification, Timing exceptions); sign-off's own count stands.

## Tools

The project needs the installed `signoff` command, the project's sign-off, which judges the bench, mutants, coverage, constraints and, once routed, the layout. Only SIGNOFF PASS is signed off. Besides it: Yosys (with read_slang), OpenROAD with the ORFS ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`, for the pictures), Python 3, GNU time, and `rumur` from Debian for `make model`.

## Use

The test command, as CI runs it, is:

    .ci/run

It runs `make ci`: the reference-model check, a four-state Icarus simulation in which no control output is unknown after reset (`make reset-check`), `signoff` on lock, design, bench, coverage and mutants, the flow from synthesis through the place stage, and then side by side the flow's checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected supplies), the floorplan and scan targets, and `signoff --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout to GDS, runs the hand-off views beside the whole `signoff` command (into build/signoff/full), and then the project's own checks (`make own-checks`: `check-floorplan`, `check-vt`, `check-clock-tree`, `scan-shift`, `reset-check`). Other targets: `make model` (protocol models), `make synth`, `make global`, `make place`, `make route`, `make repair` (post-route swaps on extracted parasitics), `make eco` (post-route edits with incremental routing), `make gds`, `make picture`, `make views`, `make bench`. The flow runs at 12 threads, fixed in flow/flow.mk, because its results repeat exactly only at one thread count, and each stage writes its wall time and peak memory to STAGE.time beside its log.

Make `build/` a link to a folder outside the checkout (for example under /var/cache) to keep flow results between checkouts. A stage reruns when the content of its inputs changes.

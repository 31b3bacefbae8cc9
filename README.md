# dapitan_frm

`dapitan_frm` is a flat ASAP7 block that re-frames a PCIe 6 / CXL 256-byte flit link inside a four-port x4 long-reach cable retimer, one instance per port. It terminates the data link layer on the host hop (west edge) and on the cable hop (east edge), each with its own sequence space, ack/NAK and replay, so the cable's round trip never reaches the host's replay timer. Each direction has a receiver with a CRC-64 check, a 32-flit holding buffer (8 x fakeram7_128x64), a transmitter that rewrites the DLP bytes and updates the CRC incrementally, and a 64-flit replay buffer (4 x fakeram_256x128). Configuration and counters are reached over AHB-Lite on the fabric clock. The base revision is to close at 925 ps, and an ECO revision at 890 ps follows by timing ECO on the routed database.

![routed layout](runs/routed_p09.png)

The picture shows the routed and filled GDS of run p09, with the signal layers M2 to M7 drawn. The two macro rows lie under the wiring along the north and south edges, the datapath fills the centre band between them, and the reserved M7 stripes run from edge to edge.

## Targets and results

| item | target | measured | from |
|---|---|---|---|
| cells | about 48,000 (ceiling 96,000) | 93,915 at `IN_FLIGHT_ENTRIES` = 64 and 89,793 at 48 (first synthesis); 88,962 synthesised for p09 | flow synthesis, sign-off run of p09 |
| `IN_FLIGHT_ENTRIES` | 48 to 64 | 48 | specification, Sizes |
| throughput (`bench_flit_interval_cycles`) | at most 8.0 | 8.0 at every lane port | bench `workload`, sign-off run of p09 |
| forward latency (`bench_forward_latency_cycles`) | at most 20 | 18 gap-free, 20 with lane-rate gaps | bench `workload`, sign-off run of p09 |
| bench | every run passes | 16 of 16 items | sign-off run of p09 |
| gate-level simulation | every run from every start | passes on the synthesised and the final netlist | sign-off run of p09 |
| coverage | 90% lines and branches | 100% (673 lines) and 100% (323 branches) | sign-off run of p09 |
| mutants | 85% of all, 70% of the control set | 30 of 30 and 20 of 20 caught | sign-off run of p09 |
| equivalence, final netlist to synthesis | proven | passes | sign-off run of p09 |
| registers against the RTL | every register matches | passes | sign-off run of p09 |
| setup WNS at SS, 925 ps, routed | 0 or better | +6.5 ps at SS in `func`, TNS 0; every mode and corner passes | sign-off run of p09 |
| hold WNS, SS, TT and FF, routed | 0 or better | -5.1 ps at SS from `scan_in[12]` (a port without a buffer) and -2.8 ps at FF at `host_link_up_q_reg`, one endpoint each; TT passes | sign-off run of p09 |
| port registers within 30 ps of their mean | 30 ps at every corner | 24.1 ps at SS, 23.2 ps at TT, 22.9 ps at FF (sign-off: 26.7 ps at SS against its 46.25 ps) | `make check-clock-tree` with p09's SPEF, sign-off run of p09 |
| slew, capacitance | within Liberty and SDC limits | pass; `scan_in[12]` has no port buffer | sign-off run of p09 |
| static IR drop | 3% per rail | VDD 1.48% (10.3 mV), VSS 3.30% (23.1 mV) at the north-west holding buffers | sign-off run of p09 |
| power on the workload, TT | | 185.2 mW | sign-off run of p09 |
| DRC | no class of error beyond a stock block's | clean on 120 of 600 windows; 103,133 markers in rules that stock blocks break too are not judged | sign-off run of p09 |
| LVS | clean | clean | sign-off run of p09 |
| routing | clean | clean (0 opens, shorts or rule violations in 99,196 nets) | sign-off run of p09 |
| SLVT share | at most 12% in the base | 0.68% | `make check-vt` on p09 |
| utilisation | 52% | 51.98% placed | run p09 |
| outline | 1.5 times as tall as wide, 52% | core 194.94 x 292.68 um, die 196.02 x 293.76 um (57,582.8 um2), 52.0%, aspect 1.499 | fixed at freeze |
| scan chains | 15 core, 1 fabric, each in one domain | 15 x 824 or 825 and 1 x 73 flops, every chain shifts in simulation | stitch stage and `make scan-shift` on p09's final netlist |

The sign-off figures come from the whole `signoff` run on the filled database of run p09 (records in runs/p09_repair_and_signoff.rst and runs/signoff.csv). p09 was placed, clock-tree built and routed with the flow scripts of commit d20e775, and repaired, filled and streamed with those of commit 76185a9. The clock tree and global routing stages have changed since (a buffer on every scan_in port, and the SDC read again on the stage's own parasitics), so `make` now builds a new layout that has not been routed yet.

## Status

The RTL is frozen at commit 7444575, and the outline is fixed from it (core 194.94 x 292.68 um, die 196.02 x 293.76 um). After freeze an RTL change needs a reason from a report, a review or a failing test. The design is not signed off.

Closed:

* Specification, interface, design review and integration notes under doc/, with the protocol model's findings.
* RTL of every unit at full size, with the 24 macros behind wrappers, frozen.
* Self-checking testbench (12 runs) and a flit-level reference model that agrees with it on the directed cases in tests/cases/.
* Murphi message and cycle models of the protocol (`make model`, outside CI).
* Constraints for `func` and `shift`, and flow scripts for every stage from synthesis to GDS and the hand-off views (GDS, LEF with the M7 reservation, Liberty at SS, TT and FF, netlists, SPEF, SDC).
* A whole sign-off run on p09's routed, repaired and filled database. Setup, routing, DRC (on the 120 windows drawn), LVS, the register comparison with the RTL, bench, coverage, mutants, gate-level simulation, equivalence, crossings, placement, macros, supply grid, power, parasitics, corners, clock trees and port skew, constraints and exceptions pass.
* The project's own checks, each seen to fail on a bad input: floorplan and scan targets, SLVT share, port-register skew and insertion delay, scan-shift simulation, the four-state reset check and the M7 reservation in the hand-off LEF. All pass on p09's final database.

Open (signoff/pending lists each with its figure):

* Hold at two port inputs: -5.1 ps at SS from `scan_in[12]`, which meets its first flop with no buffer, and -2.8 ps at FF at `host_link_up_q_reg`, whose only cell the repair stage had already swapped to RVT. The repair stage after routing makes no new wire, so these wait for the next full run, whose clock tree stage buffers every scan_in port and whose clock tree and global routing stages now read the SDC on their own parasitics, because the port budgets are taken from the clock arrival when the SDC is read.
* IR drop on VSS: 3.30% (23.1 mV), with VDD at 1.48%. The wider M8 and M9 straps halved p08's 6.34%. The worst point is the north-west holding-buffer stack, the one farthest from a VSS bump in the bump model, which counts only bumps whose centre lies over the die. More metal between those stacks and the nearest bumps is needed, and with it the power grid stage and every stage after it run again.
* `scan_in[12]` meets its first flop with no buffer, because the stitch stage joins the scan ports after the ports were buffered. The clock tree stage now buffers every scan_in port, which takes effect in the next full run.
* The changes to the macro stacks and the power grid touch structure that was frozen with the RTL. They are made for faults that sign-off reported, with the outline and pins kept (specification, RTL freeze).
* A full run takes about seven hours: detailed routing took 2 hours 17 minutes for p09 at 8 threads and 41 GB, after about 2 hours of synthesis, placement, clock tree and global routing, and a sign-off run takes 1.5 hours more. Routing again after an edit of the routed database covered the whole die on p09 and was stopped, so the repair stage after routing makes no new wire and mends hold only by threshold swaps.
* CI took 46 minutes on the last landing against an aim of 20. Most of it is the timing-driven global placement, which CI runs as the flow does.
* The cell count is nearly twice the estimate of 48,000, which is listed in the specification (Sizes).
* The protocol models have known weaknesses, listed in the protocol model document (Known weaknesses): among them, the cycle model's two transmitters share their ack, NAK and timer procedures, and the cycle model has no liveness check.

## Tools

The project needs the installed `signoff` command, the project's sign-off, which judges the bench, mutants, coverage, constraints and, once routed, the layout. Only SIGNOFF PASS is signed off. Besides it: Yosys (with read_slang), OpenROAD with the ORFS ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog, Python 3, and `rumur` from Debian for `make model`.

## Use

The test command, as CI runs it, is:

    .ci/run

It runs `make ci`: the reference-model check, a four-state Icarus simulation in which no control output is unknown after reset (`make reset-check`), `signoff` on lock, design, bench, coverage and mutants, the flow from synthesis to global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected supplies, floorplan and scan targets), and `signoff --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, runs the whole `signoff` command into build/signoff/full, and then the project's own checks (`make own-checks`: `check-floorplan`, `check-vt`, `check-clock-tree`, `scan-shift`, `reset-check`). It takes about seven hours on 8 threads, most of them in detailed routing, and runs outside CI. Other targets: `make model` (protocol models), `make synth`, `make place`, `make route`, `make repair` (post-route repair on extracted parasitics), `make gds`, `make views`, `make bench`. The flow runs at 8 threads, fixed in flow/flow.mk, because its results repeat exactly only at one thread count.

Make `build/` a link to a folder outside the checkout (for example under /var/cache) to keep flow results between checkouts. A stage reruns when the content of its inputs changes.

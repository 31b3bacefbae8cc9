# dapitan_frm

`dapitan_frm` is a flat ASAP7 block that re-frames a PCIe 6 / CXL 256-byte flit link inside a four-port x4 long-reach cable retimer, one instance per port. It terminates the data link layer on the host hop (west edge) and on the cable hop (east edge), each with its own sequence space, ack/NAK and replay, so the cable's round trip never reaches the host's replay timer. Each direction has a receiver with a CRC-64 check, a 32-flit holding buffer (8 x fakeram7_128x64), a transmitter that rewrites the DLP bytes and updates the CRC incrementally, and a 64-flit replay buffer (4 x fakeram_256x128). Configuration and counters are reached over AHB-Lite on the fabric clock. The base revision is to close at 925 ps, and an ECO revision at 890 ps follows by timing ECO on the routed database.

![placed layout](runs/placed_p05.png)

The picture shows the placed design of run p05: the h2c macro row on the north edge, the c2h row on the south edge turned by 180 degrees, the datapath in the centre band, and the reserved M7 stripes in light yellow.

## Targets and results

| item | target | measured | from |
|---|---|---|---|
| cells | about 48,000 (ceiling 96,000) | 93,915 at `IN_FLIGHT_ENTRIES` = 64 and 89,793 at 48 (first synthesis); 88,733 synthesised at 7444575, 89,142 placed in p05 | flow synthesis, run p05 |
| `IN_FLIGHT_ENTRIES` | 48 to 64 | 48 | specification, Sizes |
| throughput (`bench_flit_interval_cycles`) | at most 8.0 | 8.0 at every lane port | bench `workload` |
| forward latency (`bench_forward_latency_cycles`) | at most 20 | 18 gap-free, 20 with lane-rate gaps | bench `workload` |
| bench | every run passes | 12 of 12 | `signoff --only bench` |
| gate-level simulation, synthesised netlist | every run from every start | 12 of 12 from three random starts and all ones | `signoff --only gatesim` (final netlist not built) |
| coverage | 90% lines and branches | 100% and 100% | `signoff --only coverage` |
| mutants | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | `signoff --only mutants` |
| placed setup WNS at SS, 925 ps | within 46 ps | +1.5 ps with placement parasitics, -58.2 ps with global-route parasitics | run p05 |
| placed setup TNS | | 0, -35.2 ns with global-route parasitics | run p05 |
| placed hold WNS at SS, ideal clocks | | +10.2 ps | run p05 |
| global-route overflow | 0 | 0 | run p05 |
| SLVT share | at most 12% in the base | 0.06% | run p05 |
| utilisation | 52% | 52.4% | run p05 |
| early constraint check | pass | PARTIAL, every judged item passes | `signoff --early` on the placed database |
| outline | 1.5 times as tall as wide, 52% | core 194.94 x 292.68 um, die 196.02 x 293.76 um (57,583.8 um2), 52.0%, aspect 1.499 | fixed at freeze |
| setup WNS at SS after the tree | | +0.1 ps, TNS 0, placement parasitics | run p06 |
| setup WNS at SS after global routing and repair | | +0.02 ps, TNS 0, global-route parasitics | run p06 |
| hold WNS, worst of SS, TT and FF | | +8.6 ps after global routing (4,248 hold buffers in all) | run p06 |
| global-route overflow after the tree | 0 | 0, 25.5% of the M2 to M7 resources used | run p06 |
| port registers within 30 ps of their mean | 30 ps at every corner | 57.1 ps at SS, 68 of 2,071 over | `make check-clock-tree` on p06's clock tree database |
| scan chains | 15 core, 1 fabric, each in one domain | 15 x 824 or 825 and 1 x 74 flops, every chain shifts in simulation | stitch stage and scan-shift simulation of the stitched netlist |
| routed timing, power, IR, DRC, LVS | sign-off | not measured: detailed routing of p06 had not converged | |

The bench, coverage, mutant and gate-level figures come from `signoff` runs on commit 7444575. Runs p05 and p06 are records under runs/: p05 is the placement that `.ci/run` made from an empty build folder on commit 7444575, and p06 the pass from the frozen netlist with the fixed outline (its placement equals p05's), made by the flow scripts of commit 915defb.

## Status

The RTL is frozen at commit 7444575, and the outline is fixed from it (core 194.94 x 292.68 um, die 196.02 x 293.76 um). After freeze an RTL change needs a reason from a report, a review or a failing test.

Closed:

* Specification, interface, design review and integration notes under doc/, with the protocol model's findings.
* RTL of every unit at full size, with the 24 macros behind wrappers, frozen.
* Self-checking testbench (12 runs) and a flit-level reference model that agrees with it on the directed cases in tests/cases/.
* Murphi message and cycle models of the protocol (`make model`, outside CI).
* Constraints for `func` and `shift`, and flow scripts for every stage from synthesis to GDS and the hand-off views. Run p06 has passed placement, scan stitching, the clock tree and global routing with repair (setup +0.02 ps, hold +8.6 ps, no overflow).
* The project's own checks, each seen to fail on a bad input: floorplan and scan targets, SLVT share, port-register skew and insertion delay, scan-shift simulation and the four-state reset check. The scan-shift simulation has passed on the stitched netlist of p06, and the clock-tree check has run on p06's clock tree database (it fails, below).

Open:

* Detailed routing of the first pass (p06) had not converged when this commit was made: about 20 spacing markers on M4 to M6 remained after 18 iterations. With no routed database, the whole `signoff` run, GDS, the hand-off views and the routed figures are not measured, and nothing is signed off. signoff/pending lists every check that a whole run cannot pass today.
* The port registers lie up to 57 ps from their mean clock arrival after the tree (68 of 2,071 over 30 ps, run p06). A step that moves the outliers to nearby leaves took a trial to 18 ps, but is not in the flow yet.
* The cell count is nearly twice the estimate of 48,000, which is listed in the specification (Sizes).
* The cycle model does not model the NOP slot that the specification now takes for a change after read-ahead (dapitan_frm protocol model, case 2).

## Tools

The project needs the installed `signoff` command, the project's sign-off, which judges the bench, mutants, coverage, constraints and, once routed, the layout. Only SIGNOFF PASS is signed off. Besides it: Yosys (with read_slang), OpenROAD with the ORFS ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog, Python 3, and `rumur` from Debian for `make model`.

## Use

The test command, as CI runs it, is:

    .ci/run

It runs `make ci`: the reference-model check, a four-state Icarus simulation in which no control output is unknown after reset (`make reset-check`), `signoff` on lock, design, bench, coverage and mutants, the flow from synthesis to global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected supplies, floorplan and scan targets), and `signoff --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, runs the whole `signoff` command into build/signoff/full, and then the project's own checks (`make own-checks`: `check-floorplan`, `check-vt`, `check-clock-tree`, `scan-shift`, `reset-check`). It takes about four hours on 8 threads and runs outside CI. Other targets: `make model` (protocol models), `make synth`, `make place`, `make route`, `make gds`, `make views`, `make bench`.

Make `build/` a link to a folder outside the checkout (for example under /var/cache) to keep flow results between checkouts. A stage reruns when the content of its inputs changes.

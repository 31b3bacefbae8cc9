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
| setup WNS at SS after the tree | | -0.04 ps (one endpoint), placement parasitics | run p08 |
| setup WNS at SS after global routing and repair | | -1.86 ps, TNS -8.2 ps, global-route parasitics | run p08 |
| hold WNS, worst of SS, TT and FF | | +9.2 ps after global routing (4,274 hold buffers in all) | run p08 |
| global-route overflow after the tree | 0 | 0, 28.0% of the M2 to M7 resources used | run p08 |
| port registers within 30 ps of their mean | 30 ps at every corner | 18.1 ps at SS, 16.9 ps at TT, placement parasitics | `make check-clock-tree` on p08's clock tree database |
| scan chains | 15 core, 1 fabric, each in one domain | 15 x 824 or 825 and 1 x 74 flops, every chain shifts in simulation | stitch stage and scan-shift simulation of the stitched netlist |
| routed timing, power, IR, DRC, LVS | sign-off | not measured: detailed routing of p08 ended with 12 router markers after 40 passes, too late in the working session for a sign-off run on its filled database and GDS | |

The bench, coverage, mutant and gate-level figures come from `signoff` runs on commit 7444575. A run of `.ci/run` as of commit 98c2dd8, from a fresh clone with an empty HOME, passed with the same bench, coverage and mutant results. Runs p05, p06 and p08 are records under runs/: p05 is the placement that `.ci/run` made from an empty build folder on commit 7444575, p06 the first pass from the frozen netlist with the fixed outline, and p08 the pass made from an empty build folder by the flow scripts of commit b09dabc (its placement equals p05's).

## Status

The RTL is frozen at commit 7444575, and the outline is fixed from it (core 194.94 x 292.68 um, die 196.02 x 293.76 um). After freeze an RTL change needs a reason from a report, a review or a failing test.

Closed:

* Specification, interface, design review and integration notes under doc/, with the protocol model's findings.
* RTL of every unit at full size, with the 24 macros behind wrappers, frozen.
* Self-checking testbench (12 runs) and a flit-level reference model that agrees with it on the directed cases in tests/cases/.
* Murphi message and cycle models of the protocol (`make model`, outside CI).
* Constraints for `func` and `shift`, and flow scripts for every stage from synthesis to GDS and the hand-off views. p06 was routed, filled and streamed (12 router markers left after 64 passes). p08 has passed placement, scan stitching, the clock tree with the port registers on the tree, global routing with repair (setup -1.86 ps, hold +9.2 ps, no overflow) and detailed routing (12 M4 spacing markers where two SRAMs of a row meet, after 40 passes).
* The project's own checks, each seen to fail on a bad input: floorplan and scan targets, SLVT share, port-register skew and insertion delay, scan-shift simulation and the four-state reset check. The scan-shift simulation has passed on the stitched netlist, and the clock-tree check passes on p08's clock tree database (18.1 ps at SS).

Open:

* No whole `signoff` run has completed on a routed database, so routed timing, power, IR drop, DRC and LVS are not measured and nothing is signed off. p06's run was cut off with its machine. signoff/pending lists every check that a whole run is expected to fail, with its latest figure.
* Detailed routing is the longest stage: 2 hours for pin access and the first three passes of p08 at 8 threads and 42 GB, and more than 1 hour for the passes that followed, after about 2 hours of synthesis, placement, clock tree and global routing. The whole pass does not fit in a working session with a sign-off run after it.
* Setup after global routing and repair is 1.86 ps short at SS (TNS -8.2 ps, run p08). The routed and extracted figure is not measured yet.
* CI took 48 minutes on the last landing against an aim of 20. The signoff function checks now run beside the flow, which saves their 8 minutes. Most of the rest is the timing-driven global placement (29 minutes at 8 threads in p08), which CI runs as the flow does.
* The cell count is nearly twice the estimate of 48,000, which is listed in the specification (Sizes).
* The cycle model does not model the NOP slot that the specification now takes for a change after read-ahead (dapitan_frm protocol model, case 2).

## Tools

The project needs the installed `signoff` command, the project's sign-off, which judges the bench, mutants, coverage, constraints and, once routed, the layout. Only SIGNOFF PASS is signed off. Besides it: Yosys (with read_slang), OpenROAD with the ORFS ASAP7 platform in `$FLOW_HOME`, Verilator, Icarus Verilog, Python 3, and `rumur` from Debian for `make model`.

## Use

The test command, as CI runs it, is:

    .ci/run

It runs `make ci`: the reference-model check, a four-state Icarus simulation in which no control output is unknown after reset (`make reset-check`), `signoff` on lock, design, bench, coverage and mutants, the flow from synthesis to global placement with its checks (unconstrained endpoints, constraints that match nothing, macro legality, unconnected supplies, floorplan and scan targets), and `signoff --early` on the placed database.

`make signoff` rebuilds everything from a clean checkout to GDS and the hand-off views, runs the whole `signoff` command into build/signoff/full, and then the project's own checks (`make own-checks`: `check-floorplan`, `check-vt`, `check-clock-tree`, `scan-shift`, `reset-check`). It takes about six hours on 8 threads, most of them in detailed routing, and runs outside CI. Other targets: `make model` (protocol models), `make synth`, `make place`, `make route`, `make gds`, `make views`, `make bench`.

Make `build/` a link to a folder outside the checkout (for example under /var/cache) to keep flow results between checkouts. A stage reruns when the content of its inputs changes.

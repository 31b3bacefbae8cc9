p12: each SRAM clock pin on a leaf buffer of its own
====================================================

p12 is p11 laid out again from the clock tree stage, after p11's sign-off failed on clock slew alone
(runs/p11_repaired_rtl.rst, Sign-off). The RTL, synthesis, floorplan, placement and scan stitching are p11's,
and their databases were reused, since the content of their inputs had not changed. Two scripts changed:

* The clock tree stage (flow/cts.tcl) gives each SRAM clock pin a BUFx4 leaf buffer of its own, placed beside
  the pin just outside the macro halo and fed from the net that feeds the nearest register leaf. In p11 each pin
  was joined straight to the nearest register leaf, and two SRAMs, ``u_h2c_replay.u_ram_2`` and ``u_ram_3``,
  13.0 and 19.4 um from their leaf's driver, shared one BUFx8 leaf with 10 flops, whose slew then read 75.4 ps
  at TT against the limit of 60 ps.
* The held route (flow/eco_route.tcl) has an M1 keepout. p12's first spares stage stopped in its third
  lattice column at a spacing marker on M1 whose only source was a clock leaf that a spare flop had joined,
  since no keepout was set for M1 (``held route: no keepout for a marker on M1``). The keepout is M1's
  end-of-line keepout less its minimum spacing, plus 1 nm (0.014 um), as for M2. The post-route ECO stage,
  whose inputs include the held route, then ran again and gave the same database figures.
* The spares stage (flow/spares.tcl) joins the two spare flops of a cluster to one leaf, the one nearest to
  the cluster's first flop. In the second spares stage, with the M1 keepout, the marker stayed in the same
  place through five passes: ``spare_2_4_flop_1`` had taken ``clknet_leaf_155`` for itself, and the rerouted
  leaf reached the clock pin of ``u_translator.u_host_hop.head_match[36]_reg`` (SDFHx1, flipped) with a V1 at
  (75.789, 171.063) instead of the first route's at (75.825, 170.955). Its M1 enclosure left a 7 nm notch
  against the pin's own M1, a same-net spacing marker that the scratch session's router did not report and
  the held route's check did. The obstruction over the marker lay on the pin and did not move the via. The
  stage was stopped in pass 5, and with one leaf a cluster ``spare_2_4_flop_1`` joined
  ``clknet_leaf_154`` beside ``flop_0``, 4.81 um from its nearest register, and ``clknet_leaf_155`` kept its
  first route. The third spares stage ran to its end.

The clock tree stage, judged before routing
-------------------------------------------

The stage's own figures at SS on placement parasitics: the SRAM clock pins arrive at 511.5 to 562.7 ps
(p11: 497.3 to 546.2 ps), against 490.4 ps for the mean of the 8,711 ungated registers, with slews of 64.6 to
65.9 ps at SS. A session on the stage's database with only the TT views loaded (placement parasitics,
clock wires at M5) read 43.1 to 44.4 ps at the 24 SRAM clock pins and at most 25.6 ps at any register or
clock-gate clock pin, against sign-off's limit of 60 ps at TT. In p11's sign-off the 22 SRAMs on leaves of
their own read 30.7 to 37.2 ps, and the two that shared a leaf 71.3 and 75.5 ps. The later SRAM arrival
raised the tree stage's hold buffers from 5,202 to 5,525.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - step
     - p11
     - p12
   * - hold buffers, clock tree and global route
     - 5,202 and 65
     - 5,525 and 61
   * - setup WNS on global routes, after repair
     - -3.2 ps (TNS -9.3 ps)
     - -3.89 ps (TNS -10.01 ps)
   * - global-route overflow, resources used
     - 0, 27.96%
     - 0, 27.97%
   * - detailed-route markers per pass
     - 18,666, 1,667, 932, 5, 2, 2, 0
     - 18,521, 1,822, 865, 16, 2, 2, 0
   * - routed, own extraction, before repair (setup, hold)
     - -8.28 ps (TNS -15.2 ps), -9.41 ps
     - -13.19 ps (TNS -20.05 ps), -8.60 ps
   * - repair stage swaps
     - 23 to SLVT for setup, 4 to RVT for hold
     - 46 to SLVT for setup, 7 to RVT for hold, 1 to SLVT for slew
   * - after repair (setup, hold)
     - +12.07 ps at SS, -3.02 ps at FF
     - +23.45 ps at SS, -3.37 ps at FF
   * - ECO stage
     - hold repair, 10 nets routed by the held route in two passes
     - one hold cell, 7 nets routed by the held route in one pass; setup +23.45, +143.75, +204.21 ps and hold +13.65, +10.13, +3.28 ps at SS, TT and FF
   * - spares stage
     - 1,008 spares in 48 clusters, 147 nets routed (64 of them leaves), each lattice column clean after 2 to 4 passes of the held route; setup +12.42 ps at SS, hold +4.41 ps at FF
     - 1,008 spares in 48 clusters, 114 nets routed (47 of them leaves, two clusters on one), each lattice column clean after 1 to 4 passes; setup +19.87 ps at SS, hold +3.28 ps at FF
   * - standard cells placed, utilisation with the spares
     - 97,932 with 1,008 spares, 54.46%
     - 98,273 with 1,008 spares, 54.53%

The flow's own figures after the spares stage, on its extraction (SS with 5% OCV at 925 ps):

.. code-block:: text

   after, ss: setup 19.87 ps, hold 13.75 ps, core_clk mean arrival 412.50 ps, at the port registers 411.95 ps
   after, tt: setup 143.71 ps, hold 10.20 ps, core_clk mean arrival 308.08 ps, at the port registers 308.71 ps
   after, ff: setup 204.18 ps, hold 3.28 ps, core_clk mean arrival 250.31 ps, at the port registers 251.60 ps

Run time
--------

Wall time and peak memory of each stage from the STAGE.time files, at 12 threads. The stages before the
clock tree are p11's.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - clock tree, global route
     - 12.0 and 13.2 min
     - 2.6 and 4.2 GB
   * - detailed route
     - 41.2 min
     - 42.6 GB
   * - repair
     - 3.4 min
     - 4.3 GB
   * - ECO stage (the second run)
     - 8.6 min
     - 6.8 GB
   * - spares stage (the third run)
     - 53.6 min
     - 7.6 GB
   * - finish, GDS, base without spares
     - under 1 min each
     - 1.3 GB

The first spares stage stopped after 29.4 minutes and the second was stopped after about 55, in its third column.

Sign-off
--------

The first whole sign-off run with ``--record`` (``make signoff-base``, beside ECO round 1, 37 minutes) passed
every check but one, and that one asked for the pending row of p11's clock slew to go:

.. code-block:: text

   FAIL  clocks       16 of 17 items passed, 1260 s
           fail pending/slew/*/TT: nothing fails under the pending row dapitan_frm:clocks:slew/*/TT: remove the row
   SIGNOFF FAIL dapitan_frm (not signed off): 28 passed; failed: clocks; not applicable: antenna, rebuilt, levels, faults, record

The slew items themselves passed: the worst clock pin reads 27.2 ps at TT against 60 ps
(``spare_3_1_flop_0/CLK``), 0 of 12,525 pins over. signoff/pending is empty since, and the whole run was
started again on the same database. Its first repeat was killed by the kernel for want of memory while two ECO
sign-off runs and ECO round 3 ran beside it; the second repeat ran with only round 3 beside it, in 37 minutes, and passed:

.. code-block:: text

   SIGNOFF PASS dapitan_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures were written to runs/signoff.csv with ``--record``.

Figures of the first run, on the same database as the repeat:

.. list-table::
   :header-rows: 1

   * - figure
     - p11
     - p12
   * - setup WNS in ``func`` at SS, TT, FF (ps), TNS 0
     - +11.59, +143.71, +207.77
     - +19.87, +142.89, +204.13 (SS: ``u_h2c_rx.last_due_reg`` to ``u_h2c_rx.contribution[54]_reg``)
   * - hold WNS at SS, TT, FF (ps), both modes
     - +5.71, +7.81, +4.41
     - +12.87, +9.33, +3.28 (FF: ``u_c2h_replay.phase_reg`` to ``u_c2h_replay.u_ram_0.u_macro/we_in``)
   * - worst clock slew at TT
     - 75.4 ps, 10 pins over 60 ps
     - 27.2 ps, none over
   * - port-register skew, SS, TT, FF (at most 46.25 ps)
     - 39.6, 36.9, 35.2 ps
     - 41.3, 38.4, 36.5 ps
   * - static IR drop, VDD and VSS
     - 1.62% (11.3 mV), 1.76% (12.3 mV)
     - 1.62% (11.3 mV), 1.76% (12.3 mV)
   * - power on the workload, TT
     - 185.5 mW
     - 185.6 mW
   * - DRC markers in the 17 rules that stock blocks break too (not judged)
     - 101,927
     - 102,308
   * - nets, routing and LVS
     - 0 opens, shorts or violations in 98,461 nets
     - 0 opens, shorts or violations in 98,802 nets
   * - worst data slew, capacitance
     - 295.8 ps
     - 296.2 ps (at most 320), 20.5 fF (at most 23.04)
   * - registers against the RTL
     - 12,242 of 12,436 proved, the rest by random runs
     - 12,242 of 12,436 proved, the rest by 64 random runs of 20,000 cycles, no difference

Equivalence with the synthesis netlist (12,429 registers), the frozen check against the base without spares,
gate-level simulation of both netlists from every start, bench, coverage and mutants pass as in p11.

Own checks on p12: ``check-floorplan`` (utilisation 51.94%, aspect 1.4986), ``check-vt`` (290 SLVT of 98,273
cells, 0.30%), ``scan-shift`` (all 16 chains shift), and ``check-spares`` with ``spare-cases`` pass.
``check-spares`` first failed the two flops of cluster 4_3, whose leaf also drives ``clkload383``, a
CKINVDCx5p33 dummy load of the tree with its output open; the spares stage counts such a cell as no sink, and
the check counted only buffers and inverters named BUF and INV. The check now follows the stage, and a new
case in ``spare-cases`` gives a spare flop's leaf a clock inverter whose output drives a net and sees the
check fail.

``check-clock-tree`` on sign-off's parasitics fails at SS and TT on one register, ``u_counters.irq_reg``,
which drives ``irq``:

.. code-block:: text

   check_clock_tree ss: FAIL 1 of 2071 port registers beyond 30 ps of their mean, first late u_counters.irq_reg +33.5 ps
   check_clock_tree tt: FAIL 1 of 2071 port registers beyond 30 ps of their mean, first late u_counters.irq_reg +30.4 ps
   check_clock_tree ff: PASS

Every other port register lies within 30 ps. The register sits near the north edge at (89.6, 290.8) um, with
a CDC synchroniser flop and a dummy load of the tree on ``clknet_leaf_353``, whose BUFx8 is fed over about
130 um from ``clkbuf_7_87__f`` at (27.2, 217.6) um. The nearest other leaves lie 31 to 39 um away and
arrive just as late (473.5 to 475.5 ps at SS against the port mean of 441.2 ps). The clock tree stage had
seen it on placement parasitics (``port register u_counters.irq_reg at +43.2 ps, no closer leaf``) and
left it, since it only moved port registers to an existing leaf within 25 um. p13 gives such a register a
leaf buffer of its own (runs/p13_port_register_leaf.rst). Sign-off's own port skew on p12 passes at
41.3 ps against 46.25 ps.

p13: a leaf of its own for a lonely port register
=================================================

p13 is p12 laid out again from the clock tree stage. p12's base sign-off passed, but the project's own
clock-tree check failed at SS and TT on ``u_counters.irq_reg``, the register that drives ``irq``, at
+33.5 and +30.4 ps from the mean clock arrival of the 2,071 port registers against the limit of 30 ps
(runs/p12_sram_clock_leaves.rst, end). The register sits near the north edge in the gap between the macro
rows, among leaves that all arrive about 33 ps after the port mean. The clock tree stage had seen it on
placement parasitics at +43.2 ps and left it, because it only moves a port register to an existing leaf
within 25 um that lies closer to the mean, and there was none.

Two scripts changed (commit eb9ef9b):

* The clock tree stage (flow/cts.tcl) gives a port register that is more than 20 ps from the mean and has no
  closer leaf in reach a BUFx4 leaf buffer of its own (``port_clock_buffer_N``) beside it. The buffer is fed
  from each of the four nets above the register's leaf in turn, timed on placement parasitics, and kept on
  the net that brings the register nearest the mean, if that gains at least 5 ps.
* The spares stage (flow/spares.tcl) never joins a spare flop to such a leaf.

The clock tree stage, judged before routing
-------------------------------------------

The stage's trials for ``u_counters.irq_reg`` on placement parasitics at SS:

.. code-block:: text

   2071 port registers at 488.9 ps
   port register u_counters.irq_reg on a leaf of its own from clknet_7_87__leaf_core_clk_root_regs: +44.9 ps
   port register u_counters.irq_reg on a leaf of its own from clknet_5_21_0_core_clk_root_regs: +11.8 ps
   port register u_counters.irq_reg on a leaf of its own from clknet_3_5_0_core_clk_root_regs: -10.7 ps
   port register u_counters.irq_reg on a leaf of its own from clknet_2_2_1_core_clk_root_regs: -60.6 ps
   port register u_counters.irq_reg from +43.2 to -10.7 ps on port_clock_buffer_0, fed from clknet_3_5_0_core_clk_root_regs
   port registers at 491.4 ps, worst 16.7 ps from the mean

The tree and the stages before it are otherwise p12's: the tree builder ran on the same stitched database and
gave the same tree, and the new buffer was added after it.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - step
     - p12
     - p13
   * - hold buffers, clock tree and global route
     - 5,525 and 61
     - 5,622 and 67
   * - setup WNS on global routes, after repair
     - -3.89 ps (TNS -10.01 ps)
     - -0.95 ps (TNS -1.79 ps)
   * - global-route overflow, resources used
     - 0, 27.97%
     - 0, 27.98%
   * - detailed-route markers per pass
     - 18,521, 1,822, 865, 16, 2, 2, 0
     - 19,170, 1,828, 931, 15, 2, 2, 0
   * - routed, own extraction, before repair (setup, hold)
     - -13.19 ps (TNS -20.05 ps), -8.60 ps
     - -15.64 ps (TNS -22.68 ps), -9.23 ps
   * - repair stage swaps
     - 46 to SLVT for setup, 7 to RVT for hold, 1 to SLVT for slew
     - 20 to SLVT for setup, 9 to RVT for hold
   * - after repair (setup, hold)
     - +23.45 ps at SS, -3.37 ps at FF
     - +11.66 ps at SS, -2.72 ps at FF
   * - ECO stage
     - one hold cell, 7 nets routed by the held route in one pass
     - one hold cell, 7 nets routed by the held route in two passes; setup +11.66, +146.31, +210.58 ps and hold +3.22, +5.65, +3.13 ps at SS, TT and FF
   * - spares stage
     - 1,008 spares in 48 clusters, 114 nets routed (47 of them leaves), each lattice column clean after 1 to 4 passes; setup +19.87 ps at SS, hold +3.28 ps at FF
     - 1,008 spares in 48 clusters, 107 nets routed (47 of them leaves), each lattice column clean after 1 to 3 passes; setup +11.54 ps at SS, hold +3.13 ps at FF
   * - standard cells placed, utilisation with the spares
     - 98,273 with 1,008 spares, 54.53%
     - 98,377 with 1,008 spares, 54.54%

The flow's own figures after the spares stage, on its extraction (SS with 5% OCV at 925 ps):

.. code-block:: text

   after, ss: setup 11.54 ps, hold 3.44 ps, core_clk mean arrival 413.48 ps, at the port registers 413.52 ps
   after, tt: setup 146.19 ps, hold 5.84 ps, core_clk mean arrival 308.79 ps, at the port registers 309.78 ps
   after, ff: setup 210.46 ps, hold 3.13 ps, core_clk mean arrival 250.87 ps, at the port registers 252.45 ps

Setup at SS after the repair stage is 11.8 ps below p12's. The repair stage swaps to SLVT only the cells on
failing paths, pass by pass, and stops once setup is met: one pass of 20 swaps took p13 from -15.64 to
+11.66 ps, where p12 needed 46 swaps and reached +23.45 ps. The target at 925 ps carries no added margin.

Run time
--------

Wall time and peak memory from the STAGE.time files, at 12 threads. The stages before the clock tree are
p12's (and p11's).

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - clock tree, global route
     - 13.1 and 14.4 min
     - 2.6 and 4.2 GB
   * - detailed route
     - 48.3 min
     - 44.0 GB
   * - repair
     - 3.9 min
     - 4.3 GB
   * - ECO stage
     - 10.0 min
     - 6.8 GB
   * - spares stage
     - 49.4 min
     - 7.6 GB
   * - finish, base without spares
     - under 1 min each
     - 1.3 GB

The base took 2 h 20 min from the clock tree stage to GDS.

Sign-off
--------

The whole sign-off run with ``--record`` (``make signoff-base``, beside ECO round 1, the first try of
round 2 and round 1's sign-off, 36 minutes) passed:

.. code-block:: text

   SIGNOFF PASS dapitan_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv.

.. list-table::
   :header-rows: 1

   * - figure
     - p12
     - p13
   * - setup WNS in ``func`` at SS, TT, FF (ps), TNS 0
     - +19.87, +142.89, +204.13
     - +10.87, +145.85, +210.02 (SS: ``host_tx_ready`` to ``u_c2h_tx.replay_write_data[411]_reg``)
   * - hold WNS at SS, TT, FF (ps), both modes
     - +12.87, +9.33, +3.28
     - +2.89, +5.27, +3.13 (SS: ``scan_in[3]`` to ``u_c2h_tx.entry_0[253]_reg/SI``)
   * - worst clock slew at TT
     - 27.2 ps
     - 26.9 ps
   * - sign-off's port-register skew, SS, TT, FF (at most 46.25 ps)
     - 41.3, 38.4, 36.5 ps
     - 38.9, 36.4, 34.7 ps (``u_core_rst.release_last_reg``)
   * - static IR drop, VDD and VSS
     - 1.62% (11.3 mV), 1.76% (12.3 mV)
     - 1.62% (11.3 mV), 1.76% (12.3 mV)
   * - power on the workload, TT
     - 185.6 mW
     - 185.6 mW
   * - DRC markers in the 17 rules that stock blocks break too (not judged)
     - 102,308
     - 102,391
   * - nets, routing and LVS
     - 0 opens, shorts or violations in 98,802 nets
     - 0 opens, shorts or violations in 98,906 nets
   * - worst data slew, capacitance
     - 296.2 ps, 20.5 fF
     - 286.7 ps (at most 320), 20.4 fF (at most 23.04)
   * - registers against the RTL
     - 12,242 of 12,436 proved, the rest by random runs
     - 12,242 of 12,436 proved, the rest by 64 random runs of 20,000 cycles, no difference

Equivalence with the synthesis netlist (12,429 registers), the frozen check against the base without spares,
gate-level simulation of both netlists from every start, bench, coverage and mutants pass as in p12.

The project's clock-tree check on sign-off's parasitics, run by hand on p13's final database before
``make check-clock-tree``, passes at every corner:

.. code-block:: text

   late_port_deviation_ps 20.6   (SS, u_c2h_rx.beat_data[1]_reg)
   late_port_deviation_ps 15.6   (TT)
   late_port_deviation_ps 12.7   (FF)
   check_clock_tree: PASS

ECO revision at 890 ps
----------------------

Round 1 (``make eco-revision``, 7.6 minutes, 7.1 GB) swapped 136 LVT cells to SLVT on the failing paths at SS
and took setup at 890 ps from -20.45 ps (TNS -115.5 ps, 14 endpoints) to +0.83 ps on its own extraction, with
hold unchanged at +3.44, +5.84 and +3.13 ps. Its check passes: 136 of at most 2,952 instances touched, nothing
added, resized, moved or rewired. SLVT went from 283 to 419 of 98,377 cells (0.43%). Its whole sign-off as a
round before the last (``make eco-signoff-round1``, recorded as ``dapitan_frm-eco-round1``) passed:

.. code-block:: text

   SIGNOFF PASS dapitan_frm-eco-round1: 29 passed
   setup/func/SS   0.000829 ns (at least 0), _160934_/QN to u_c2h_tx.entry_1[471]_reg/D
   hold/func/SS    0.002891 ns (at least 0), scan_in[3] to u_c2h_tx.entry_0[253]_reg/SI
   hold/func/FF    0.003132 ns (at least 0), u_c2h_replay.phase_reg/QN to u_c2h_replay.u_ram_0.u_macro/we_in
   drop/VDD        1.6596 % (at most 3)
   drop/VSS        1.8056 % (at most 3)

Round 2 did not finish, twice:

* Its first run stopped in its first ``repair_timing`` with ``RSZ-0074 Failed to build tree from global
  routes for pin '_160934_/QN' and net '_001382_' ... found route to 3 pins, expected 4``, in the rebuffering
  move. p12's round 2 had inserted no buffer, so buffering was taken out of the round (commit f6e0f6e).
* Its second run sized and swapped pins on 31 endpoints (+5.86 ps on estimates) and sent 25 nets to the held
  route. The markers on the routed nets went 28, 20, 7, 2, 5 and then 1 to 3 through pass 8, with up to 1,284
  neighbouring nets freed, and the route stopped with ``held route: 3 markers left on the routed nets after 8
  passes``, all corner spacing on M3 between x = 54 and 62 um and y = 140 and 165 um. The run took 73 minutes.

Round 1 alone meets 890 ps in sign-off, and nothing in the specification asks for more rounds, so rounds 2
and 3 were taken out of the chain and the revision is round 1's database. Their scripts stay in eco/retired/,
outside the build, and run as eco/round2.tcl and eco/round3.tcl at commit f6e0f6e. The held route's convergence in crowded M3 stays open.

The revision's own whole sign-off with ``--record`` (``make signoff-eco``, on round 1's database finished by
``make eco-revision``, 35 minutes) passed, and ``make eco-round-records`` wrote runs/eco_round_records.rst
from it:

.. code-block:: text

   SIGNOFF PASS dapitan_frm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup at 890 ps reads +0.83, +128.1 and +189.0 ps at SS, TT and FF, hold +2.9, +5.3 and +3.1 ps in both
modes, IR drop 1.66% (VDD) and 1.81% (VSS), and power on the workload 190.8 mW. Equivalence with the synthesis
netlist, the RTL comparison and the frozen check against the base pass. The revision's own checks pass:
``make eco-check-vt`` (419 SLVT cells, 0.43%), ``make eco-check-clock-tree`` on the revision's sign-off
parasitics (20.6, 15.6 and 12.7 ps at SS, TT and FF), ``make eco-scan-shift`` (16 chains) and
``make eco-check-spares``. ``make eco-views`` wrote its hand-off views.

``signoff run --release`` ran on both configurations in this working copy on the same databases, after the
``--record`` runs: SIGNOFF PASS on ``dapitan_frm`` (30 passed) and on ``dapitan_frm-eco`` (30 passed), the
record check among them, none open.

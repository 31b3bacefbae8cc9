p14: a flit takes its DLLP in the cycle that pops the queue
===========================================================

p14 is the base laid out again from synthesis, on RTL whose transmitters take the DLLP at the head of the
DLLP queue in the same cycle in which they pop it. ``make signoff SIGNOFF_FLAGS=--record`` built it from an
empty build folder, with the layout scripts of p13 unchanged.

Cause and fix
-------------

``frm_flit_tx`` copied the head of the DLLP queue (``dllp_valid``, ``dllp_type``, ``dllp_data``) into the
flit's DLP register at the edge that loads beat 0, and raised ``dllp_pop`` from a flop one edge later. A DLLP
that reached the full queue at the start edge saw no pop, so ``frm_dllp_queue`` dropped the head that the flit
had just taken and counted it, and the late pop then removed the next entry, which no flit carried. Both
transmitters had it (``u_h2c_tx`` with ``u_h2c_dllp``, ``u_c2h_tx`` with ``u_c2h_dllp``). The drop counter
still equalled the number of DLLPs missing, so the bench's totals matched.

The transmitter now registers the start (``dllp_take``), takes the head as it is in the next cycle and pops
it at the end of that cycle (commit dd732e1). A DLLP that enters the full queue at the start edge drops the
oldest entry, which is counted, and the flit carries the next one. A DLLP that enters at the take edge sees
the pop, and nothing is dropped. The pop comes from a flop, so ``*_tx_ready`` (40% input delay) does not reach
the queue's shift logic.

The credits run of the bench now stalls each transmit port after beat 3 of a flit while the far end sends ten
flits with DLLPs A to J into the full queue, and releases it at 16 phases. The DLLPs sent must be A to J less
the oldest ones, in order, as many as the drop counter rose. On the RTL of commit fec8729 it fails on both
directions:

.. code-block:: text

   BENCH FAIL cycle 15043: credits: h2c, cable_tx released 9 cycles after DLLP J was sent: cable_tx carried
   F H I J with 6 counted as dropped, F went out although counted as dropped, G was lost without being counted

On the repaired RTL each direction gives 6 releases with five drops and 10 with six.

The repaired RTL synthesises to 88,877 cells, against p13's 88,275. The 34 DLLP bits of each transmitter's DLP
register now load on the registered take instead of the start.

Results by stage
----------------

p13 was laid out from the clock tree stage on p11's placement; p14 is every stage from synthesis.

.. list-table::
   :header-rows: 1

   * - step
     - p13
     - p14
   * - hold buffers, clock tree and global route
     - 5,622 and 67
     - 5,304 and 53
   * - setup WNS on global routes, after repair
     - -0.95 ps (TNS -1.79 ps)
     - +2.55 ps (TNS 0)
   * - global-route overflow, resources used
     - 0, 27.98%
     - 0, 28.07%
   * - detailed-route markers per pass
     - 19,170, 1,828, 931, 15, 2, 2, 0
     - 19,681, 1,686, 952, 22, 1, 1, 0
   * - routed, own extraction, before repair (setup, hold)
     - -15.64 ps (TNS -22.68 ps), -9.23 ps
     - -8.08 ps (TNS -66.83 ps), +1.70 ps
   * - repair stage swaps
     - 20 to SLVT for setup, 9 to RVT for hold
     - 38 to SLVT for setup, 2 to RVT for hold, 1 to SLVT for slew
   * - after repair (setup, hold)
     - +11.66 ps at SS, -2.72 ps at FF
     - +18.16 ps at SS, +4.10 ps at FF, one net over the slew limit (342.1 ps against 320 ps at ``_125791_/B``)
   * - ECO stage
     - one hold cell, 7 nets routed by the held route in two passes
     - one BUFx24 (``load_slew16692``) taking 60 of the slow net's loads, 140 nets routed by the held route in three passes, no slew or capacitance violation after; setup +18.16, +143.59, +201.30 ps and hold +8.45, +10.17, +4.10 ps at SS, TT and FF
   * - spares stage
     - 1,008 spares in 48 clusters, 107 nets routed (47 of them leaves), each lattice column clean after 1 to 3 passes; setup +11.54 ps at SS, hold +3.13 ps at FF
     - 1,008 spares in 48 clusters, 113 nets routed (47 of them leaves), each lattice column clean after 1 to 3 passes; setup +13.11 ps at SS, hold +4.08 ps at FF
   * - standard cells placed, utilisation with the spares
     - 98,377 with 1,008 spares, 54.54%
     - 98,853 with 1,008 spares, 54.58%

The flow's own figures after the spares stage, on its extraction (SS with 5% OCV at 925 ps):

.. code-block:: text

   after, ss: setup 13.11 ps, hold 7.33 ps, core_clk mean arrival 415.54 ps, at the port registers 415.51 ps
   after, tt: setup 144.24 ps, hold 10.35 ps, core_clk mean arrival 310.46 ps, at the port registers 311.20 ps
   after, ff: setup 201.47 ps, hold 4.08 ps, core_clk mean arrival 252.52 ps, at the port registers 253.69 ps

Run time
--------

Wall time and peak memory from the STAGE.time files, at 12 threads, from an empty build folder.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
     - peak memory
   * - synthesis, floorplan to scan stitch
     - 2.3 min, under 1 min
     - 1.3 GB
   * - global placement, place
     - 18.4 and 2.6 min
     - 1.5 and 1.1 GB
   * - clock tree, global route
     - 25.0 and 23.1 min
     - 2.6 and 4.3 GB
   * - detailed route
     - 51.2 min
     - 44.2 GB
   * - repair
     - 4.6 min
     - 4.3 GB
   * - ECO stage
     - 23.5 min
     - 8.0 GB
   * - spares stage
     - 82.4 min
     - 8.6 GB
   * - finish, base without spares
     - under 1 min each
     - 1.3 GB

The base took 3 h 55 min from synthesis to GDS. The spares stage took 82.4 minutes against p13's 49.4, of
which 70 minutes were its six held routes, and the ECO stage's held route of 140 nets took 13 minutes. Setup
on placement estimates after the place stage's repair was +0.17 ps.

Sign-off
--------

The first pair of whole sign-off runs (base and ECO revision, side by side) failed on gate-level simulation
alone. Every run on the final netlist from sign-off's seed 2 stopped at the fourth edge of the first fabric
reset:

.. code-block:: text

   FAIL  gatesim      12 of 24 items passed, 690 s
         fail final/test=workload: fails from seed2: BENCH FAIL cycle 16: fabric reset: hreadyout 1 hresp 1, expected idle

The same run with ``+verilator+rand+reset+2`` failed on 9 of seeds 1 to 40 on the synthesis netlist, 8 on the
final netlist and 10 on the RTL, so the layout was not the cause. A power-up state can start an ERROR response
at the second ``fab_clk`` edge, before the synchronised reset is high, and the interface document (Reset
behaviour at the ports) lets that response finish its second cycle. The bench's reset watch did not, and now
does (commit cb0724a). p13 had passed because sign-off's three seeds gave no such state on its netlists. The
RTL bench then passed the ``ahb`` run on seeds 1 to 60 from random starts, and the pair of runs was made again
on the same databases (``make -j 2 signoff-base signoff-eco SIGNOFF_FLAGS=--record``, 44 minutes):

.. code-block:: text

   SIGNOFF PASS dapitan_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dapitan_frm-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Their figures are in runs/signoff.csv. The rows of ``dapitan_frm-eco-round1``, which p13's round before the
last had written, were removed, since the chain now has one round and that round's run is the revision's own.

.. list-table::
   :header-rows: 1

   * - figure
     - p13
     - p14
   * - setup WNS in ``func`` at SS, TT, FF (ps), TNS 0
     - +10.87, +145.85, +210.02
     - +13.11, +144.30, +201.28 (SS: ``u_c2h_rx.last_due_reg/QN`` to ``u_c2h_rx.contribution[30]_reg/D``)
   * - hold WNS at SS, TT, FF (ps), both modes
     - +2.89, +5.27, +3.13
     - +8.25, +10.35, +4.08 (FF: ``u_h2c_tx.replay_write_data[4]_reg/QN`` to ``u_h2c_replay.u_ram_0.u_macro/wd_in[4]``)
   * - worst clock slew at TT
     - 26.9 ps
     - 34.5 ps
   * - sign-off's port-register skew, SS, TT, FF (at most 46.25 ps)
     - 38.9, 36.4, 34.7 ps
     - 26.3, 24.4, 24.2 ps
   * - static IR drop, VDD and VSS
     - 1.62% (11.3 mV), 1.76% (12.3 mV)
     - 1.61% (11.3 mV), 1.76% (12.3 mV)
   * - power on the workload, TT
     - 185.6 mW
     - 185.6 mW
   * - DRC markers in the rules that stock blocks break too (not judged)
     - 102,391 in 17 rules
     - 101,694 in 18 rules
   * - nets, routing and LVS
     - 0 opens, shorts or violations in 98,906 nets
     - 0 opens, shorts or violations in 99,400 signal nets
   * - worst data slew, capacitance
     - 286.7 ps, 20.4 fF
     - 279.0 ps (at most 320), 17.6 fF (at most 23.04)
   * - synthesis cells in sign-off's count, cell area
     - 88,251, 14,105 um2
     - 88,853, 14,127 um2
   * - registers against the RTL
     - 12,242 of 12,436 proved, the rest by random runs
     - 12,242 of 12,436 proved, the rest by 64 random runs of 20,000 cycles, no difference

Equivalence with the synthesis netlist (12,429 registers), the frozen check against the base without spares,
gate-level simulation of both netlists from every start, bench (16 of 16), coverage (706 of 706 lines, 337 of
337 branches) and mutants (30 of 30, 20 of 20) pass.

ECO revision at 890 ps
----------------------

Round 1 (``make eco-revision``, 11.5 minutes, 7.2 GB) swapped 126 LVT cells to SLVT on the failing paths at SS
and took setup at 890 ps from -21.89 ps (TNS -107.8 ps, 13 endpoints) to +0.65 ps on its own extraction, with
hold unchanged at +7.33, +10.35 and +4.08 ps. Its check passes: 126 of at most 2,966 instances touched, nothing
added, resized, moved or rewired. SLVT went from 509 to 635 of 98,853 cells (0.64%). The revision is that
round, and its whole sign-off with ``--record`` (``make signoff-eco``) passed, as above. Setup at 890 ps reads
+0.65, +123.3 and +180.3 ps at SS, TT and FF (SS: ``u_h2c_rx.last_due_reg/QN`` to
``u_h2c_rx.contribution[14]_reg/D``), hold +8.25, +10.35 and +4.08 ps in both modes, IR drop 1.65% (VDD) and
1.81% (VSS), and power on the workload 190.7 mW. Equivalence with the synthesis netlist, the RTL comparison
and the frozen check against the base pass. ``make eco-round-records`` wrote runs/eco_round_records.rst from
it.

Own checks
----------

On the base, ``make own-checks``: the floorplan check (utilisation 52.00% on the scan netlist, aspect 1.4986,
24 macros, 521, 521, 104 and 36 pins on the west, east, north and south edges, 17 M7 stripes), ``check-vt``
(509 SLVT cells, 0.51%), ``check-clock-tree`` on sign-off's parasitics, ``scan-shift`` (16 chains), ``check-spares`` and ``reset-check``, all passing,
and ``make spare-cases`` passes after them. The clock-tree check reads:

.. code-block:: text

   late_port_deviation_ps 22.2   (SS, u_c2h_rx.beat_data[2]_reg)
   late_port_deviation_ps 17.1   (TT)
   late_port_deviation_ps 14.1   (FF)
   check_clock_tree: PASS

On the ECO revision, ``make eco-own-checks``: ``eco-check-vt`` (635 SLVT cells, 0.64%),
``eco-check-clock-tree`` on the revision's sign-off parasitics (the same 22.2, 17.1 and 14.1 ps), ``eco-scan-shift``
and ``eco-check-spares``. ``make views`` wrote the hand-off views of both revisions.

Not run
-------

* ``signoff run --release`` on either revision of p14.
* ``make signoff`` in one piece: after the first sign-off pair failed, the pair was run again by hand with
  ``make -j 2 signoff-base signoff-eco SIGNOFF_FLAGS=--record``, then ``make eco-round-records``, ``make views``,
  the own checks and ``make spare-cases``.
* A clean checkout: the run was in this working copy, with an empty build folder.
* The metal-only trial, which stays in eco/retired/ and runs at commit 0a9bdaf.

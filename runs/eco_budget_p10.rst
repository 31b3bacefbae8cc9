p10 at 890 ps: the ECO budget
=============================

The ECO revision closes ``dapitan_frm`` at 890 ps by timing-ECO rounds on the routed database of the signed-off
base, run p10. A round touches at most 3% of the base's instances and moves no cell more than 5 um
(dapitan_frm specification, Budgets). This budget replaces the trial on p09 (eco_budget_p09.rst), which was taken
before the base was signed off.

Setting
-------

scripts/eco_budget.tcl times p10's final database in sign-off's setup setting: the SS Liberty files of the flow
(LVT, SLVT, RVT and the SRAM views), the SS parasitics of p10's whole sign-off run, and constraints/func.sdc with
``core_period`` at 890 ps. Clocks are propagated, the analysis is on-chip variation with the SDC's derates (0.95
and 1.05 on cells and nets, 0.90 and 1.10 on the SRAM macros), and the setup and hold uncertainty stay at 27.75 ps
and 8 ps, which is 3.1% of 890 ps. The setting was matched against sign-off at 925 ps on p09 (eco_budget_p09.rst).

.. code-block:: text

   FLOW_DIR=<p10 flow folder> FLOW_THREADS=4 ECO_DB=<p10 flow folder>/final.odb \
     ECO_SPEF=<p10 sign-off run>/parasitics/SS.spef ECO_BUDGET_DIR=<run folder> \
     openroad -no_splash -exit scripts/eco_budget.tcl

The run took 2 min 10 s and 2.7 GB. Its report reads:

.. code-block:: text

   base_instances 97735 (taps, fill, decap and other physical cells left out, macros counted)
   round_bound 2932 instances (3% of base_instances)
   slvt_share 0.0052 (505 of 97711 standard cells, macros left out) ceiling 0.25
   core_clk_setup_endpoints 27566 (setup 27022, output setup 544)
   setup_wns_ps -11.97
   hold_wns_ps 7.85
   failing_endpoints 25 tns_ps -85.6
   failing_path_cells 219
   near_path_cells 7369 under 35.0 ps

Slack histogram
---------------

Every setup endpoint captured by ``core_clk`` at 890 ps, at SS, by its worst slack:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
   * - -15 to -10
     - 1
   * - -10 to -5
     - 6
   * - -5 to 0
     - 18
   * - 0 to 5
     - 40
   * - 5 to 10
     - 171
   * - 10 to 15
     - 366
   * - 15 to 20
     - 545
   * - 20 to 25
     - 509
   * - 25 to 30
     - 384
   * - 30 to 35
     - 323
   * - 35 to 40
     - 381
   * - 40 and above
     - 24,822

The worst endpoint is ``u_c2h_tx.crc_new[60]_reg/D`` (-11.97 ps, from ``u_c2h_tx.fifo_read_ptr_reg``), the same
CRC update path that led p09's list. The base met +15.6 ps at 925 ps, and the 35 ps shorter period costs 35 ps on
register paths and 21 ps on paths from the lane ports, whose 40% budget shrinks by 14 ps. Every failing path is
launched by ``core_clk``.

Failing endpoints
-----------------

The 25 failing endpoints and the 219 distinct cells on their worst paths, by unit (a synthesised or repair cell
is counted under the unit of its endpoint):

.. list-table::
   :header-rows: 1

   * - unit
     - failing endpoints
     - cells on their paths
   * - ``u_c2h_tx``
     - 10
     - 80
   * - ``u_h2c_tx``
     - 10
     - 75
   * - ``u_c2h_rx``
     - 3
     - 37
   * - ``u_h2c_rx``
     - 2
     - 27
   * - total
     - 25
     - 219

Of the 219 cells, 194 are LVT, 24 SLVT and 1 RVT. Of the 194 nets on these paths, 28 have a wire delay of 10 ps or
more. The 2,363 endpoints under +35 ps have 7,369 distinct cells on their worst paths (6,888 LVT, 469 SLVT, 3 RVT
and 9 macros). The list of endpoints with their slack, startpoint and unit is written to
eco_budget_endpoints.tsv in the run folder, which is not committed.

Plan
----

The round bound is 2,932 instances, 3% of the base's 97,735 (97,711 standard cells and 24 macros, with taps, fill
and other physical cells left out). The script tries a first round in the timer: every LVT cell on the worst path
of a failing endpoint goes to SLVT, worst path first, with RVT cells and HB hold buffers left alone.

.. list-table::
   :header-rows: 1

   * - figure at SS, 890 ps
     - p10 as signed off
     - after the swap trial
   * - setup WNS
     - -11.97 ps
     - -5.31 ps
   * - failing endpoints
     - 25
     - 1
   * - setup TNS
     - -85.6 ps
     - -5.3 ps
   * - hold WNS at SS
     - +7.85 ps
     - +7.85 ps
   * - SLVT share
     - 0.52%
     - 0.72% (194 swaps)

The endpoint left is ``u_c2h_tx.tx_data[178]_reg/D`` from ``host_tx_ready``, the hold enable's buffer tree
(design review R3), as on p09. Its 14 gates and buffers are SLVT already. The capture flop is RVT, because the base's
repair stage swapped it from LVT to mend hold at its scan neighbour ``u_h2c_rx.beat_sof_reg/SI``, and its setup time is
43.8 ps on this path. So the rounds are:

.. list-table::
   :header-rows: 1

   * - round
     - change
     - instances touched
     - SLVT share after
   * - 1
     - LVT to SLVT swaps on the failing paths, with hold kept at SS, TT and FF and no cell on a clock net
       touched (eco/round1.tcl); no routing
     - about 200 of 2,932
     - about 0.7%
   * - 2
     - sizing and buffering of what round 1 leaves, with 5 ps of setup margin for the new wires, hold repair
       with delay cells, and the touched nets routed again (eco/round2.tcl)
     - the ``host_tx_ready`` path and its neighbours, under 200
     - under 1%
   * - 3, only if needed
     - buffering of the long nets on any path that round 2 leaves short
     - a few buffers and their neighbours
     - under 1%

The SLVT share stays near 1%, far below the specification's 25% and the base's own 12%. The clock tree is frozen, so
no round touches a cell with a pin on a clock net, the flops included, and the capture flop's RVT swap stands.

Not checked
-----------

Only the worst path to each endpoint is counted, so the cell counts are a floor. The trial times SS only. The
local density under 70% around critical paths (Budgets) was not checked.

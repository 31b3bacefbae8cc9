ECO revision: the rounds at 890 ps
==================================

The ECO revision closes ``dapitan_frm`` at 890 ps by timing-ECO rounds on a copy of the signed-off base's final
database. Each round is a script in eco/, run by ``make eco-rounds`` (eco/eco.mk) on a copy of the database that
the previous round left, and ``scripts/check_eco_round.tcl`` checks it against the round's two bounds (dapitan_frm
specification, ECO revision): at most 3% of the base's instances touched, taps, fill, decap and other physical
cells left out, and no cell moved more than 5 um. The plan comes from the budget on p10 (eco_budget_p10.rst).

The base's database was rebuilt for these rounds by ``make gds picture`` from an empty build folder, at the
layout scripts of commit d454034 (the base's stages as in p10; the post-route ECO stage refactored, with the
same result). The rebuild took 81 minutes on this machine, synthesis to GDS, and its post-route ECO stage reported
p10's figures again (setup +15.81 ps at SS, hold +7.78, +7.93 and +3.29 ps at SS, TT and FF, nothing to repair).
The rounds ran at 12 threads with their own extraction (``make eco-rounds``, ECO_SPEF_DIR unset).

Figures are the rounds' own: SS with 5% OCV, constraints/func.sdc at ``core_period`` 890 ps, the 27.75 ps setup
and 8 ps hold uncertainty, parasitics from flow/extract.tcl in a session of its own. Hold is timed with
``scan_en`` and ``scan_mode`` free, as in the repair stage. Sign-off's own figures are in the last rows.

.. list-table::
   :header-rows: 1

   * - figure
     - base (p10)
     - round 1: threshold swaps
     - round 2: sizing, buffers, swaps, hold cells
   * - instances touched (of 97,735; bound 2,932)
     - 
     - 164 (0.17%)
     - 5 (0.005%)
   * - cells added, resized, swapped, moved
     - 
     - 0, 0, 164, 0
     - 0, 3, 0, 0 (and 2 cells rewired by pin swaps)
   * - largest move
     - 
     - 0 um
     - 0 um
   * - setup WNS and TNS at SS
     - -11.97 ps, -85.2 ps (25 endpoints)
     - -5.13 ps, -5.1 ps (1 endpoint)
     - -3.24 ps, -3.2 ps (1 endpoint)
   * - hold WNS at SS, TT and FF
     - +7.78, +7.93, +3.29 ps
     - +7.78, +7.93, +3.29 ps
     - +8.26, +8.46, +2.98 ps
   * - SLVT share
     - 0.52% (505 of 97,711)
     - 0.68% (669 of 97,711)
     - 0.68% (668 of 97,711)
   * - round check
     - 
     - PASS
     - PASS
   * - run time, peak memory
     - 
     - 7.4 min, 6.3 GB
     - 7.3 min and 8.3 GB for the edit, 28.1 min and 43.3 GB for the route
   * - sign-off verdict
     - SIGNOFF PASS at 925 ps (p10)
     - not run on this rebuild (see below)
     - not yet: finish, GDS and the whole sign-off run were started on it and had not ended when this page was written
   * - commit
     - 68169ff (layout scripts of p10)
     - 0245df1 (script), run at the commit of this page
     - the commit of this page

Round 1
-------

eco/round1.tcl swaps every LVT cell on the worst path to each failing setup endpoint to SLVT (and RVT to LVT),
worst path first, and keeps a swap only where no hold endpoint at SS, TT or FF falls below the lower of its slack
before the round and zero, and no net goes over its slew or capacitance limit. Cells with a pin on a clock net
and the HB hold buffers are left alone. Swaps keep every footprint and wire, so the round routes nothing. It
swapped 164 cells (all LVT to SLVT), swapped none back, and left one endpoint failing: ``host_tx_ready`` to
``u_c2h_tx.tx_data[178]_reg/D`` at -5.13 ps, whose capture flop is RVT because the base's repair stage swapped it
for hold at ``u_h2c_rx.beat_sof_reg/SI``, and whose input path has no LVT cell left to swap.

The same round, run in the previous session on p10's own database with sign-off's SPEF, gave the same 164 swaps
and figures; that database's sign-off run (with the power workload at 925 ps, since corrected) read setup
-5.311 ps and hold +3.291 ps, and failed slack, power, IR and record. This rebuild's round 1 was not signed off
on its own: the machine's memory holds the router or a sign-off run, not both, and round 2 came first.

Round 2
-------

eco/round2.tcl holds every cell with a pin on a clock net, removes the fill, and repairs setup with a 5 ps margin
for the new wires, first with LVT cells only (sizing, pin swaps, buffers) and then with SLVT swaps allowed; gate
cloning is off. It repairs hold with HB cells at a 3 ps margin, legalises only the changed cells within 4 um
across and 1 um up or down, puts the fill back, and routes only the nets of the touched cells, by incremental
global routing and then detailed routing (eco/reroute.tcl, flow/eco_route.tcl). Its figures after the route come
from a new extraction (eco/after.tcl).

The detailed route runs in a session of its own. In the first try it ran in the round's session, whose three
corners of timing and parasitics hold about 8 GB, and the process was killed at 46.6 GB, 40% into the router's
first pass, on this machine's 47 GB and no swap. The router alone peaked at 41.3 GB in a session of its own (43.3 GB for the process).

Round 2 resized three cells (``place6620`` BUFx2 to BUFx3, ``_106096_`` AO32x1 to AO32x2, ``place5570``
BUFx3 SLVT to BUFx4f LVT) and swapped the inputs of two gates, ``_120637_`` and ``_120638_``. It added no buffer
and no hold cell, and moved nothing. On placement estimates for the 18 re-routed nets it expected +4.69 ps setup
and +3.29 ps hold; after the detailed route and a new extraction the worst setup endpoint is at -3.24 ps and hold
at FF is +2.98 ps. The 8 ps between the estimate and the routed figure sit on the re-routed nets, which the
5 ps margin did not cover. The router left 287 markers after its first pass, 131 after its third and 0 after its
fourth, and no net needed its wires destroyed for pin access.

So after two rounds 890 ps is missed by 3.24 ps on one endpoint. The third, different attempt that the plan
names (buffering of the long nets, with the margin taken from this round's estimate-to-route gap) has not run.

Not run or not checked
----------------------

* Sign-off of round 1 on this rebuild, and of round 2 (started; its verdict goes into runs/signoff.csv
  once it ends).
* A third round. With the miss at -3.24 ps on one endpoint, the base's setup path at the capture flop made RVT
  by the base's hold repair limits what swaps and sizing reach; a round that buffers the launch side or the
  long nets, with a margin of about 8 ps for the estimate-to-route gap seen here, is the next attempt.
* The ECO revision's hand-off views (``make eco-views``) and own checks (``make eco-own-checks``) on round 2.
* The round check on round 2 compares it with round 1 and with the base's instance count; its figures above are
  that check's.

ECO revision with spare cells: the rounds again, with the held route
=====================================================================

The ECO revision's three rounds ran again by ``make eco-revision`` at 12 threads, on a copy of the base's
final database with spare cells (runs/spares_stage.rst), at the round scripts of commit 91488ab: the same
selections as in release 1.0 (runs/eco_rounds.rst), the held route in place of the whole-die detailed route,
and dont_touch kept on the spares. The base now holds 98,743 instances with taps, fill and other physical cells
left out, so a round's bound is 2,962. Figures are the rounds' own (their extraction, SS with 5% OCV at
890 ps); the whole sign-off run is recorded below once it ends.

.. list-table::
   :header-rows: 1

   * - figure
     - base with spares
     - round 1
     - round 2
     - round 3
   * - setup WNS at SS (ps)
     - -12.08
     - -5.34
     - -5.48
     - +4.27
   * - setup TNS at SS (ps), failing endpoints
     - -82.4, 25
     - -5.3, 1
     - -10.3, 4
     - 0, 0
   * - hold WNS at SS, TT, FF (ps)
     - +7.97, +8.11, +3.32
     - +7.97, +8.11, +3.32
     - +7.91, +8.08, +3.32
     - +7.91, +8.08, +3.32
   * - instances touched (bound 2,962), moved
     -
     - 164 swaps, 0
     - 3 resized, 2 rewired, 0
     - 4 swapped, 1 HB cell, 1 rewired, 0
   * - nets routed, time and peak memory of the route
     -
     - none
     - 22 in 235 s, 10.4 GB
     - 2 in 58 s, 6.7 GB
   * - SLVT cells of standard cells
     - 505 of 98,719
     - 669
     - 668
     - 671 of 98,720

Round 1 swapped the same 164 cells as in release 1.0. Round 2 made release 1.0's edit again (3 resized, 2
pin swaps), but its nets came out 2.2 ps slower after the held route than after release 1.0's whole-die
route, and four endpoints failed by up to 5.48 ps: the held route can't move a neighbour out of the way, so
an edit's net takes the room that the held wiring leaves. Round 3 then swapped the RVT capture flop of the
worst path to LVT, two buffers to SLVT and one more register to SLVT, with one HB cell for
hold, and closed 890 ps at +4.27 ps. Every round passed scripts/check_eco_round.tcl, and the round scripts
took 7, 8 and 18 minutes, with 4 and 1 minutes of route, against release 1.0's 29 and 34 minutes of route.

``make eco-rerouted`` compares the ECO revision's final DEF with the base's: 24 nets differ, every one routed
by a round (23) or new (1, round 3's hold net), and none of the 80 clock trunk nets or any other net changed.
The mean core_clk arrival after round 3 is 424.83, 318.10 and 259.15 ps at SS, TT and FF, against 424.87,
318.12 and 259.16 ps on the base with spares. ``make eco-check-spares`` passes on the final database.

Sign-off
--------

The whole ``signoff run`` of signoff/dapitan_frm_eco.toml on round 3's database ends in SIGNOFF FAIL: setup
+3.12 ps at SS, +122.4 at TT and +164.1 at FF at 890 ps, hold +6.73, +7.54 and +3.32 ps, IR 1.66% on VDD and
1.81% on VSS, 190.7 mW on the workload, frozen (24 nets rerouted, 1 cell added), equivalence and the RTL
comparison passing; routing fails on 49 markers and DRC on 17, corner and end-of-line spacing between the
nets that the held route drew (in the spares stage and in rounds 2 and 3) and the wiring that it held, as on
the base (runs/spares_stage.rst). Both stand in signoff/pending.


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


Rounds with the checked held route
----------------------------------

The held route now checks its spliced wires with the router's checker and routes again round each marker
(runs/eco_held_route.rst, Check against the held wiring). The rounds ran again with it by ``make
eco-revision``, as part of the clean rebuild of release 1.1 (runs/release_1.1.rst), from the base with spares
that the same rebuild made.

Round 1 routes nothing and gave the same figures as above: -12.08 to -5.34 ps at SS, 1 failing endpoint, 164
swaps, SLVT 669 of 98,719, in 413 s at 7.2 GB. Round 2 made the same edit and left 22 nets for the held route
(round 2's script took 525 s and 8.4 GB before it):

.. list-table::
   :header-rows: 1

   * - held route pass
     - nets routed
     - time, peak memory
     - markers on the routed nets after the splice
   * - 1, every other net held
     - 22
     - 218 s, 10.3 GB
     - 34 (corner spacing on M2 and M3, end-of-line on M2 and M3, metal spacing), of 306 markers in the 3
       boxes checked
   * - 2, obstructions over the held neighbours' shapes at those markers
     - 12
     - 2,263 s, 11.3 GB
     - 21, of 326; the router itself ended its 40 iterations with 17 violations (shorts with the
       obstructions and with held nets), which a pass with obstructions tolerates
   * - 3, with 6 signal neighbours released where a pair met again
     - 17 (``net4410``, ``net4411``, ``net6338``, ``net6854``, ``net6878``, ``net6879`` and the released
       ``_041801_``, ``_041929_``, ``_041993_``, ``_045262_``, ``net6940`` among them)
     - 2,777 s, 11.4 GB (11 nets, against the 17 in the pass's net list)
     - not known: the check after the splice was killed (below)

The check's three boxes lie round round 2's edits (three cells resized, two with their pins swapped), and most
markers lie between x = 140 and 175 um and y = 164 and 203 um. The edited cells' nets lost their wiring, and
the held wiring beside them leaves no legal path for several of them. The obstructions of pass 2 make it worse, since they also block a net's only way
to its pin, and the router then spends its 40 iterations on shorts that it cannot remove, which is why pass
2 took 38 minutes where pass 1 took 4. Releasing one neighbour per pair that meets twice frees the region
only a few nets at a time.

The check after pass 3 did not finish: the kernel's out-of-memory killer stopped its session (signal 9) at
26.5 GB, in its second box, while the base's record sign-off run shared the machine. The check's sessions in
the spares stage peaked at 3.7 to 5.9 GB; why this one grew to 26.5 GB was not traced. The route then stopped
with its error, as a check that can't run must, and ``make signoff`` stopped with it (exit 2, at 02:11 UTC).
The ECO revision with spares was therefore not built again and is not signed off. The rounds' table above, from the held route before its check, still stands for what the
rounds change; its sign-off fails for the markers that the check now finds. Planned change, not yet run: at
a marker, release every regular signal net with a shape within a small window round it and route them
together, as the whole-die route does round an edit, with clock, supply and non-default-rule nets still
held; and stop a pass with obstructions once its violations stop falling, instead of after 40 iterations.
Both change the held route's scripts, so the base's eco and spares stages run again with them.

The held route has since changed to repair round each marker (runs/eco_held_route.rst, Repair round each
marker). On round 2's globally routed database from the clean rebuild of d4df88a, the rules tried all left
markers in the same crowded spot; the best reached 34, 16, 3, 1 markers over four passes and then rose again.
The rounds have not run again with the held route of commit f5eb790, since round 2 does not settle with it.

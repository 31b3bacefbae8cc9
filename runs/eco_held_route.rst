Held ECO route, tried on round 3's edit
=======================================

Release 1.0's ECO rounds routed their edits with ``detailed_route`` on the whole database. Every such route
drew all 80 clock trunk nets (non-default rule) again, with 43 signal nets and 5 other clock nets beside
them, wherever the edit lay, and took 29 to 34 minutes and about 43 GB to route 2 to 18 nets, because the
router's first passes sweep the whole die. The router moves neighbours and clock trunks of regular nets even
where their wires are FIXED or dont_touch.

The held route (``route_held`` in flow/eco_route.tcl) writes the database as DEF and routes in a scratch
session of its own (flow/held_route.tcl), read from that DEF. There every signal net that has wires is made
special, each of its shapes a special wire, so the router can neither rip up nor redraw it, and only the
nets without wires stay regular. The scratch session routes them globally and in detail, and fails on any
violation left. Their wires are then copied into the round's database through odb's wire decoder and encoder,
by layer, via and terminal names, and each copied wire is compared step by step with the scratch session's.
The copy reads a patch rectangle's offsets from the wire's data, because the decoder hands them out only
through reference arguments, which Tcl can't pass. It replaces the detailed route in eco/reroute.tcl and in
the post-route ECO stage (flow/eco.tcl).

Trial
-----

Round 3 (eco/round3.tcl, at the script of commit 91488ab) ran again on release 1.0's round 2 database at 12
threads. It made the same edit as in release 1.0 (two swaps, one HB hold cell, one register rewired, 4
instances touched) and left the same two nets without wires. eco/reroute.tcl then routed them with the held
route, and eco/after.tcl timed the result on its own extraction. The nets that differ from round 2's DEF were
sorted by scripts/rerouted_nets.py.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 route
     - held route
   * - route session, wall time
     - 2,015 s (33.6 min)
     - 63 s (scratch session 53 s, detailed route 26 s of it)
   * - peak memory
     - 43.9 GB
     - 6.8 GB (scratch session), 1.4 GB (round database and splice)
   * - nets whose wiring differs from round 2's
     - 98: the 2 routed, 36 trunk nets redrawn, 33 trunk nets with only their taper flags changed, 2 other clock nets, 25 signal nets
     - 2: the 2 routed
   * - ``_004827_`` (4 pins)
     - 17.41 um, 10 vias
     - the same shapes
   * - ``net16116`` (new, 2 pins)
     - 15.28 um, 5 vias
     - 15.28 um, 5 vias, on a neighbouring M3 track
   * - setup WNS at SS, after the round
     - +4.65 ps
     - +5.08 ps
   * - hold WNS at SS, TT, FF (scan_en and scan_mode free)
     - +9.12, +8.37, +2.62 ps
     - +8.26, +8.46, +2.98 ps, as before the round
   * - mean core_clk arrival at SS, TT, FF
     - 424.65, 317.89, 258.92 ps
     - 424.74, 317.92, 258.91 ps, as before the round

The clock tree's wiring now stays as it was, so its arrivals, the port budgets that the SDC takes from them,
and hold at every corner are those before the round. The figures are the round's own, not sign-off's. This
trial's database is not the ECO revision's, whose rounds run again from the base with spare cells.

Not checked here: a held route of many nets at once (the spare stage routes about a hundred), and a net whose
pin the held wiring leaves without access, which stops the scratch session with the router's message.

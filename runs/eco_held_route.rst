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

Check against the held wiring
-----------------------------

The spares stage routed 113 nets with the held route, and the scratch session reported no violation, but
sign-off's routing check on the base with spares found 23 markers (corner spacing on M2, M3 and M4, end-of-line
spacing and keepout on M4) and its DRC 7, each between a net that the held route drew and one that it held.
In the scratch session the held nets are special wiring, and the router checks neither corner spacing nor
end-of-line rules from a special wire's corners and line ends: a new wire may pass a held corner or line end
closer than the rule allows, while the router's own corners and line ends are checked.

The held route now checks what it spliced. flow/held_check.tcl reads the spliced database in a session of
its own, where every net is a regular net, and runs the router's checker (``drt::check_drc``) over boxes 3 um
round the routed nets' wiring, merged where they overlap. A marker that touches a routed net sends that net
round again, with the regular signal net on the marker's other side released and routed beside it, so that
the router holds each against the other. A supply net, a clock net or a net with a non-default rule is never
released: its shapes beside the marker become obstructions, grown by the layer's keepout from the kit's
spacing rules. A pass limit of six, a check that stops, a missing report or a report line that is not
understood is an error.

Runs made here, at 8 threads, on the spares stage's database of commit 10e5116:

* The check alone, over the 113 nets that the spares stage routed (38 boxes, 162 s, 7.1 GB): 28 markers on
  routed nets, among them all 23 of sign-off's routing markers, and 5 more on one tie net's own notch on M3
  (``spare_5_1_tie_low`` at 175.57, 55.45 um), which sign-off's routing check did not list. The check thus
  fails on the database that sign-off failed.
* Four of those nets routed again with obstructions over the markers themselves: clean on the second pass.
  Five, with ``clknet_leaf_154_core_clk_root_regs`` among them: that leaf's only access to its flop's clock
  pin lies 3 nm beside a held M2 line end, so an obstruction there shorted it, and the scratch session failed.
  With the neighbour released instead: markers on pass 1, 1 on pass 2 (between a released net and another
  held net, which was released in turn), none on pass 3; 10 nets routed in all, 5 of them released
  neighbours (``_018930_``, ``_038994_``, ``_059345_``, ``_061724_``, ``net906``).

In the spares stage's first run with releases, a clock tree net (``clknet_7_54__leaf_core_clk_root_regs``,
which has no non-default rule) was released beside a leaf; once moved it met new neighbours, and the release
rippled through six passes in that lattice column without settling, so the stage failed. Clock nets have been
held since. The same leaf, routed again with three other nets of that column on the old database (4 threads),
then settled on the third pass with 5 signal neighbours released and the tree net held behind an obstruction.

A released neighbour is one more net whose wiring differs from before; the stage's and rounds' records count
them with the nets that they routed.

Repair round each marker
------------------------

Round 2 of the ECO revision with spares leaves 22 nets for the held route, several of them driven nets of 40
pins or more in the crowded region at x = 140 to 175 um, y = 164 to 203 um. With the release rule above it did
not settle on the clean rebuild of commit d4df88a (runs/eco_rounds_spares.rst), and the check after its third
pass was killed at 26.5 GB. The trials below ran on that rebuild's ``round2_grouted.odb`` (round 2's database
after its edit and global route) with eco/reroute.tcl at 12 threads, in a scratch copy of the working tree,
one at a time except where said.

The check's memory follows the area of its boxes faster than in proportion. The first of round 2's three boxes,
3 um round one long routed net's wiring, was 53 by 110 um; checked alone on the base's database it took 148 s
and 26.5 GB at 4 threads, and a 20 by 20 um box in the same corner 27 s and 4.3 GB. The check now covers each
routed net's wire and via shapes grown by 1 um, gathered in 20 um tiles on a grid: round 2's first pass gave
22 tiles, checked in 137 s at 5.5 GB, and found the same 34 markers on the routed nets as the three boxes did.

Each trial's first pass is the same: 22 nets, 34 markers on them after the splice.

.. list-table::
   :header-rows: 1

   * - rule for the passes after the first
     - markers on the routed nets, pass by pass
     - what was seen
   * - release (destroy and route again) every regular signal net with a shape on any layer within 0.3 um of
       a marker
     - 34, stopped in pass 2
     - 445 nets released; the router's first iteration of pass 2 stood at 1,416 violations at 70%
   * - keep the marker's nets and the regular nets within 0.1 um on the marker's layer as free nets: regular
       nets with their wires and with guides over their own wiring; no net to route
     - 34, 34
     - the router's first iteration had no work, and none of the 80 free nets changed
   * - route the marker's routed nets again, with the regular nets within 0.1 um free
     - 34, 12, 27
     - a routed net of 40 pins or more, routed again whole, met new held neighbours along its length
   * - free every regular signal net within 0.3 um of the new nets' global-routing guides
     - 34, stopped in pass 2
     - 3,825 free nets; the router's first iteration took 6.4 minutes at 27 GB and left 551 violations
   * - end keepouts: obstructions in front of every held line end and round every held via near the new nets'
       guides, as deep as the layer's keepout, none over a pin of a net to route
     - stopped in pass 1's scratch session
     - 127,629 keepouts; they overlapped free and held wires that meet the real rules, and the first
       iteration stood at 1,482 violations
   * - route the held signal neighbour again, the marker's routed net free
     - 34, 24
     - the neighbours included nets of 40 pins or more
   * - route the side with fewer wire and via shapes again, the other side and the regular nets within 0.1 um
       free
     - 34, 16, 3, 1, 3, 2 (error at the limit of six passes)
     - pass 2: 27 nets routed, 53 free, 471 s; each later pass under 5 minutes; a free net that the router
       repaired met held nets just outside the window
   * - the same, with the window doubling each pass (0.1, 0.2, 0.4 um and on)
     - 34, 16, 3, 1, 3 (pass 5 stopped here to make room for the next trial)
     - pass 5 repaired the same net of about 700 shapes (``net6854``) as before, 1.6 um and more from the
       marker, and it met three held nets
   * - the same, and a net that the router repaired once held in later passes, with obstructions at a
       marker
     - 34, 16, 3, 2, 10 (stopped after pass 5)
     - pass 5 freed 50 nets in a 0.8 um window and the router changed 6 of them; the 10 markers lie between
       x = 166 and 170 um and y = 167 and 201 um, 7 of them on ``net6854``, ``net6878`` and ``net6526``

The last two trials ran one after the other, beside the base's rebuild (runs/release_1.1.rst), each from
the same pass 1. Round 2 does not settle with any of these rules: each pass after the third changes one of
the three large nets that run through the crowded spot, or a neighbour of one, and meets held wiring again
a little further on. The pass limit of eight was not reached in a trial, and no trial reached a clean check.

The held route at this commit keeps the last rule (``route_held`` in flow/eco_route.tcl, settings at the top
of that file): after pass 1, the side of each marker with fewer wire and via shapes is routed again, and the
other side, with every regular signal net within the window on the marker's layer, stays free; the window
doubles each pass, and a net that the router has repaired once is held afterwards. A supply, clock or
non-default-rule neighbour is never freed; the routed net is routed again, with obstructions over that
neighbour's shapes at the marker, as before. A marker whose only source is the routed net (seen twice at the
end of a via's M3 or M2 enclosure, which the scratch session's router does not flag) becomes an obstruction.
A free net whose wiring changed is spliced back and logged as ``repaired NAME``, which
scripts/rerouted_nets.py counts among the nets that a round routed. A pass with obstructions stops after 16
iterations: with obstructions, round 2's count on the clean rebuild fell from 250 to its floor of 28 in 7
iterations, and the next 33 took about 70 s each without lowering it. The pass limit is now eight.

The spares stage settles with it: on the base's rebuild at commit f5eb790 every lattice column ended with no
marker on its routed nets after two or three passes (runs/release_1.1.rst). Round 2 of the ECO revision does
not, so the ECO revision is still not rebuilt (Open in the README). Not tried yet: freeing every regular net
within a few micrometres of the edited cells from the first pass, which gives the router the whole crowded
spot at once at a bounded cost, unlike the corridor along every guide; and an edit in round 2 that leaves
the large nets' pins where they are.

Release 1.1 (in progress)
=========================

Release 1.1 hands over both revisions with spare cells: the base at 925 ps and the ECO revision at 890 ps.
This page records the clean rebuild by ``make signoff`` and the sign-off runs made on it. Release 1.1 is not
complete: the base with spares is signed off, and the ECO revision with spares has not been rebuilt (below).

Clean rebuild
-------------

The machine was replaced between sessions, and its build folder was gone. ``make signoff SIGNOFF_FLAGS=--record
JOBS=6`` started on a fresh clone of commit d4df88a, whose ``build/`` was a link to an empty folder under
/var/cache, on this machine (15 cores, 47 GB, no swap), at 21:47 UTC.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - largest steps and their peak memory
   * - base flow to GDS, picture and ``base_without_spares.odb`` (``make gds picture base-without-spares``)
     - 155 min (21:47 to 00:22)
     - spares stage 53.3 min, 7.7 GB; detailed route 45.3 min, 43.4 GB; global route 17.4 min; global
       placement 15.6 min
   * - ECO rounds (``make eco-revision``)
     - stopped in round 2 after 109 min (00:22 to 02:11)
     - round 1 6.9 min, 7.2 GB; round 2 8.7 min, 8.4 GB before its held route, then three held-route passes
       of 218, 2,263 and 2,777 s at up to 11.4 GB

Release 1.0's base took 92 minutes to GDS. The spares stage adds 53 minutes, and the detailed route took 45
minutes here against 38 then, on the same netlist and settings. The layout picture came out byte for byte as
the committed runs/floorplan_spares.png, and the spares stage routed the same 115 nets, released the same two
neighbours and gave the same stage figures as its run at commit 51777a4 (runs/spares_stage.rst). The
databases of that earlier run were lost with the machine, so no database was compared byte for byte.

Round 2's held route did not settle in three passes, and the check after the third was killed for want of
memory while the base's record sign-off run (below) shared the machine; the route stopped with its error, and
``make signoff`` with it (runs/eco_rounds_spares.rst, Rounds with the checked held route). The ECO revision,
its views, its sign-off and its own checks were not built in this rebuild, and ``make signoff`` did not end.
The base's views, which ``make signoff`` builds after the ECO rounds, were built by hand afterwards (below).

Base with spares
----------------

Both whole ``signoff`` runs of the base ran in the project's working copy at commit d4df88a's flow and sign-off
files (later commits change only documents), with ``build/`` linked to the clean rebuild's folder, beside the
ECO rounds:

.. code-block:: text

   signoff run signoff/dapitan_frm.toml --release --out build/signoff/release_base -j 6        (45 min)
   figures: ... power_mw=185.34 period_ns=0.925 setup_slack_ns=0.013851 hold_slack_ns=0.003315 timed_endpoints=55468
   SIGNOFF PASS dapitan_frm: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. code-block:: text

   signoff run signoff/dapitan_frm.toml --record --out build/signoff/full -j 6                  (about 51 min)
   SIGNOFF PASS dapitan_frm: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record run wrote the base's rows of runs/signoff.csv (``record`` has nothing to judge in a run that writes
the file). Its 108 figures equal the release run's except the RTL simulation's run time, and every other check
has the same status. Against release 1.0's rows, setup slack moved from 0.015621 to 0.013851 ns, hold slack
from 0.003291 to 0.003315 ns, power from 185.16 to 185.35 mW, cell area from 13,961 to 14,091 um2 and wire
length from 913,617 to 914,789 um; the release run had judged each within sign-off's 2% of release 1.0's rows.

signoff/pending is empty, so nothing was open. The checks that had nothing to judge, with sign-off's reasons:
``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is listed), ``levels`` (no macro
is a hardened block), ``faults`` (no fault is listed). ``frozen`` passes against release 1.0's base: ports,
pins, pin order, outline, placement, clock tree and logic with no change outside the ``except`` entries, 960
cells added, 115 nets rerouted.

.. list-table::
   :header-rows: 1

   * - figure (sign-off, 925 ps)
     - SS
     - TT
     - FF
   * - setup WNS, TNS (func)
     - +13.85 ps, 0
     - +124.63 ps, 0
     - +173.66 ps, 0
   * - setup WNS (shift, 10 ns)
     - +5,186.6 ps
     - +5,297.4 ps
     - +5,346.4 ps
   * - hold WNS, TNS (func and shift)
     - +6.28 ps, 0
     - +7.51 ps, 0
     - +3.32 ps, 0
   * - port skew of core_clk (limit 46.25 ps)
     - 32.2 ps
     - 28.2 ps
     - 28.9 ps

IR drop 1.62% (11.3 mV) on VDD and 1.76% (12.3 mV) on VSS; power on the workload 185.3 mW at TT; 98,719
placed cells without taps and fill; DRC with no marker in the judged rules on 120 of 600 windows; routing with
no rule violation, open or short in 99,246 signal nets.

The own checks on the same database, run by make with the databases marked as made (``make -o
build/flow/final.odb -o build/flow/placed.odb ...``, so that this make could not start a flow stage beside the
running rebuild), and the clock-tree check by hand with sign-off's parasitics of the release run:

.. code-block:: text

   check_vt: PASS              slvt_share 0.0051 (505 of 98,719), 98,208 LVT, 6 RVT
   check_spares: PASS          1,008 of 1,008 planned, 48 of 48 clusters complete, largest distance 34.53 to
                               37.42 um by kind (limit 45 um), spare flops on 65 ungated leaves
   floorplan check passed      utilisation 0.5198, aspect 1.4986, 24 macros, pins 521/521/104/36, 17 M7
                               stripes, 12,434 scan flops
   scan_shift: PASS            16 chains, 15 x 824 or 825 and 1 x 73 flops
   reset_xcheck: pass
   spare-cases: PASS           fails without cluster 5_4 (15 kinds over 45 um, worst 53.08 um), without a
                               scan chain file, and without spares
   check_clock_tree: PASS      port registers' late deviation 21.2, 21.0, 21.3 ps at SS, TT, FF

The base's hand-off views were then built by ``make -j 3 -o build/flow/final.odb -o build/flow/final.gds
base-views`` (the databases marked as made, as above): LEF, both netlists and SPEF in 78 s, the SDC of
``func`` and ``shift``, and the Liberty of SS, TT and FF, each corner in a session of its own, in 61 to 90 s
each at up to 2.1 GB. They were not compared with release 1.0's views, whose files went with the machine.

Base rebuilt with the repairing held route
------------------------------------------

The held route changed in this release after the clean rebuild above (commits bc357f7 to f5eb790;
runs/eco_held_route.rst, Repair round each marker): each pass after the first now routes again one side of a
marker and keeps the other side and the regular nets round it free, and the check runs in 20 um tiles. The
spares stage uses the held route, so its content hash changed, and ``make gds picture base-without-spares``
ran again at commit f5eb790 in this working copy, on the clean rebuild's build folder, from 07:08 UTC. It
reran the eco stage and the spares stage and everything after them; the two earlier tries at commits bc357f7
and 872f7ae were stopped in their spares stage when the rule changed.

The rebuild ended at 08:29 UTC. The eco stage took 232 s and the spares stage 4,584 s at 8.3 GB, 1,388 s more
than at d4df88a, for two reasons: each pass now checks its tiles (18 to 30 a column) and runs a further
scratch session, and the held-route trials on round 2 (runs/eco_held_route.rst) shared the machine until
07:54. Every one of the six lattice columns ended with no marker on its routed nets, after 2 or 3 passes:

.. code-block:: text

   column   markers on the routed nets after each pass
   0        3, 0
   1        3, 1, 0
   2        7, 1, 0
   3        5, 1, 0
   4        1, 0
   5        9, 0

The stage routed 135 nets: the 48 tie nets, the 65 joined leaves, and 22 signal neighbours that it routed
again or whose wiring the router repaired (5 of them repaired), against 115 nets with 2 released neighbours
at d4df88a. Its own figures against those of the checked held route before this change (runs/spares_stage.rst, Runs with
the checked held route): the same 1,008 spares of the 15 kinds in 48 clusters, 65 leaves joined, largest
displacement 11.60 um, 599 spares moved off M1, V1 or M2 wires, 98,719 cells and utilisation 54.52% (54.29%
without spares); setup after the stage +15.59, +124.99 and +173.98 ps at SS, TT and FF, as before; hold
+7.96, +8.11 and +3.31 ps against +7.97, +8.11 and +3.31; mean ``core_clk`` arrival at the port registers
424.45, 318.62 and 260.12 ps against 424.44, 318.62 and 260.12. The picture
came out byte for byte as runs/floorplan_spares.png. ``base_without_spares.odb`` was not rebuilt, since its
inputs did not change.

``signoff run signoff/dapitan_frm.toml --release --out build/signoff/release_base_f5eb790 -j 14`` then ran on
that database in the project's working copy at commit 16f7527 (the flow and sign-off files of f5eb790; the
later commit changes only documents), alone on the machine, in 39 minutes at 15.3 GB:

.. code-block:: text

   figures: ... power_mw=185.34 period_ns=0.925 setup_slack_ns=0.015525 hold_slack_ns=0.003307 timed_endpoints=55468
   SIGNOFF PASS dapitan_frm: 30 passed; not applicable: antenna, rebuilt, levels, faults

Lock, frozen (960 cells added against release 1.0's base), routing, drc and record (against the rows of the
d4df88a build) passed with the rest. Setup WNS in ``func`` is +15.53, +125.08 and +173.85 ps at SS, TT and FF,
TNS 0; hold WNS in both modes +7.94, +7.95 and +3.31 ps; IR drop at most 1.76% (12.3 mV); port skew 32.2 ps;
utilisation in sign-off's count 54.92%. Setup at SS is now within 0.06 ps of the stage's own +15.59 ps, where
the d4df88a build's sign-off read 1.7 ps less; the cause of that gap was not traced, and it is not seen here.
No ``--record`` run was made of this database, and the own checks and the base's views were not run on it.

What this page does not show yet
--------------------------------

* A ``--record`` run, the own checks and the views of the base as built at commit f5eb790 (above).
* The ECO revision with spares: its rounds with the checked held route, which do not settle in round 2 yet,
  its sign-off with ``--record`` and ``--release``, its own checks and ``make eco-rerouted``.
* The metal-only trial on that revision and its sign-off (only its steps without layout ran: the patched bench
  fails on the frozen RTL and passes on the patched RTL, the changed register is found and the two bad patches
  refused, and the patched synthesis netlist is proved against the patched RTL).
* The hand-off views of the ECO revision.
* A whole ``make signoff`` that ends, so its time against the six hours allowed, and the comparison of every
  README figure with it.
* The ECO revision's routing and drc rows left signoff/pending at commit d4df88a, ahead of the rebuild that was
  to judge them; that rebuild did not reach the ECO revision's sign-off, so they have not been judged.

Release 1.0
===========

Release 1.0 hands over both revisions of ``dapitan_frm``: the base revision at 925 ps and the ECO revision at
890 ps. This page records the rebuild of both from a clean checkout, the comparison of its figures with the
README's, and the two ``signoff run --release`` runs.

Clean rebuild
-------------

``make signoff`` ran once on a fresh clone of commit 561bc32, whose ``build/`` was a link to an empty folder under
/var/cache, on this machine (15 cores, 47 GB, no swap), from 22:25 to 02:41 UTC. It built the base to GDS, ran
ECO rounds 1 to 3 on a copy of the base's final database, built both revisions' hand-off views beside the two
whole ``signoff`` runs, and then ran the project's own checks on both. Nothing failed.

.. list-table::
   :header-rows: 1

   * - step
     - wall time
     - largest step and its peak memory
   * - base flow to GDS and picture (``make gds picture``)
     - 92 min
     - detailed route 37.7 min, 44.6 GB
   * - ECO rounds 1 to 3, final database and GDS (``make eco-revision``)
     - 104 min
     - round 3's detailed route 33.6 min, 43.9 GB (round 2's: 29.0 min, 43.0 GB)
   * - hand-off views of both revisions beside both ``signoff`` runs (``make -j 4 views signoff-run``)
     - 42 min
     - the ECO revision's ``signoff`` run, 8 jobs
   * - own checks of both revisions (``make own-checks eco-own-checks``)
     - 17 min
     - scan-shift simulation of all 16 chains, twice
   * - whole ``make signoff``
     - 4 h 15 min
     - within the six hours allowed

Each stage's time and memory are in its STAGE.time beside its log in the build folder (not committed).

The rebuild repeats the signed-off databases exactly. Its ``final.odb`` of the base (SHA-256 ``e63e4c4fd8ba...``)
and of the ECO revision (``be74d119fa71...``) are byte for byte the databases that the earlier ``signoff`` runs
read, and so are the other databases that were compared: the synthesis netlist, the globally placed, clock tree and
repair stages' databases, and each ECO round's database. The two GDS files differ only in the time stamps of their library and structure
records (compared record by record with those time stamps left out). Of the views, the LEF, both netlists, the
Liberty of each corner and the SDC of each mode are byte for byte the same; the SPEF differs in its ``*DATE``
line.

The clean checkout's two ``signoff`` runs:

.. code-block:: text

   SIGNOFF PASS dapitan_frm: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dapitan_frm-eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``lock`` had nothing to compare there: sign-off's note says that no copy of the specification's lock lay beside
the clean checkout. It passes in the release runs below, which ran in the project's own working copy. Every
figure of both reports (102 of the base, 107 of the ECO revision, run times left out) equals that of the earlier
runs that the README quotes, and each check has the same status, except that the ECO revision's ``record`` check
now passes against the rows that were recorded after its first run.

The own checks, base revision and then ECO revision:

.. code-block:: text

   floorplan check passed      utilisation 0.5198, aspect 1.4986, 24 macros, pins 521/521/104/36, 17 M7 stripes,
                               12,434 scan flops
   check_vt: PASS              base slvt_share 0.0052 (505 of 97,711); ECO 0.0068 (669 of 97,712)
   check_clock_tree: PASS      port registers' late deviation from their mean: base 21.2, 21.0, 21.3 ps at
                               SS, TT, FF; ECO 21.7, 21.4, 21.7 ps (sign-off's parasitics of each revision)
   scan_shift: PASS            16 chains on each revision, 15 x 824 or 825 and 1 x 73 flops
   reset_xcheck: pass

Comparison with the README
--------------------------

Each figure in the README's targets table was read against this rebuild: the sign-off figures against the two
reports above (sign-off's own port skew among them: 32.1 ps at SS against 46.25 ps on the base, and 31.4 ps
against 44.5 ps on the ECO revision), the own checks' figures against their output, and the rounds' counts
against the round-bounds check of each round in this rebuild (164, 5 and 4 instances touched, nothing moved,
each PASS). All agree. The CI time in the README's Open list was not part of this rebuild.

The check of the port registers also reports the fanout registers of the ``*_tx_ready`` inputs, which have no
flop at the edge and are reported beside the port registers without being held to their limit. Their deviation
reads 25.0, 23.7 and 23.0 ps at SS, TT and FF on the base (25.4, 24.0 and 23.2 ps on the ECO revision). Those
are exactly the figures that p10's record gives for the port registers (runs/p10_full_run.rst), so that record
quoted the ``*_tx_ready`` fanout's line: the gap between p10's 25.0 ps and today's 21.2 ps, listed as untraced
until now, is that misreading, not a change in the clock tree.

Release runs
------------

Both ``signoff run --release`` runs ran in the project's working copy at commit 84f48b0, with ``build/`` linked
to the clean rebuild's folder, at 7 jobs each, side by side. Between 561bc32 and 84f48b0 only the README, this
folder's pages, the integration notes, the rerouted-nets report (script, make targets, cases) changed; none of
them is among the 28 and 29 files that sign-off hashes as its inputs.

They ran from 02:41 to 03:21 UTC and both end in SIGNOFF PASS, with ``release`` set in each report:

.. code-block:: text

   signoff run signoff/dapitan_frm.toml --release --out build/signoff/release_base -j 7
   figures: ... power_mw=185.16 period_ns=0.925 setup_slack_ns=0.015621 hold_slack_ns=0.003291 timed_endpoints=55468
   SIGNOFF PASS dapitan_frm: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/dapitan_frm_eco.toml -D flow=build/flow -D eco=build/eco --release --out build/signoff/release_eco -j 7
   figures: ... power_mw=190.49 period_ns=0.89 setup_slack_ns=0.004144 hold_slack_ns=0.002617 timed_endpoints=55468
   SIGNOFF PASS dapitan_frm-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Against the clean checkout's runs, ``lock`` now passes in both, and every other check and all 102 and 107
figures are the same. signoff/pending is empty, so nothing was open. The checks that had nothing to judge, with
sign-off's reasons: ``antenna`` (the kit has no antenna rules), ``rebuilt`` (no committed view is listed),
``levels`` (no macro is a hardened block), ``faults`` (no fault is listed), and on the base ``frozen`` (the base
configuration freezes nothing).

Release 1.0 is commit 84f48b0, tagged ``release-1.0``. The README's Status and Open list say what is signed off
and what stays open.

What this release did not show
------------------------------

* ``make signoff`` ran on commit 561bc32, not on 84f48b0. The files that differ between the two are not read by
  the flow or by sign-off (listed above), and make's stages rerun on their inputs' content, so a run on 84f48b0
  would rebuild the same; that run was not made.
* The clean checkout's ``lock`` check had nothing to compare; the lock passed only in the release runs, on the
  same build.
* DRC ran, as in every sign-off run here, on 120 of the die's 600 windows, drawn by sign-off.
* CI was not run as part of the release.

p10: every stage again, with the scan_in buffers, the SDC read on each stage's parasitics, 12 threads
=====================================================================================================

p10 rebuilt every stage after synthesis with the fixes that p09's sign-off led to. The clock tree stage
buffers every scan_in port, the clock tree and global-route stages read the SDC again on their own
parasitics (the port budgets take the port registers' mean clock arrival when the SDC is read), and the
post-route ECO stage follows the repair stage. Global placement became a stage of its own, and the flow ran
at 12 threads instead of 8. The RTL, outline, pins, macro placement and power grid are p09's. The layout
scripts are those of commit 68169ff. The scan netlist, global placement and clock tree stage gave the same
figures as p09's.

Results by stage
----------------

.. list-table::
   :header-rows: 1

   * - step
     - p09
     - p10
   * - setup WNS on global routes, after repair
     - -14.2 ps (TNS -913 ps)
     - -3.0 ps (TNS -23.6 ps)
   * - hold WNS on global routes, after repair
     - +7.9 ps
     - +7.8 ps
   * - hold buffers, clock tree and global route
     - 5,071 and 89
     - 5,075 and 99
   * - global-route overflow, resources used
     - 0, 27.9%
     - 0, 27.85%
   * - detailed-route markers per pass
     - 19,341, 1,857, 928, 9, 1, 1, 0
     - 19,286, 1,892, 762, 5, 1, 1, 0
   * - routed, own extraction, before repair (setup, hold)
     - +6.5 ps, -6.7 ps
     - +18.9 ps, -0.6 ps
   * - repair stage swaps
     - 23 to RVT for hold, 1 to SLVT for slew
     - 6 to RVT for hold
   * - after repair (setup, hold)
     - +6.5 ps, -4.8 ps
     - +15.8 ps at SS, +3.3 ps at FF
   * - ECO stage
     - not in the flow
     - nothing to repair: every scan_in port buffered, hold +3.29 ps, no slew or capacitance violation

The ECO stage read, on its own extraction of the repaired database:

.. code-block:: text

   ss: setup 15.81 ps, hold 7.78 ps
   tt: setup 125.19 ps, hold 7.93 ps
   ff: setup 174.19 ps, hold 3.29 ps
   to repair: 0 unbuffered scan_in ports, hold 3.29 ps, setup 15.81 ps, 0 slew and 0 capacitance violations
   nothing to repair, eco.odb is an unchanged copy of repaired.odb

The SDC read on the global-route parasitics moved the port budgets to the routed reference, so the
global-route repair no longer chased setup on a stale reference (p09 left -14.2 ps there) and hold at
``host_link_up_q_reg`` was repaired before routing: the routed database missed hold by 0.6 ps, against
6.7 ps in p09, and six swaps to RVT mended it.

Run time
--------

Wall time and peak memory of each stage, from the STAGE.time files that flow/flow.mk writes. p09's times
come from its logs and file dates. Synthesis was not run again (its inputs were unchanged), so its time is
p09's.

.. list-table::
   :header-rows: 1

   * - stage
     - p09, 8 threads
     - p10, 12 threads
     - peak memory, p10
   * - synthesis
     - 4.4 min
     - (4.4 min)
     - 0.4 GB
   * - floorplan, macros, pins, taps, power grid, scan
     - about 1 min
     - 0.9 min
     - 0.5 GB
   * - global placement
     - 33.7 min with the place stage
     - 22.7 min
     - 1.6 GB
   * - place (port buffers, repair, legalisation)
     -
     - 3.2 min
     - 1.0 GB
   * - stitch
     - 0.7 min
     - 0.4 min
     - 0.8 GB
   * - clock tree, global route
     - 67.8 min
     - 16.0 and 28.5 min
     - 2.6 and 4.3 GB
   * - detailed route
     - 137 min (pin access 7.6, passes 44, 60, 23, 8 and 1)
     - 95.0 min (pin access 4.5, passes 27.8, 41.8, 13.5, 5.0 and 0.6)
     - 43.4 GB
   * - repair
     - about 12 min
     - 4.9 min
     - 4.5 GB
   * - ECO (extraction and check only)
     - not in the flow
     - 3.5 min
     - 3.5 GB
   * - finish, GDS
     - about 3 min
     - 0.5 and about 1 min
     - 1.3 GB
   * - total, synthesis to GDS
     - about 4 h 20 min
     - about 3 h 0 min
     -

Detailed routing is still half of the flow. Its first three passes rip up and route the whole die, and the
second takes longest although it starts from 19,286 markers: it spends its time on the same full sweep. The
router's memory grows with the routed wires, not with threads: 37 to 41 GB at 8 threads in p09, 43 GB at 12.
Global placement is next: its routability loop ran 12 iterations, each going back to a snapshot, and brought
the weighted congestion from 1.207 to 1.183 only. Capping that loop would save about 15 minutes in the flow
and in CI, but it changes the placement, so it waits for a run that is not meant to become the base.

Not run or not checked
----------------------

The ECO stage's own detailed route did not run in p10, because nothing needed repair. Its route on a copy
of p09 (a buffer on ``scan_in[12]`` and two hold cells, five nets) was stopped 13 minutes into the first
pass, where the router sweeps the whole die at about 6 minutes a tenth at 4 threads and 30 GB: the stage is
written and its steps before detailed routing ran, but a routed ECO result has not been seen yet.

Sign-off
--------

The first whole run on p10's filled database passed every check but slack and electrical, and those two
failed only on the pending rows left from p09 (``nothing fails under the pending row dapitan_frm:slack:
remove the row``), since the run reads signoff/pending when it starts. The rows were removed, that run was
stopped, and a second whole run (``signoff run signoff/dapitan_frm.toml --out build/signoff/full -j 12
--record``, about 60 minutes at 12 jobs) gave:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1313 s
   PASS  electrical   13 of 13 items passed, 1308 s
   PASS  ir           2 of 2 items passed, 2543 s
   PASS  routing
   PASS  goals        3 of 3 items passed, 0 s
   figures: ... cell_area_um2=13961 wire_length_um=9.1362e+05 power_mw=185.16 period_ns=0.925
            setup_slack_ns=0.015621 hold_slack_ns=0.003291 timed_endpoints=55468 exceptions=20 excepted_endpoints=3468
   SIGNOFF PASS dapitan_frm: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - p09 (last whole run)
     - p10
   * - setup WNS, SS, TT, FF
     - +6.5 ps at SS
     - +15.6, +124.7, +174.1 ps; TNS 0
   * - hold WNS, SS, TT, FF
     - -5.1 ps at SS, -2.8 ps at FF
     - +7.9, +7.4, +3.3 ps
   * - IR, VDD and VSS
     - 1.48% and 3.30% (bumps at the die corner)
     - 1.62% and 1.76% (bumps centred on the die)
   * - electrical
     - ``scan_in[12]`` without a buffer
     - passes (worst slew 319.8 ps against 320 ps)
   * - port skew at SS (sign-off)
     - 26.7 ps
     - 32.1 ps against 46.25 ps
   * - routing, DRC (120 of 600 windows), LVS
     - pass
     - pass (0 of 99,198 nets open, 0 shorts, 0 router violations)
   * - power on the workload, TT
     - 185.2 mW
     - 185.2 mW
   * - cell area
     - 13,966 um2
     - 13,961 um2

The project's own checks on the same database: ``check-vt`` PASS (SLVT 0.52%, 505 of 97,711 cells, 6 RVT),
``check-floorplan`` passed (utilisation 51.98%, aspect 1.4986, pins 521, 521, 104 and 36, 17 M7 stripes, 12,434
scan flops), ``reset-check`` pass, ``scan-shift`` PASS on all 16 chains, and ``check-clock-tree`` PASS with
sign-off's SPEF (port registers within 25.0 ps of their mean at SS, 23.7 ps at TT and 23.0 ps at FF; see the
correction below). The
hand-off views were built from p10 (``make views``, 26 minutes beside the sign-off run).

With this run the base revision is signed off, and its netlist is frozen: the macro placement, the power
grid and the clock tree structure join the RTL, outline and pins, and the ECO revision starts from p10's
final database.

Correction: the three skew figures above are the clock-tree check's line for the fanout registers of the
``*_tx_ready`` inputs (``ready_deviation_ps``), which the check reports beside the port registers and does not hold
to their limit. The port registers' own line (``late_port_deviation_ps``) reads 21.2, 21.0 and 21.3 ps on the
rebuild of this database for release 1.0, whose sign-off figures equal this run's record and whose
``*_tx_ready`` line gives 25.0, 23.7 and 23.0 ps (runs/release_1.0.rst). p10's own database was not kept, so the
two were not compared byte for byte.

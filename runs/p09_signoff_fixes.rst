p09: the fixes from p08's sign-off run, from the first synthesis
=================================================================

p09 rebuilds every stage from an empty folder with the flow scripts of commit d20e775, which carry a fix for each
miss of p08's sign-off run (runs/p08_signoff.rst): synthesis keeps the RTL's state encoding, the 128x64 stacks
leave 96 nm between macros, the taps stage runs before the power grid so the rails follow the cut rows, the M5
and M6 straps end at the core edge, M8 and M9 carry 2 um straps at half the pitch, ``scan_mode`` is buffered,
every scan_out port has a buffer, and global routing repairs with a 15% slew margin and a 10 ps setup margin.
The run was restarted twice before placement, once for the wider mesh and once for the order of taps and grid,
so its placement is the first one made with all of these.

Before detailed routing
-----------------------

.. list-table::
   :header-rows: 1

   * - step
     - p08
     - p09
   * - synthesised cells
     - 88,709
     - 88,986
   * - setup WNS after placement repair (placement parasitics)
     - +1.5 ps
     - +0.27 ps
   * - port registers moved on the tree, worst after
     - 9, 18.1 ps
     - 22, 18.0 ps
   * - setup WNS after the tree and repair
     - -0.04 ps
     - +0.01 ps
   * - hold buffers after the tree
     - 4,112
     - 5,071
   * - global-route overflow, resources used
     - 0, 28.0%
     - 0, 27.9%
   * - setup WNS on global routes, before repair
     - -65.9 ps
     - -70.6 ps
   * - setup WNS and TNS after repair and legalisation
     - -1.86 ps, -8.2 ps
     - -14.2 ps, -913 ps
   * - hold WNS after repair
     - +9.2 ps
     - +7.9 ps

The floorplan check on the placed database passes (utilisation 51.98%, aspect 1.499, 24 macros, 521, 521, 104
and 36 pins, 17 M7 stripes, 12,434 scan flops), as do the flow's own checks and ``signoff --early``. The power
grid leaves no M1 or M2 rail over a macro (7,536 rail pieces crossed the macros in p08's grid).

The setup margin at global route did not do what it was meant to. The repair chased the 2,779 endpoints under
+10 ps, swapped 544 cells to SLVT, and stopped 13.5 ps short of the margin with 485 endpoints left, and
legalisation then left setup at -14.2 ps, worse than p08 without a margin:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
   worst slack max -14.19
   tns max -913.25

Detailed routing started on this database, with no overflow and setup within 1.6% of the period, because the
repair stage after routing closes such misses with a few resizes (one resize and one pin swap closed p08's
-10.9 ps on extracted parasitics). Its cost is one more detailed route of the whole die.

Detailed routing
----------------

The router ended with no marker after 7 passes, in 2 hours 17 minutes at 8 threads after 8 minutes of pin
access (peak 41 GB). p08 needed 3 hours 47 minutes and stopped at its limit of 40 passes with 12 markers. The
first passes took as long as p08's, and the gain is the tail, which the 96 nm gaps between stacked macros
removed:

.. list-table::
   :header-rows: 1

   * - pass
     - p08 markers
     - p09 markers
     - p09 time
   * - 0
     - 19,618
     - 19,341
     - 44 min
   * - 1
     - 1,813
     - 1,857
     - 60 min
   * - 2
     - 909
     - 928
     - 23 min
   * - 3
     - 78
     - 9
     - 8 min
   * - 4 to 6
     - 66, 66, 36
     - 1, 1, 0
     - under 1 min each

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 17:15:10, elapsed time = 02:17:13, memory = 38298.70 (MB), peak = 41134.36 (MB)

Repair after routing
--------------------

On the extracted routed database (OpenRCX, all three corners), setup was met with room to spare, although
global routing had left -14.2 ps: the global-route estimate was pessimistic by about 20 ps on this placement.
Hold missed by 1.1 ps at four endpoints, so the repair stage added three hold buffers and sent their six nets
back to detailed routing, which covers the whole die again:

.. code-block:: text

   worst slack max 6.52
   tns max 0.00
   worst slack min -1.13
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 4 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   repair: 0 cells swapped to another flavour, 3 added, 0 resized, 0 removed, 3 moved in all, 6 nets routed again

That detailed route was stopped by hand after 26 minutes. Its first pass reported no marker up to 20% of
the die and then 1,258,826 at 30%, and the router held 46 GB with the machine swapping:

.. code-block:: text

       Completing 20% with 0 violations.
       Completing 30% with 1258826 violations.

The cause was not found. Routing again after an edit of the routed database is therefore not usable as it
stands, and a hold miss this small is better mended without new wires, for example by swapping a cell on each
path to a slower threshold flavour of the same footprint, as the setup repair does with SLVT.

After routing
-------------

The repair stage was then changed to make no new wire, and fill, GDS and the sign-off runs of p09 followed on
this routed database (runs/p09_repair_and_signoff.rst).

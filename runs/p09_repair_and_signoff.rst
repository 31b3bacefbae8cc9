p09 after routing: repair by threshold swaps, and the sign-off runs
===================================================================

p09's routed database (runs/p09_signoff_fixes.rst) met setup on its own extraction and missed hold by 1.1 ps
at four endpoints. The repair stage's hold buffers could not be routed on it, so the stage was changed to
mend hold and slew only by swapping cells to another threshold flavour, which keeps every footprint and pin
shape and so every wire. A cell on a short path takes the next slower flavour (SLVT to LVT, LVT to RVT), and
a swap stands only where its endpoint gains while setup stays above the lower of its value and 3 ps and no
slew or capacitance check gets worse. The driver of a pin over its slew limit takes SLVT. RVT is read from
this stage on (flow/rvt.tcl), and the finish stage places RVT fillers, because the filler placer wants one
filler per threshold implant (DPL-0050).

Four faults of the stage
------------------------

Each of the first three came to light in a check downstream, and each was fixed before the next try.

.. list-table::
   :header-rows: 1

   * - found by
     - what was wrong
     - fix
   * - the views' unrouted-net check
     - 76 nets had no wires: every net of the 22 swapped cells. The incremental global route, opened ahead of
       the setup repair, takes the wires off each net of a cell that changes, a threshold swap included.
     - the incremental global route is opened only for sizing; the stage fails on any net left without wires
   * - sign-off DRC and LVS (the run was stopped)
     - 36,103 V1.M2.EN.2, 1,747 M3.S.6, 255 M2.S.6, 12 V1.S.3 and 4 M4.S.2 markers, and 13 wire pieces of
       the database missing from the GDS. OpenRCX rewrites the wires it extracts and dropped all 179,121
       metal patches that the router had added (counted in DEF written before and after extraction).
     - the stage extracts a copy of the database in a session of its own (flow/extract.tcl)
   * - the scan-shift simulation of the final netlist
     - chain 11 read one flop short. The cell models have no delay, so the clock tree's buffers add only
       delta cycles, and a flop four buffers deeper than its chain neighbour took the neighbour's new value
       in the same edge (two such pairs in chain 11, none deeper than three in the chains that passed).
     - flop outputs change 10 ps after the edge in the simulation's models; with it every chain passes, and
       a chain with one flop skipped (``--skip 4``) still fails
   * - sign-off's slack check
     - hold missed by 7.0 ps at SS at ``host_link_up_q_reg``. The SDC sets the port budgets from the port
       registers' mean clock arrival when it is read, and the stage had read it before the extracted
       parasitics, 11 ps later than sign-off's reference. With the SDC read again on the extraction, the
       stage saw -6.7 ps there.
     - the stage reads the SDC again after extraction; the clock tree and global routing stages now do the
       same on their own parasitics, for the next full run

The last repair, from the flow scripts of commit d20e775 up to routing and the repair stage of the landing
commit, swapped 23 cells to RVT for hold and one to SLVT for slew, and touched no wire:

.. code-block:: text

   worst slack max 6.52
   tns max 0.00
   worst slack min -6.69
   hold round 1: 20 endpoints under 3.0 ps, 23 swaps
   hold round 2: 2 endpoints under 3.0 ps, 0 swaps
   slew swap _087811_ INVx1_ASAP7_75t_L INVx1_ASAP7_75t_SL output9756/A
   repair: 24 cells swapped to another flavour, 0 added, 0 resized or moved, 0 removed, 0 nets without wires
   worst slack min -4.79

Two endpoints stay short of hold, because every cell on their paths was swapped already or would break
setup. ``host_link_up_q_reg`` is fed from its port through one BUFx2 over 18 fF of wire, and RVT gave it
4.1 ps of the 9.7 ps needed. Mending them takes a delay cell and a routed net.

Sign-off on the database with every fix but the last
----------------------------------------------------

``signoff run signoff/dapitan_frm.toml --record`` on the database of the third repair (the first two faults
fixed, hold swaps made on the stale reference), filled and streamed, at 12 cores in 68 minutes. Routing, DRC
and LVS failed only because their pending rows from p08 had nothing left to cover:

.. code-block:: text

   SIGNOFF FAIL dapitan_frm (not signed off): 22 passed; failed: routing, drc, lvs; open: ir, slack,
   electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - p08
     - p09
   * - routing
     - 12 M4 spacing markers, 123 rail shorts to macro obstructions
     - passes
   * - rtl
     - 53 of 12,441 registers differ
     - passes
   * - lvs
     - 2 shorts at north-edge pins
     - passes
   * - drc (120 of 600 windows)
     - 13 markers at edge pins
     - passes
   * - electrical
     - 69 slew pins, 7 scan_out ports without a buffer
     - slew and capacitance pass; ``scan_in[12]`` meets its flop with no buffer
   * - slack, setup
     - -10.9 ps at SS
     - passes in both modes at SS, TT and FF
   * - slack, hold
     - +0.8 ps at FF
     - -7.0 ps at SS, -5.2 ps at TT, -6.6 ps at FF, at ``host_link_up_q_reg`` (2 endpoints at SS)
   * - ir
     - VDD 2.87%, VSS 6.34%
     - VDD passes, VSS 3.30% (23.1 mV) at the north-west holding buffer ``u_h2c_rxbuf.u_ram_0``
   * - power, grid, parasitics, corners, clocks, sdc, constrained, exceptions, macros, placement
     - pass
     - pass

The stitch stage joins each scan_in port straight to its first flop after the ports were buffered. The
other 15 inputs had gained a buffer from the slew repair, and ``scan_in[12]`` had not. The clock tree stage
now puts a buffer on every scan_in port as it does on every scan_out port, which takes effect in the next
full run.

The wider M8 and M9 straps roughly halved the VSS drop, from 44.4 mV to 23.1 mV, and its worst point moved
from the south-east to the north-west holding buffer, the macro stacks that lie farthest from a VSS bump in
the bump model. The remaining 0.3% needs more metal between those stacks and the nearest bumps.

Sign-off's drop at each cell and macro supply pin (ir/VSS.voltage.csv of the last run) shows that the drop
belongs to the two corner regions and not to the macros' own connections. Standard cells between and above
the outer north-west stack drop about as much as the macros next to them, and cells away from the two
corners drop less:

.. list-table::
   :header-rows: 1

   * - place
     - VSS drop
   * - 128x64 macros of the outer north-west stack (x 8.9 um), top to bottom
     - 23.1, 22.1, 20.4, 18.5 mV
   * - the same stack in the south-east corner (x 187.1 um), bottom to top
     - 21.7, 19.9, 17.9, 15.7 mV
   * - 128x64 macros of the inner stacks (x 39.6 and 156.4 um)
     - 9.2 to 16.8 mV
   * - standard cells within 20 um of the north-west corner
     - up to 17.8 mV
   * - standard cells in the centre band (y 90 to 200 um)
     - up to 12.8 mV
   * - 256x128 macros
     - 3.9 to 7.9 mV

The nearest VSS bump points of the model lie at (50, 250) and (150, 50) um, about 50 um from the corner
stacks, while VDD has bumps 25 um from each corner (VDD 1.48% at most, 10.3 mV). Only the voltages at cell and macro
pins are reported, so how the drop divides between the M8 and M9 mesh, the M7 straps between the reserved
stripes and the M5 and M6 straps over the stacks was not measured.

Sign-off on the last repair
---------------------------

The same command on the database of the last repair, filled and streamed (``--record``, so its figures are
the ones in runs/signoff.csv):

.. code-block:: text

   SIGNOFF OPEN dapitan_frm (not signed off): 25 passed; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - third repair
     - last repair
   * - hold at SS
     - -7.0 ps, ``host_link_up_q_reg``, 2 endpoints
     - -5.1 ps, ``scan_in[12]`` to ``u_c2h_rx.contribution[51]_reg/SI``, 1 endpoint
   * - hold at TT
     - -5.2 ps
     - passes
   * - hold at FF
     - -6.6 ps
     - -2.8 ps, ``host_link_up_q_reg``, 1 endpoint
   * - setup, every mode and corner
     - passes (+6.5 ps at SS)
     - passes (+6.5 ps at SS, TNS 0)
   * - IR, VSS
     - 3.30%
     - 3.30% (23.1 mV), VDD passes
   * - electrical
     - ``scan_in[12]`` without a buffer
     - the same
   * - every other check
     - passes, or fails only on a pending row with nothing left to cover
     - passes: routing (0 opens, shorts or violations in 99,196 nets), DRC (0 judged markers on 120 of 600 windows), LVS, rtl, power (185.2 mW at TT), clocks (port skew 26.7 ps at SS) and the rest

The path from ``scan_in[12]`` has no cell to swap, since the port meets the flop directly, and it passed at
the third repair only because that repair took its budget from the later reference. The buffer that the clock
tree stage now adds will carry it.

The project's own checks on this database: ``check-vt`` passes (SLVT 0.68%), the scan-shift simulation
passes on all 16 chains, ``check-clock-tree`` with sign-off's SPEF passes (port registers within 24.1 ps of their mean at SS, 23.2 ps at TT, 22.9 ps at FF), and the hand-off views were built (LEF with 17 open M7 stripes, Liberty
written one corner per session, netlists, SPEF, SDC).

Not run
-------

No detailed route was made after p09's, so the scan_in buffer and the clock tree and global routing fixes
of this page have not been through a layout.

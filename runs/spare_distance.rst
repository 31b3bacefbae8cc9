Spare cells at 45 um
====================

The spare-cell plan keeps every standard-cell site within 45 um, Manhattan, of the nearest spare of each kind
(dapitan_frm specification, Spare cells). This page records the two runs behind that limit: a model of the
cluster placement on the base, which gives the distance that the lattice, the moves off the macros and
legalisation leave, and a timing trial on the ECO revision, which shows what a spare at the limit costs a path
with typical slack at 890 ps. Neither run used the ``spares`` stage or the spare check, and neither wrote a
database.

Distance model
--------------

The model reads the rows, macros and cells of the base's post-route ECO database of release 1.0's rebuild
(SHA-256 ``72de96a8310b...``), in which 973,377 of 2,521,158 row sites (38.6%) are taken before the fill. It
moves each lattice centre that lies off the rows to the nearest point of a row, as the stage does, and then puts
each of the cluster's 21 cells, flops first, into the nearest free run of sites by Manhattan distance from the
target. The distance is taken from the centre of every site of every row to the centre of the nearest spare of
each kind.

.. list-table::
   :header-rows: 1

   * - clusters taken as
     - farthest site from the nearest spare
     - where
   * - points at the lattice centres
     - 34.53 um
     - (33.02, 110.30), the corner of a lattice cell
   * - points at the moved centres
     - 35.05 um
     - (97.50, 37.12), east of the 256x128 at 78.70 to 95.42
   * - cells in free sites, by kind
     - 34.83 um (``flop``) to 36.61 um (``tiehi``)
     - most of them at x 97.5 in the south and x 98.5 in the north

20 centres move, by 0.73 to 17.47 um. Each cluster's cells settle within 1.15 to 4.63 um of its target (4.63 um
for cluster 0_1). Model and stage share the targets but not the legaliser, since the stage uses the flow's
detailed placement with every existing cell locked and keeps spares off the router's M1 and V1 shapes. The spare
check's distance on each final database is the real figure, and it was not run here.

Timing trial
------------

The trial times the ECO revision's final database of release 1.0's rebuild (SHA-256 ``be74d119fa71...``) with
the SS parasitics of that rebuild's whole ``signoff`` run of the ECO revision, in the setting of
``scripts/eco_budget.tcl``: the SS Liberty files of every flavour and the SRAM views, constraints/func.sdc read
with ``core_period`` at 890 and ``clock_tree_built`` set, the SPEF read again after the SDC, on-chip variation
with the SDC's derates, and the functional case analysis of the SDC. Each case ran in a session of its own at 4
threads, in 100 to 111 s and 2.3 GB, and the endpoint list in 81 s.

Endpoint slacks
~~~~~~~~~~~~~~~

The worst setup slack of each of the 27,566 ``core_clk`` endpoints (27,022 register and macro pins, 544 output
ports) at SS:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoints
   * - 0 to 50
     - 1,806
   * - 50 to 100
     - 2,606
   * - 100 to 200
     - 4,760
   * - 200 to 300
     - 2,801
   * - 300 to 500
     - 1,251
   * - 500 to 700
     - 3,461
   * - 700 to 800
     - 10,880
   * - 800 and above
     - 1

The worst endpoint is at +4.14 ps, the first quartile at +156.6 ps, the median at +528.6 ps and the third
quartile at +753.8 ps. The distribution has two humps: logic paths below 300 ps, and 10,880 short register
paths between 700 and 800 ps. The median itself falls on an SRAM write-data pin, so the trial takes the
register-to-register path nearest it instead, because a late fix ends on logic in front of a register:
``u_translator.u_host_hop.now[1]_reg`` to ``u_translator.u_host_hop.elapsed[3]_reg/D`` at +537.09 ps.

.. code-block:: text

   _094442_/Y (AOI221x1_ASAP7_75t_L)      1.88   51.72   31.59  630.88 v
   _094576_/A (OR2x2_ASAP7_75t_L)                 51.73    0.26  631.15 v
   _094576_/Y (OR2x2_ASAP7_75t_L)         1.00   13.85   34.04  665.19 v
   _094578_/A (XOR2x2_ASAP7_75t_L)                13.86    0.09  665.28 v
   _094578_/Y (XOR2x2_ASAP7_75t_L)        6.38   46.34   54.08  719.37 ^
   u_translator.u_host_hop.elapsed[3]_reg/D       47.65    4.47  723.83 ^
   slack (MET)                                                  537.09

Spare in the path
~~~~~~~~~~~~~~~~~

The spare goes into the two-pin net ``_033293_`` from the OR2x2 to the XOR2x2, whose pins lie 1 um apart at
(77.1, 172.0). The net is removed, and two nets with new names run from the OR2x2 to the spare and from the
spare to the XOR2x2, so that reading the SPEF again leaves estimates on those two nets alone. The spare is
placed beside its logic, 45 um away (22.5 um along each axis, so the new wires run 90 um), and 90 um away (45 um
along each axis, 180 um of new wire), towards the core's middle. The NAND2x1 takes its second input from a
TIEHIx1 beside it.

.. code-block:: text

   $driver disconnect
   $sink disconnect
   odb::dbNet_destroy $net
   set spare [odb::dbInst_create $block [$db findMaster BUFx4_ASAP7_75t_L] spare_demo_buf]
   $spare setLocation [expr {$mid_x + $dx}] [expr {$mid_y + $dy}]
   $spare setPlacementStatus PLACED
   set net_in [odb::dbNet_create $block spare_demo_in]
   set net_out [odb::dbNet_create $block spare_demo_out]
   $driver connect $net_in
   [$spare findITerm A] connect $net_in
   [$spare findITerm Y] connect $net_out
   $sink connect $net_out

   source $FLOW_HOME/platforms/asap7/setRC.tcl
   estimate_parasitics -placement
   read_spef SS.spef
   report_checks -to u_translator.u_host_hop.elapsed[3]_reg/D

The worst slack of the whole block stayed at +4.14 ps in every case, the count of unannotated drivers stayed at
1,190, and the only SPEF warnings named the removed net, so every other net kept sign-off's parasitics. The new
nets carry 7.8 fF of wire each at 45 um.

.. list-table::
   :header-rows: 1

   * - case
     - new wire
     - slack at ``elapsed[3]_reg/D``
     - change
   * - as signed off
     -
     - +537.09 ps
     -
   * - BUFx4 beside its logic
     - 0.8 um
     - +507.67 ps
     - -29.42 ps
   * - BUFx4 at 45 um
     - 90.1 um
     - +448.96 ps
     - -88.13 ps
   * - BUFx4 at 90 um
     - 180.1 um
     - +379.05 ps
     - -158.04 ps
   * - NAND2x1 beside its logic
     - 0.8 um
     - +530.98 ps
     - -6.11 ps
   * - NAND2x1 at 45 um
     - 90.0 um
     - +438.18 ps
     - -98.91 ps
   * - NAND2x1 at 90 um
     - 180.0 um
     - +330.88 ps
     - -206.21 ps

The BUFx4 at 45 um:

.. code-block:: text

   _094576_/Y (OR2x2_ASAP7_75t_L)         8.34   46.43   50.95  682.10 v
   spare_demo_buf/A (BUFx4_ASAP7_75t_L)           49.51    6.66  688.76 v
   spare_demo_buf/Y (BUFx4_ASAP7_75t_L)   8.67   32.00   51.95  740.71 v
   _094578_/A (XOR2x2_ASAP7_75t_L)                37.20    6.96  747.67 v
   _094578_/Y (XOR2x2_ASAP7_75t_L)        6.38   46.44   59.81  807.48 ^
   slack (MET)                                                  448.96

Against the spare beside its logic, the detour costs 0.66 ps per um of new wire behind the BUFx4 (0.72 ps at
180 um) and 1.04 ps per um behind the NAND2x1 (1.12 ps at 180 um). The figure holds the driver's slower edge
into the longer load, the wire and the spare's slower output, and it grows a little with length. Per um of
distance from its logic, a spare costs twice that, since the wire runs out and back. The NAND2x1 beside its
logic costs less than the buffer, because it is a single stage (10.6 ps against 30.7 ps for the BUFx4).

So at 45 um both kinds meet 890 ps on the path near the median with more than 430 ps to spare. On this path's
figures a spare at the limit costs 90 to 100 ps, which an endpoint under about 100 ps (4,412 of 27,566, 16%)
cannot give, so a fix on such a path needs a spare nearer than the limit.

Not checked
-----------

Only setup at SS was timed, on one path. Hold, TT and FF were not timed, and the NAND2x1 changes the function of
the path, which the trial ignores. The spare was not legalised and the new nets were not routed, so their
parasitics are placement estimates with the kit's average wire RC. Round 2 of the ECO revision found 8 ps
between such estimates and the routed figure, on 18 nets (ECO revision: the rounds at 890 ps, Round 2). The model's distance
is not the spare check's, which was not run, and the ``spares`` stage was not run either.

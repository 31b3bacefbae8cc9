Metal-only ECO trial: the ID revision one up
============================================

The trial takes the ECO revision with spare cells at 890 ps (runs/eco_rounds_spares.rst) and changes the
``ID`` register's revision field from 0x4446_0100 to 0x4446_0101 in metal only, as a late fix would be made.
It ran by ``make trial trial-layout trial-layout-proof trial-gds trial-signoff`` (eco/trial.mk) at commit
0a9bdaf. It is not a released revision, and ``make signoff`` does not build it. Its files now lie in
eco/retired/ (trial.mk, trial/ and dapitan_frm_trial.toml), outside the build and CI, and run at that commit
under the paths named below.

Patches and registers
---------------------

eco/trial/rtl.patch changes ``ID_VALUE`` in rtl/frm_counters.sv, and eco/trial/bench.patch the bench's
expected value. Make applies both to a copy under build/trial. With the patched bench, the frozen RTL fails
the bench (0 of 12 runs pass, each first on "first OKAY read of ID after reset gives 44460100") and the patched
RTL passes it (16 of 16 items), both through ``signoff run --only design,bench``.

eco/trial/registers.tcl compares the frozen and the patched RTL register by register with Yosys's
equivalence commands. Of 27,827 compare points, 27,826 are proved equal and one differs: the next state of
``u_counters.core_rdata[0]_reg``, bit 0 of the read data, when all ten ``u_regs.fab_addr`` bits are 0 (the ID
address). The comparison refuses a patch that changes nothing and one that renames a register
(``make trial-register-cases``).

The change
----------

The frozen cone of ``core_rdata[0]`` stays. Bit 0 of the old ID value is 0, so the old next state is 0
whenever the ID is read, and the new one is the old one OR the ID select. The netlist already holds the
inverted select: ``_028367_``, the output of the NAND2 ``_089513_``, is 1 except when the ID register is read,
and it feeds the ID value's set bits. One XNOR2 of the old next state (``u_counters.read_value[0]``) and
``_028367_`` gives the new next state, since with the two never 1 together old XNOR (NOT select) equals old XOR
select equals old OR select. The frozen synthesis netlist with that one cell added (build/trial/synth.v) is the
trial's ``files.synth``, and it and the layout's netlist are each proved equal to the patched RTL for the changed
register (2 of 2 outputs); the unpatched netlist is refused.

.. list-table::
   :header-rows: 1

   * - item
     - trial
   * - spare used
     - ``spare_2_7_xnor2_0`` (XNOR2x1, LVT) at (82.40, 276.21) um, 48 of 48 XNOR2 spares free before
   * - distance (Manhattan)
     - 11.5 um from ``core_rdata[0]_reg``, 38.3 um from the NAND2 ``_089513_`` that drives ``_028367_``
   * - pins rewired
     - the register's D and the spare's A, B and Y; no gate falls dead
   * - instances added, moved, resized or removed
     - none
   * - nets routed with every other net held
     - 4: ``_028367_``, ``u_counters.read_value[0]``, the new ``eco_u_counters_core_rdata_0_next``, and ``spare_2_7_tie_low``, which lost the spare's two inputs; 99 s in the scratch session, 6.9 GB
   * - layers redrawn
     - M1 to M5, V1 to V4
   * - layers left as they were
     - V5, M6, V6, M7, V7, M8, V8, M9 (the sign-off configuration's ``[frozen]`` layers)

The spare's dont_touch is cleared while its pins are rewired, since odb refuses to disconnect a pin of a
dont_touch cell, and set again after.

Sign-off
--------

The whole ``signoff run`` of signoff/dapitan_frm_trial.toml ends in SIGNOFF FAIL: 27 checks pass, among them
frozen (base layers, ports, pins, pin order, outline, and the layers V5 to M9 unchanged; 4 nets rerouted, no
cell added), equivalence with the patched synthesis netlist, the RTL comparison with the patched RTL, and the
bench. Setup is +4.12 ps at SS, +122.4 at TT and +164.1 at FF at 890 ps, hold +7.75, +7.54 and +3.32 ps. Routing
(49 markers) and DRC (17) fail on exactly the ECO revision's markers, none of them on the trial's four nets, and
``record`` fails because the run was not recorded. The trial is not signed off until its revision is.

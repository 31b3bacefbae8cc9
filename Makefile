SHELL := /bin/bash
CONFIG := signoff/dapitan_frm.toml
ECO_CONFIG := signoff/dapitan_frm_eco.toml
JOBS ?= 8
# extra options for the two whole signoff runs, such as --record to write their figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

.PHONY: all model reference bench function early flow-checks check-floorplan reset-check ci signoff signoff-run signoff-base signoff-eco own-checks eco-own-checks check-vt check-clock-tree scan-shift check-spares eco-check-vt eco-check-clock-tree eco-scan-shift eco-check-spares spare-cases

all: place

-include flow/flow.mk
-include eco/eco.mk

model:
	command -v rumur >/dev/null || { apt-get update && apt-get install -y rumur; }
	bash model/run_models.sh

reset-check:
	bash scripts/reset_xcheck.sh

reference:
	python3 tests/test_reference.py

bench:
	signoff run $(CONFIG) --only lock,design,bench --out build/signoff/bench -j $(JOBS)

function:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(JOBS)

early: $(FLOW_DIR)/placed.odb
	signoff run $(CONFIG) --early $< --out build/signoff/early -j $(JOBS)

flow-checks: $(FLOW_DIR)/placed.odb
	$(call openroad_run,flow/checks.tcl,checks)
	@cat $(FLOW_DIR)/checks.rpt

# the flow checks hold every cell to a legal site, out of the macro halos and on its supply, which
# global.odb can't meet before the place stage, so they run on placed.odb
ci: reference reset-check function flow-checks check-floorplan early

# whole sign-off of both revisions from a clean checkout, each ECO round signed off on its own
# One sign-off run peaks at about 15 GB and a round's route at about 12 GB on this 47 GB machine, so the middle
# step runs two jobs at a time: the base's run beside the rounds, then each earlier round's run beside the next
# round or another run, and the last round's run (the revision's) once its GDS is written. The light views and
# the rounds' record follow even where a run failed, so that the record shows it. The own checks come last,
# since the clock-tree checks read sign-off's parasitics; -k runs every check even after one fails.
signoff:
	$(MAKE) gds picture base-without-spares
	$(MAKE) -j 2 -k signoff-base eco-revision eco-round-signoffs signoff-eco; runs=$$?; \
	  $(MAKE) -j 4 -k views && $(MAKE) eco-round-records && [ $$runs -eq 0 ]
	$(MAKE) -k own-checks eco-own-checks

# the two revisions' runs alone, at once
signoff-run: signoff-base signoff-eco

signoff-base: $(FLOW_DIR)/base_without_spares.odb $(FLOW_DIR)/final.gds
	signoff run $(CONFIG) --out build/signoff/full -j $(JOBS) $(SIGNOFF_FLAGS)

# the last round's database and GDS are the revision's
signoff-eco: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds
	signoff run $(ECO_CONFIG) -D flow=$(FLOW_DIR) -D eco=$(ECO_DIR) --out build/signoff/eco -j $(JOBS) $(SIGNOFF_FLAGS)

own-checks: check-floorplan check-vt check-clock-tree scan-shift check-spares reset-check

check-vt: $(FLOW_DIR)/final.odb
	$(OPENROAD) -no_splash -exit scripts/check_vt.tcl

# with the parasitics that the signoff run extracted, where it has run
check-clock-tree: $(FLOW_DIR)/final.odb
	SPEF_DIR=$(wildcard build/signoff/full/parasitics) $(OPENROAD) -no_splash -exit scripts/check_clock_tree.tcl

scan-shift: $(FLOW_DIR)/final.odb
	scripts/scan_shift.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.txt build/scan_shift

check-spares: $(FLOW_DIR)/final.odb
	$(OPENROAD) -no_splash -exit scripts/check_spares.tcl

# the spare check on bad inputs, after it has passed on the base: the base without cluster 5_4, whose sites at
# the east edge lie beyond the distance limit from the next clusters, a missing scan chain file, the base
# without any spare, and the base with a driven clock inverter on the leaf of a spare flop
SPARE_CASE_DIR ?= build/spare_cases
spare-cases: check-spares
	@mkdir -p $(SPARE_CASE_DIR)
	SPARE_CLUSTERS=5_4 SPARE_CASE_IN=$(FLOW_DIR)/final.odb SPARE_CASE_OUT=$(SPARE_CASE_DIR)/missing_cluster.odb \
	  $(OPENROAD) -no_splash -exit tests/cases/remove_spare_cluster.tcl > $(SPARE_CASE_DIR)/remove_cluster.log
	! CHECK_DB=$(SPARE_CASE_DIR)/missing_cluster.odb $(OPENROAD) -no_splash -exit scripts/check_spares.tcl \
	  > $(SPARE_CASE_DIR)/missing_cluster.log
	grep -x 'FAIL cluster 5_4 is missing' $(SPARE_CASE_DIR)/missing_cluster.log
	grep '^FAIL .* kinds over the limit of ' $(SPARE_CASE_DIR)/missing_cluster.log
	grep -qx 'check_spares: FAIL' $(SPARE_CASE_DIR)/missing_cluster.log
	SPARE_CLUSTERS='*' SPARE_CASE_IN=$(FLOW_DIR)/final.odb SPARE_CASE_OUT=$(SPARE_CASE_DIR)/no_spares.odb \
	  $(OPENROAD) -no_splash -exit tests/cases/remove_spare_cluster.tcl > $(SPARE_CASE_DIR)/remove_all.log
	! CHECK_DB=$(SPARE_CASE_DIR)/no_spares.odb SCAN_CHAINS=$(SPARE_CASE_DIR)/no_such_chains.txt \
	  $(OPENROAD) -no_splash -exit scripts/check_spares.tcl > $(SPARE_CASE_DIR)/no_chains.log
	grep '^FAIL cannot read the scan chain file ' $(SPARE_CASE_DIR)/no_chains.log
	grep -qx 'check_spares: FAIL' $(SPARE_CASE_DIR)/no_chains.log
	! CHECK_DB=$(SPARE_CASE_DIR)/no_spares.odb $(OPENROAD) -no_splash -exit scripts/check_spares.tcl \
	  > $(SPARE_CASE_DIR)/no_spares.log
	grep '^FAIL no instance in .* has the prefix ' $(SPARE_CASE_DIR)/no_spares.log
	grep -qx 'check_spares: FAIL' $(SPARE_CASE_DIR)/no_spares.log
	SPARE_CLUSTER=4_3 SPARE_CASE_IN=$(FLOW_DIR)/final.odb SPARE_CASE_OUT=$(SPARE_CASE_DIR)/leaf_load.odb \
	  $(OPENROAD) -no_splash -exit tests/cases/load_spare_leaf.tcl > $(SPARE_CASE_DIR)/load_leaf.log
	! CHECK_DB=$(SPARE_CASE_DIR)/leaf_load.odb $(OPENROAD) -no_splash -exit scripts/check_spares.tcl \
	  > $(SPARE_CASE_DIR)/leaf_load.log
	grep '^FAIL spare_4_3_flop_0/CLK is on .*, which also feeds spare_case_leaf_load/A, not a register clock' \
	  $(SPARE_CASE_DIR)/leaf_load.log
	grep -qx 'check_spares: FAIL' $(SPARE_CASE_DIR)/leaf_load.log
	rm $(SPARE_CASE_DIR)/missing_cluster.odb $(SPARE_CASE_DIR)/no_spares.odb $(SPARE_CASE_DIR)/leaf_load.odb
	@echo "spare-cases: PASS"

# the same checks on the ECO revision; floorplan and reset do not change in an ECO
eco-own-checks: eco-check-vt eco-check-clock-tree eco-scan-shift eco-check-spares

eco-check-vt: $(ECO_DIR)/final.odb
	FLOW_DIR=$(ECO_DIR) $(OPENROAD) -no_splash -exit scripts/check_vt.tcl

eco-check-clock-tree: $(ECO_DIR)/final.odb
	FLOW_DIR=$(ECO_DIR) SPEF_DIR=$(wildcard build/signoff/eco/parasitics) $(OPENROAD) -no_splash -exit scripts/check_clock_tree.tcl

eco-scan-shift: $(ECO_DIR)/final.odb
	scripts/scan_shift.sh $(ECO_DIR)/final.v $(FLOW_DIR)/scan_chains.txt build/eco_scan_shift

eco-check-spares: $(ECO_DIR)/final.odb
	FLOW_DIR=$(ECO_DIR) SCAN_CHAINS=$(FLOW_DIR)/scan_chains.txt $(OPENROAD) -no_splash -exit scripts/check_spares.tcl

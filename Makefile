SHELL := /bin/bash
CONFIG := signoff/dapitan_frm.toml
ECO_CONFIG := signoff/dapitan_frm_eco.toml
JOBS ?= 8

.PHONY: all model reference bench function early flow-checks check-floorplan reset-check ci signoff signoff-run signoff-base signoff-eco own-checks eco-own-checks check-vt check-clock-tree scan-shift eco-check-vt eco-check-clock-tree eco-scan-shift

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

# whole sign-off of both revisions from a clean checkout: the base's flow to GDS, the ECO rounds on its final
# database, the views beside the two signoff runs, then the project's own checks, of which the clock-tree check
# reads sign-off's parasitics; -k runs every check even after one fails
signoff:
	$(MAKE) gds picture
	$(MAKE) eco-revision
	$(MAKE) -j 4 -k views signoff-run
	$(MAKE) -k own-checks eco-own-checks

signoff-run: signoff-base signoff-eco

signoff-base:
	signoff run $(CONFIG) --out build/signoff/full -j $(JOBS)

signoff-eco:
	signoff run $(ECO_CONFIG) -D flow=$(FLOW_DIR) -D eco=$(ECO_DIR) --out build/signoff/eco -j $(JOBS)

own-checks: check-floorplan check-vt check-clock-tree scan-shift reset-check

check-vt: $(FLOW_DIR)/final.odb
	$(OPENROAD) -no_splash -exit scripts/check_vt.tcl

# with the parasitics that the signoff run extracted, where it has run
check-clock-tree: $(FLOW_DIR)/final.odb
	SPEF_DIR=$(wildcard build/signoff/full/parasitics) $(OPENROAD) -no_splash -exit scripts/check_clock_tree.tcl

scan-shift: $(FLOW_DIR)/final.odb
	scripts/scan_shift.sh $(FLOW_DIR)/final.v $(FLOW_DIR)/scan_chains.txt build/scan_shift

# the same checks on the ECO revision; floorplan and reset do not change in an ECO
eco-own-checks: eco-check-vt eco-check-clock-tree eco-scan-shift

eco-check-vt: $(ECO_DIR)/final.odb
	FLOW_DIR=$(ECO_DIR) $(OPENROAD) -no_splash -exit scripts/check_vt.tcl

eco-check-clock-tree: $(ECO_DIR)/final.odb
	FLOW_DIR=$(ECO_DIR) SPEF_DIR=$(wildcard build/signoff/eco/parasitics) $(OPENROAD) -no_splash -exit scripts/check_clock_tree.tcl

eco-scan-shift: $(ECO_DIR)/final.odb
	scripts/scan_shift.sh $(ECO_DIR)/final.v $(FLOW_DIR)/scan_chains.txt build/eco_scan_shift

TRIAL_DIR ?= build/trial
TRIAL_CONFIG := signoff/dapitan_frm_trial.toml
# the revision that the change goes into, and the frozen synthesis netlist
TRIAL_ECO ?= $(ECO_DIR)
TRIAL_SYNTH ?= $(FLOW_DIR)/synth.v
# registers that all hold 0 when the ID register is read (word address 0x000)
TRIAL_SELECT := u_regs.fab_addr[*]_reg
TRIAL_JOBS ?= 2
YOSYS ?= yosys
OPENROAD ?= openroad

trial_src := $(TRIAL_DIR)/src
trial_sources := $(sort $(wildcard rtl/*.sv rtl/models/*.v tb/* tests/unit/*))
trial_rtl = $$(echo $(1)/*.sv)
trial_patch = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-
trial_registers = TRIAL_OUT=$(1) TRIAL_EXPECT=$(2) TRIAL_ONLY=$(3) TRIAL_GOLD="$(4)" TRIAL_GATE="$(5)" \
  $(YOSYS) -c eco/trial/registers.tcl > $(1)/registers.log 2>&1
# the verdicts of design and bench in a sign-off report
trial_verdicts = python3 -c 'import json, sys; checks = json.load(open(sys.argv[1]))["checks"]; \
  print(" ".join(checks[name]["status"] for name in ("design", "bench")))' $(1)

.PHONY: trial trial-sources trial-bench trial-registers trial-register-cases trial-synth trial-synth-proof \
  trial-final-term trial-final-preview trial-layout trial-layout-proof trial-gds trial-signoff

# everything that runs without spares in the database
trial: trial-bench trial-registers trial-register-cases trial-synth-proof trial-final-preview

# patched copy of the sources
trial-sources: $(trial_src)/patched

$(trial_src)/patched: eco/trial/rtl.patch eco/trial/bench.patch $(trial_sources)
	rm -rf $(trial_src)
	mkdir -p $(trial_src)/tests
	cp -r rtl tb $(trial_src)/
	cp -r tests/unit $(trial_src)/tests/
	cd $(trial_src) && $(trial_patch) < $(CURDIR)/eco/trial/rtl.patch && $(trial_patch) < $(CURDIR)/eco/trial/bench.patch
	touch $@

# design.json of the patched copy, and of the frozen RTL under the patched bench
$(TRIAL_DIR)/design.json: design.json $(trial_src)/patched eco/trial/design_json.py
	python3 eco/trial/design_json.py design.json $(trial_src)/rtl $(trial_src)/tb > $@.new
	mv $@.new $@

$(TRIAL_DIR)/frozen_rtl/design.json: design.json $(trial_src)/patched eco/trial/design_json.py
	@mkdir -p $(@D)
	python3 eco/trial/design_json.py design.json rtl $(trial_src)/tb > $@.new
	mv $@.new $@

# the patched bench must fail on the frozen RTL and pass on the patched RTL
trial-bench: $(TRIAL_DIR)/bench.rpt

$(TRIAL_DIR)/bench.rpt: $(TRIAL_DIR)/design.json $(TRIAL_DIR)/frozen_rtl/design.json $(TRIAL_CONFIG)
	rm -f $@
	-signoff run $(TRIAL_CONFIG) -D trial=$(TRIAL_DIR) -D design_json=$(TRIAL_DIR)/frozen_rtl/design.json \
	  --only design,bench -j $(TRIAL_JOBS) --out $(TRIAL_DIR)/bench_frozen > $(TRIAL_DIR)/bench_frozen.log 2>&1
	signoff run $(TRIAL_CONFIG) -D trial=$(TRIAL_DIR) --only design,bench -j $(TRIAL_JOBS) \
	  --out $(TRIAL_DIR)/bench_patched > $(TRIAL_DIR)/bench_patched.log 2>&1 || { cat $(TRIAL_DIR)/bench_patched.log; exit 1; }
	test "$$($(call trial_verdicts,$(TRIAL_DIR)/bench_frozen/report.json))" = "pass fail" \
	  || { echo "the patched bench on the frozen RTL: expected design pass, bench fail"; cat $(TRIAL_DIR)/bench_frozen.log; exit 1; }
	test "$$($(call trial_verdicts,$(TRIAL_DIR)/bench_patched/report.json))" = "pass pass"
	{ echo "frozen RTL, patched bench:"; grep -E '^(PASS|FAIL) ' $(TRIAL_DIR)/bench_frozen.log; \
	  grep -h 'BENCH FAIL' $(TRIAL_DIR)/bench_frozen/bench/run.*.log | sort | uniq -c; \
	  echo "patched RTL, patched bench:"; grep -E '^(PASS|FAIL) ' $(TRIAL_DIR)/bench_patched.log; } > $@.new
	mv $@.new $@
	@cat $@

# registers whose next-state function the patch changes
trial-registers: $(TRIAL_DIR)/registers/changed_registers.txt

$(TRIAL_DIR)/registers/changed_registers.txt: $(trial_src)/patched eco/trial/registers.tcl eco/trial/registers.py
	@mkdir -p $(@D)
	$(call trial_registers,$(@D),changes,,$(call trial_rtl,rtl),$(call trial_rtl,$(trial_src)/rtl)) \
	  || { tail -20 $(@D)/registers.log; exit 1; }
	@cat $(@D)/registers.rpt | grep -v ^counterexample

# the comparison on two patches that it must refuse: one that changes no register, one that renames one
trial-register-cases: $(TRIAL_DIR)/cases/no_change/refused $(TRIAL_DIR)/cases/rename/refused

$(TRIAL_DIR)/cases/%/refused: eco/trial/cases/%.patch eco/trial/registers.tcl eco/trial/registers.py
	rm -rf $(@D)
	mkdir -p $(@D)/registers
	cp -r rtl $(@D)/
	cd $(@D) && $(trial_patch) < $(CURDIR)/$<
	! $(call trial_registers,$(@D)/registers,changes,,$(call trial_rtl,rtl),$(call trial_rtl,$(@D)/rtl))
	grep -q '^result: FAIL' $(@D)/registers/registers.rpt
	grep -qE '$(trial_case_says)' $(@D)/registers/registers.rpt
	grep -E '^result|$(trial_case_says)' $(@D)/registers/registers.rpt > $@
	@cat $@

$(TRIAL_DIR)/cases/no_change/refused: trial_case_says = the patch changes no register
$(TRIAL_DIR)/cases/rename/refused: trial_case_says = only in gold.register u_counters\.irq_status\[0\]_reg next

# the frozen synthesis netlist with the term added to the changed register's D
trial-synth: $(TRIAL_DIR)/synth.v

$(TRIAL_DIR)/synth_term.txt: $(TRIAL_SYNTH) $(TRIAL_DIR)/registers/changed_registers.txt eco/trial/term.py
	test "$$(wc -l < $(TRIAL_DIR)/registers/changed_registers.txt)" -eq 1 \
	  || { echo "the term is built for exactly one changed register"; exit 1; }
	python3 eco/trial/term.py find $(TRIAL_SYNTH) "$$(cat $(TRIAL_DIR)/registers/changed_registers.txt)" \
	  '$(TRIAL_SELECT)' > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

$(TRIAL_DIR)/synth.v: $(TRIAL_DIR)/synth_term.txt
	read -r _ register d_net net cell kind < <(grep ^chosen $<) && \
	  python3 eco/trial/term.py patch $(TRIAL_SYNTH) "$$register" "$$net" "$$cell" $@.new
	mv $@.new $@

# the changed register in the patched netlist against the patched RTL, and in the frozen netlist, which must differ
trial-synth-proof: $(TRIAL_DIR)/synth_proof/registers.rpt $(TRIAL_DIR)/synth_frozen_proof/refused

$(TRIAL_DIR)/synth_proof/registers.rpt: $(TRIAL_DIR)/synth.v eco/trial/registers.tcl eco/trial/registers.py
	@mkdir -p $(@D)
	$(call trial_registers,$(@D),equal,$(TRIAL_DIR)/registers/changed_registers.txt,$(call trial_rtl,$(trial_src)/rtl),$<) \
	  || { tail -20 $(@D)/registers.log; exit 1; }
	@grep -E '^(outputs|result)' $@

$(TRIAL_DIR)/synth_frozen_proof/refused: $(TRIAL_SYNTH) $(TRIAL_DIR)/registers/changed_registers.txt eco/trial/registers.tcl eco/trial/registers.py
	@mkdir -p $(@D)
	! $(call trial_registers,$(@D),equal,$(TRIAL_DIR)/registers/changed_registers.txt,$(call trial_rtl,$(trial_src)/rtl),$<)
	grep -q '^changed register' $(@D)/registers.rpt
	grep '^result' $(@D)/registers.rpt > $@

# the same nets in the revision's final netlist, and that netlist with the same cell added, proved against
# the patched RTL as the layout's netlist will be
trial-final-term: $(TRIAL_DIR)/final_term.txt

$(TRIAL_DIR)/final_term.txt: $(TRIAL_ECO)/final.odb $(TRIAL_DIR)/registers/changed_registers.txt eco/trial/term.py
	python3 eco/trial/term.py find $(TRIAL_ECO)/final.v "$$(cat $(TRIAL_DIR)/registers/changed_registers.txt)" \
	  '$(TRIAL_SELECT)' > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@cat $@

trial-final-preview: $(TRIAL_DIR)/final_preview/registers.rpt

$(TRIAL_DIR)/final_preview/registers.rpt: $(TRIAL_DIR)/final_term.txt eco/trial/registers.tcl eco/trial/registers.py
	@mkdir -p $(@D)
	read -r _ register d_net net cell kind < <(grep ^chosen $<) && \
	  python3 eco/trial/term.py patch $(TRIAL_ECO)/final.v "$$register" "$$net" "$$cell" $(@D)/final.v
	$(call trial_registers,$(@D),equal,$(TRIAL_DIR)/registers/changed_registers.txt,$(call trial_rtl,$(trial_src)/rtl),$(@D)/final.v) \
	  || { tail -20 $(@D)/registers.log; exit 1; }
	@grep -E '^(outputs|result)' $@

# the change on the revision's final database, from its spares
trial-layout: $(TRIAL_DIR)/final.odb

$(TRIAL_DIR)/final.odb: $(TRIAL_ECO)/final.odb $(TRIAL_DIR)/final_term.txt eco/trial/apply.tcl flow/spare_plan.tcl flow/eco_route.tcl flow/held_route.tcl flow/held_check.tcl
	rm -f $@
	read -r _ register d_net net cell kind < <(grep ^chosen $(TRIAL_DIR)/final_term.txt) && \
	  TRIAL_IN=$< TRIAL_DIR=$(TRIAL_DIR) TRIAL_REGISTER="$$register" TRIAL_D_NET="$$d_net" TRIAL_TERM_NET="$$net" \
	  TRIAL_SPARE_KIND="$$kind" /usr/bin/time -f "%e s %M kB" -o $(TRIAL_DIR)/apply.time \
	  $(OPENROAD) -no_splash -exit eco/trial/apply.tcl > $(TRIAL_DIR)/apply.log 2>&1 \
	  || { rm -f $@; tail -20 $(TRIAL_DIR)/apply.log; exit 1; }

# the layout's netlist against the patched RTL
trial-layout-proof: $(TRIAL_DIR)/layout_proof/registers.rpt

$(TRIAL_DIR)/layout_proof/registers.rpt: $(TRIAL_DIR)/final.odb eco/trial/registers.tcl eco/trial/registers.py
	@mkdir -p $(@D)
	$(call trial_registers,$(@D),equal,$(TRIAL_DIR)/registers/changed_registers.txt,$(call trial_rtl,$(trial_src)/rtl),$(TRIAL_DIR)/final.v) \
	  || { tail -20 $(@D)/registers.log; exit 1; }
	@grep -E '^(outputs|result)' $@

trial-gds: $(TRIAL_DIR)/final.gds

$(TRIAL_DIR)/final.gds: $(TRIAL_DIR)/final.odb flow/gds.sh
	FLOW_DIR=$(TRIAL_DIR) flow/gds.sh > $(TRIAL_DIR)/gds.log 2>&1 || { tail -20 $(TRIAL_DIR)/gds.log; exit 1; }

trial-signoff: $(TRIAL_DIR)/final.gds $(TRIAL_DIR)/layout_proof/registers.rpt $(TRIAL_DIR)/synth.v $(TRIAL_DIR)/design.json
	signoff run $(TRIAL_CONFIG) -D eco=$(TRIAL_ECO) -D trial=$(TRIAL_DIR) --out $(TRIAL_DIR)/signoff -j $(JOBS)

ECO_DIR ?= build/eco
ECO_BASE ?= $(FLOW_DIR)/final.odb
ECO_PERIOD ?= 890
# empty: each round extracts its input database in a session of its own; else round 1 reads the base's
# SS.spef, TT.spef and FF.spef from there, such as a sign-off run's parasitics
ECO_SPEF_DIR ?=
# routing repeats exactly only at one thread count
override ECO_THREADS := 12
OPENROAD ?= openroad

eco_rounds := $(sort $(patsubst eco/round%.tcl,%,$(wildcard eco/round*.tcl)))
eco_chain := base $(addprefix round,$(eco_rounds))
eco_last := round$(lastword $(eco_rounds))
eco_middle := $(filter-out $(lastword $(eco_rounds)),$(eco_rounds))
eco_inputs = eco/session.tcl eco/paths.tcl flow/eco_route.tcl flow/held_route.tcl flow/held_check.tcl flow/extract.tcl flow/settings.tcl flow/corners.tcl flow/rvt.tcl flow/extract.tcl constraints/func.sdc

.PHONY: eco-revision eco-rounds eco-views views $(addprefix eco-round,$(eco_rounds)) \
  eco-round-signoffs $(addprefix eco-signoff-round,$(eco_middle)) eco-round-records eco-record-cases

eco-revision: $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds
eco-rounds: $(foreach round,$(eco_rounds),$(ECO_DIR)/round$(round).check)

define eco_hash
	@mkdir -p $(ECO_DIR)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# the base's final database is copied, and no round reads or writes the flow's folder
$(ECO_DIR)/base.hash: $(ECO_BASE) FORCE
	$(call eco_hash,$(ECO_BASE))

$(ECO_DIR)/base.odb: $(ECO_DIR)/base.hash
	cp $(ECO_BASE) $@

# round N starts from round N-1's database (round 1 from the base's copy), and its check compares the two;
# a round that leaves a globally routed database is routed and timed again in sessions of their own
define eco_round
eco-round$(1): $(ECO_DIR)/round$(1).check

$(ECO_DIR)/round$(1).hash: $(ECO_DIR)/$(2).odb $(if $(filter-out base,$(2)),$(ECO_DIR)/$(2).check) FORCE
	$$(call eco_hash,eco/round$(1).tcl $(eco_inputs) $(call eco_route_inputs,$(1)) $(ECO_DIR)/$(2).odb $(3),$(ECO_PERIOD) $(ECO_THREADS) $(3))

$(ECO_DIR)/round$(1).odb: $(ECO_DIR)/round$(1).hash
	rm -f $$@ $(ECO_DIR)/round$(1)_grouted.odb $(ECO_DIR)/round$(1)_route.log $(ECO_DIR)/round$(1)_after.log
	ECO_IN=$(ECO_DIR)/$(2).odb ECO_OUT=$$@ ECO_BASE_DB=$(ECO_DIR)/base.odb ECO_PERIOD=$(ECO_PERIOD) $(if $(3),ECO_SPEF_DIR=$(ECO_SPEF_DIR)) FLOW_THREADS=$(ECO_THREADS) \
	  /usr/bin/time -f "%e s %M kB" -o $(ECO_DIR)/round$(1).time $(OPENROAD) -no_splash -exit eco/round$(1).tcl \
	  > $(ECO_DIR)/round$(1).log 2>&1 || { rm -f $$@; tail -20 $(ECO_DIR)/round$(1).log; exit 1; }
	if [ -f $(ECO_DIR)/round$(1)_grouted.odb ]; then \
	  ECO_IN=$(ECO_DIR)/round$(1)_grouted.odb ECO_OUT=$$@ FLOW_THREADS=$(ECO_THREADS) \
	    /usr/bin/time -f "%e s %M kB" -o $(ECO_DIR)/round$(1)_route.time $(OPENROAD) -no_splash -exit eco/reroute.tcl \
	    > $(ECO_DIR)/round$(1)_route.log 2>&1 || { rm -f $$@; tail -20 $(ECO_DIR)/round$(1)_route.log; exit 1; }; \
	  ECO_IN=$$@ ECO_OUT=$(ECO_DIR)/round$(1)_after ECO_PERIOD=$(ECO_PERIOD) ECO_BEFORE_FIGURES=$(ECO_DIR)/round$(1)_before.txt \
	    FLOW_THREADS=$(ECO_THREADS) $(OPENROAD) -no_splash -exit eco/after.tcl \
	    > $(ECO_DIR)/round$(1)_after.log 2>&1 || { rm -f $$@; tail -20 $(ECO_DIR)/round$(1)_after.log; exit 1; }; \
	  rm $(ECO_DIR)/round$(1)_grouted.odb; \
	fi
	test -f $$@

$(ECO_DIR)/round$(1).check: $(ECO_DIR)/round$(1).odb scripts/check_eco_round.tcl
	ECO_BASE_DB=$(ECO_DIR)/base.odb ECO_BEFORE=$(ECO_DIR)/$(2).odb ECO_AFTER=$$< $(OPENROAD) -no_splash -exit scripts/check_eco_round.tcl \
	  > $$@.log 2>&1 || { cat $$@.log; exit 1; }
	mv $$@.log $$@
	@cat $$@
endef
# the separate route and timing sessions are inputs of the rounds that leave a globally routed database
eco_route_inputs = $(if $(shell grep -l _grouted.odb eco/round$(1).tcl),eco/reroute.tcl eco/after.tcl)
# only round 1 reads parasitics from elsewhere, since each later round starts from rerouted wires
eco_spefs = $(if $(and $(ECO_SPEF_DIR),$(filter 1,$(1))),$(wildcard $(ECO_SPEF_DIR)/*.spef))
$(foreach round,$(eco_rounds),$(eval $(call eco_round,$(round),$(word $(round),$(eco_chain)),$(call eco_spefs,$(round)))))

# a round's database, once its check has passed, finished into folder $(1) with its GDS: the last round's into
# the revision's own folder, every other round's into a folder of its own for its sign-off
define eco_layout
$(1)/final.odb: $(ECO_DIR)/$(2).check eco/finish.tcl
	@mkdir -p $(1)
	ECO_IN=$(ECO_DIR)/$(2).odb ECO_DIR=$(1) $(OPENROAD) -no_splash -exit eco/finish.tcl \
	  > $(1)/finish.log 2>&1 || { rm -f $$@; tail -20 $(1)/finish.log; exit 1; }

$(1)/final.gds: $(1)/final.odb flow/gds.sh
	FLOW_DIR=$(1) flow/gds.sh > $(1)/gds.log 2>&1 || { tail -20 $(1)/gds.log; exit 1; }
endef
$(eval $(call eco_layout,$(ECO_DIR),$(eco_last)))
$(foreach round,$(eco_middle),$(eval $(call eco_layout,$(ECO_DIR)/round$(round),round$(round))))

# whole sign-off of every round but the last, whose run is the revision's own (signoff-eco)
# A round before the last may still miss setup at 890 ps, so its FAIL verdict is left for the record and
# make goes on. A run that stopped or left no sound report.json fails the target. Each run carries the round in
# its name, so --record writes a row of its own in runs/signoff.csv.
eco-round-signoffs: $(addprefix eco-signoff-round,$(eco_middle))

define eco_round_signoff
eco-signoff-round$(1): $(ECO_DIR)/round$(1)/final.odb $(ECO_DIR)/round$(1)/final.gds $(ECO_DIR)/base.odb
	rm -f build/signoff/eco_round$(1)/report.json
	signoff run $(ECO_CONFIG) -D flow=$(FLOW_DIR) -D eco=$(ECO_DIR) -D layout=$(ECO_DIR)/round$(1) -D stage=-round$(1) \
	  --out build/signoff/eco_round$(1) -j $(JOBS) $(SIGNOFF_FLAGS) || [ $$$$? -eq 1 ]
	python3 scripts/eco_round_records.py run build/signoff/eco_round$(1)
endef
$(foreach round,$(eco_middle),$(eval $(call eco_round_signoff,$(round))))

# record of the rounds
eco_round_log = $(ECO_DIR)/round$(1)$(if $(call eco_route_inputs,$(1)),_after).log
eco_round_run = build/signoff/eco$(if $(filter-out $(lastword $(eco_rounds)),$(1)),_round$(1))
eco-round-records:
	python3 scripts/eco_round_records.py table $(foreach round,$(eco_rounds),\
	  $(round) $(ECO_DIR)/round$(round).check $(call eco_round_log,$(round)) $(call eco_round_run,$(round))) \
	  > runs/eco_round_records.rst.new || { rm -f runs/eco_round_records.rst.new; exit 1; }
	mv runs/eco_round_records.rst.new runs/eco_round_records.rst

# the record on small cases: two rounds that it reads (the first misses setup and the record check), then a
# missing report, a report cut short, a run that was not whole, a verdict that it does not know, a check that
# could not run and a missing round log, which it must refuse
record_case = tests/cases/eco_round_records
eco-record-cases:
	@mkdir -p $(addprefix build/eco_record_cases/,cut partial verdict broken)
	python3 scripts/eco_round_records.py table 1 $(record_case)/round1.check $(record_case)/round1.log $(record_case)/round1 \
	  2 $(record_case)/round2.check $(record_case)/round2_after.log $(record_case)/round2 > build/eco_record_cases/good.rst
	grep -qx '     - 12 of at most 30' build/eco_record_cases/good.rst
	grep -qx '     - -8.34' build/eco_record_cases/good.rst
	grep -qx '     - 1.69% (17 of 1,001)' build/eco_record_cases/good.rst
	grep -qx '     - FAIL' build/eco_record_cases/good.rst
	grep -q '^       \* ``record fail, ' build/eco_record_cases/good.rst
	python3 scripts/eco_round_records.py run $(record_case)/round1 > build/eco_record_cases/run.txt
	grep -qx '$(record_case)/round1: SIGNOFF FAIL' build/eco_record_cases/run.txt
	! python3 scripts/eco_round_records.py run build/eco_record_cases/no_such_run
	head -c 400 $(record_case)/round2/report.json > build/eco_record_cases/cut/report.json
	! python3 scripts/eco_round_records.py run build/eco_record_cases/cut
	sed 's/"not_run": \[\]/"not_run": ["drc"]/; s/"verdict": "PASS"/"verdict": "FAIL"/' $(record_case)/round2/report.json \
	  > build/eco_record_cases/partial/report.json
	! python3 scripts/eco_round_records.py run build/eco_record_cases/partial
	sed 's/"verdict": "PASS"/"verdict": "Pass"/' $(record_case)/round2/report.json > build/eco_record_cases/verdict/report.json
	! python3 scripts/eco_round_records.py run build/eco_record_cases/verdict
	sed '0,/"status": "pass"/s//"status": "error"/' $(record_case)/round2/report.json > build/eco_record_cases/broken/report.json
	! python3 scripts/eco_round_records.py run build/eco_record_cases/broken
	! python3 scripts/eco_round_records.py table 1 $(record_case)/round1.check $(record_case)/no_such.log $(record_case)/round1
	@echo "eco-record-cases: PASS"

# hand-off views of both revisions
eco-views: $(call view_files,$(ECO_DIR))
$(eval $(call view_rules,$(ECO_DIR),$(ECO_PERIOD)))
views: base-views eco-views

# nets whose wiring differs between the base's and the ECO revision's final DEF, split into those that the
# rounds routed again (from their logs) and those that the detailed router changed beside them
.PHONY: eco-rerouted rerouted-cases
eco-rerouted: $(ECO_DIR)/rerouted_nets.rpt

$(ECO_DIR)/rerouted_nets.rpt: $(ECO_DIR)/final.odb $(FLOW_DIR)/final.odb scripts/rerouted_nets.py
	python3 scripts/rerouted_nets.py $(FLOW_DIR)/final.def $(ECO_DIR)/final.def \
	  $(foreach round,$(eco_rounds),$(wildcard $(ECO_DIR)/round$(round).log $(ECO_DIR)/round$(round)_route.log)) \
	  > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@
	@head -11 $@

# the report on small cases: two that it reads (the second names a net by the held route's 'repaired' line),
# and three that it must refuse (a net entry without its ';',
# a round log that names a net that neither file has, a missing log)
rerouted-cases:
	@mkdir -p build/rerouted_cases
	python3 scripts/rerouted_nets.py tests/cases/rerouted_nets/before.def tests/cases/rerouted_nets/after.def \
	  tests/cases/rerouted_nets/round.log > build/rerouted_cases/good.rpt
	grep -qx 'routed by a round	a' build/rerouted_cases/good.rpt
	grep -qx 'taper flags only	clk_leaf' build/rerouted_cases/good.rpt
	grep -qx 'clock, non-default rule	clk_trunk' build/rerouted_cases/good.rpt
	python3 scripts/rerouted_nets.py tests/cases/rerouted_nets/before.def tests/cases/rerouted_nets/after.def \
	  tests/cases/rerouted_nets/repaired.log > build/rerouted_cases/repaired.rpt
	grep -qx 'routed by a round	a' build/rerouted_cases/repaired.rpt
	sed 's/( 500 200 ) ( 800 \* ) ;/( 500 200 ) ( 800 * )/' tests/cases/rerouted_nets/after.def > build/rerouted_cases/broken.def
	! python3 scripts/rerouted_nets.py tests/cases/rerouted_nets/before.def build/rerouted_cases/broken.def
	! python3 scripts/rerouted_nets.py tests/cases/rerouted_nets/before.def tests/cases/rerouted_nets/after.def \
	  tests/cases/rerouted_nets/unknown_net.log
	! python3 scripts/rerouted_nets.py tests/cases/rerouted_nets/before.def tests/cases/rerouted_nets/after.def \
	  build/rerouted_cases/no_such.log
	@echo "rerouted-cases: PASS"

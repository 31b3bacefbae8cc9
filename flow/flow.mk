FLOW_DIR ?= build/flow
# results repeat exactly only at one thread count, which every stage hash carries
override FLOW_THREADS := 12
CORE_PERIOD ?= 925
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
YOSYS ?= yosys
OPENROAD ?= openroad
export FLOW_DIR FLOW_THREADS CORE_PERIOD RTL_FILES
export TMPDIR = /tmp

# each stage's wall time and peak memory go to STAGE.time beside its log
openroad_run = /usr/bin/time -f "%e s %M kB" -o $(FLOW_DIR)/$(2).time $(OPENROAD) -no_splash -exit $(1) > $(FLOW_DIR)/$(2).log 2>&1 || { tail -20 $(FLOW_DIR)/$(2).log; exit 1; }

# A stage reruns when the content of its inputs or a setting that it reads changes. Each hash file is
# rewritten only when its hash changes, so its date moves only then.
define content_hash
	@mkdir -p $(FLOW_DIR)
	@{ echo "$(2)"; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

stage_inputs = flow/settings.tcl constraints/func.sdc

.PHONY: synth floorplan macros pins pdn taps scan global place stitch cts grt route repair eco spares finish base-without-spares gds picture check-floorplan FORCE

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
macros: $(FLOW_DIR)/macros.odb
pins: $(FLOW_DIR)/pins.odb
pdn: $(FLOW_DIR)/pdn.odb
taps: $(FLOW_DIR)/taps.odb
scan: $(FLOW_DIR)/scan.odb
global: $(FLOW_DIR)/global.odb
place: $(FLOW_DIR)/placed.odb $(FLOW_DIR)/place.rpt $(FLOW_DIR)/placed.png
stitch: $(FLOW_DIR)/stitched.odb
cts: $(FLOW_DIR)/cts.odb
grt: $(FLOW_DIR)/grouted.odb
route: $(FLOW_DIR)/routed.odb
repair: $(FLOW_DIR)/repaired.odb
eco: $(FLOW_DIR)/eco.odb
spares: $(FLOW_DIR)/spares.odb
finish: $(FLOW_DIR)/final.odb
base-without-spares: $(FLOW_DIR)/base_without_spares.odb
gds: $(FLOW_DIR)/final.gds
picture: $(FLOW_DIR)/final.png $(FLOW_DIR)/floorplan.png

$(FLOW_DIR)/synth.hash: FORCE
	$(call content_hash,flow/synth.tcl $(RTL_FILES),$(CORE_PERIOD) $(RTL_FILES))

$(FLOW_DIR)/synth.v: $(FLOW_DIR)/synth.hash
	DESIGN_TOP=dapitan_frm OUT_DIR=$(FLOW_DIR) /usr/bin/time -f "%e s %M kB" -o $(FLOW_DIR)/synth.time $(YOSYS) -c flow/synth.tcl > $(FLOW_DIR)/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth.log; exit 1; }

$(FLOW_DIR)/floorplan.hash: $(FLOW_DIR)/synth.v FORCE
	$(call content_hash,flow/floorplan.tcl $(stage_inputs) $<)

$(FLOW_DIR)/macros.hash: $(FLOW_DIR)/floorplan.odb FORCE
	$(call content_hash,flow/macros.tcl $(stage_inputs) $<)

$(FLOW_DIR)/pins.hash: $(FLOW_DIR)/macros.odb FORCE
	$(call content_hash,flow/pins.tcl $(stage_inputs) $<)

$(FLOW_DIR)/pdn.hash: $(FLOW_DIR)/taps.odb FORCE
	$(call content_hash,flow/pdn.tcl $(stage_inputs) $<)

$(FLOW_DIR)/taps.hash: $(FLOW_DIR)/pins.odb FORCE
	$(call content_hash,flow/taps.tcl $(stage_inputs) $<)

$(FLOW_DIR)/scan.hash: $(FLOW_DIR)/pdn.odb FORCE
	$(call content_hash,flow/scan.tcl $(stage_inputs) $<)

$(FLOW_DIR)/global.hash: $(FLOW_DIR)/scan.odb FORCE
	$(call content_hash,flow/global.tcl $(stage_inputs) $<,$(FLOW_THREADS))

$(FLOW_DIR)/place.hash: $(FLOW_DIR)/global.odb FORCE
	$(call content_hash,flow/place.tcl $(stage_inputs) $<,$(FLOW_THREADS))

$(FLOW_DIR)/stitch.hash: $(FLOW_DIR)/placed.odb FORCE
	$(call content_hash,flow/stitch.tcl $(stage_inputs) $(RTL_FILES) $<)

$(FLOW_DIR)/cts.hash: $(FLOW_DIR)/stitched.odb FORCE
	$(call content_hash,flow/cts.tcl flow/corners.tcl $(stage_inputs) $<,$(FLOW_THREADS))

$(FLOW_DIR)/grt.hash: $(FLOW_DIR)/cts.odb FORCE
	$(call content_hash,flow/grt.tcl flow/corners.tcl $(stage_inputs) $<,$(FLOW_THREADS))

$(FLOW_DIR)/drt.hash: $(FLOW_DIR)/grouted.odb FORCE
	$(call content_hash,flow/drt.tcl flow/corners.tcl $(stage_inputs) $<,$(FLOW_THREADS))

$(FLOW_DIR)/repair.hash: $(FLOW_DIR)/routed.odb FORCE
	$(call content_hash,flow/repair.tcl flow/extract.tcl flow/corners.tcl flow/rvt.tcl $(stage_inputs) $<,$(FLOW_THREADS))

# the eco stage takes its clock from CORE_PERIOD, which the later timing rounds tighten
$(FLOW_DIR)/eco.hash: $(FLOW_DIR)/repaired.odb FORCE
	$(call content_hash,flow/eco.tcl flow/eco_route.tcl flow/held_route.tcl flow/held_check.tcl flow/extract.tcl flow/corners.tcl flow/rvt.tcl $(stage_inputs) $<,$(FLOW_THREADS) $(CORE_PERIOD))

# the spares stage times the base at CORE_PERIOD before and after the spares go in
$(FLOW_DIR)/spares.hash: $(FLOW_DIR)/eco.odb FORCE
	$(call content_hash,flow/spares.tcl flow/spare_plan.tcl flow/eco_route.tcl flow/held_route.tcl flow/held_check.tcl eco/paths.tcl flow/extract.tcl flow/corners.tcl flow/rvt.tcl $(stage_inputs) $<,$(FLOW_THREADS) $(CORE_PERIOD))

$(FLOW_DIR)/finish.hash: $(FLOW_DIR)/spares.odb FORCE
	$(call content_hash,flow/finish.tcl $(stage_inputs) $<)

$(FLOW_DIR)/base_without_spares.hash: $(FLOW_DIR)/eco.odb FORCE
	$(call content_hash,flow/finish.tcl $(stage_inputs) $<)

$(FLOW_DIR)/gds.hash: $(FLOW_DIR)/final.odb FORCE
	$(call content_hash,flow/gds.sh $(FLOW_DIR)/final.def)

$(FLOW_DIR)/report.hash: $(FLOW_DIR)/placed.odb FORCE
	$(call content_hash,flow/report.tcl $(stage_inputs) $<)

$(FLOW_DIR)/picture.hash: $(FLOW_DIR)/placed.odb FORCE
	$(call content_hash,flow/picture.tcl flow/picture.py flow/settings.tcl $<)

$(FLOW_DIR)/floorplan.odb: $(FLOW_DIR)/floorplan.hash
	$(call openroad_run,flow/floorplan.tcl,floorplan)

$(FLOW_DIR)/macros.odb: $(FLOW_DIR)/macros.hash
	$(call openroad_run,flow/macros.tcl,macros)

$(FLOW_DIR)/pins.odb: $(FLOW_DIR)/pins.hash
	$(call openroad_run,flow/pins.tcl,pins)

$(FLOW_DIR)/pdn.odb: $(FLOW_DIR)/pdn.hash
	$(call openroad_run,flow/pdn.tcl,pdn)

$(FLOW_DIR)/taps.odb: $(FLOW_DIR)/taps.hash
	$(call openroad_run,flow/taps.tcl,taps)

$(FLOW_DIR)/scan.odb: $(FLOW_DIR)/scan.hash
	$(call openroad_run,flow/scan.tcl,scan)

$(FLOW_DIR)/global.odb: $(FLOW_DIR)/global.hash
	$(call openroad_run,flow/global.tcl,global)

$(FLOW_DIR)/placed.odb: $(FLOW_DIR)/place.hash
	$(call openroad_run,flow/place.tcl,place)

$(FLOW_DIR)/stitched.odb: $(FLOW_DIR)/stitch.hash
	$(call openroad_run,flow/stitch.tcl,stitch)

$(FLOW_DIR)/cts.odb: $(FLOW_DIR)/cts.hash
	$(call openroad_run,flow/cts.tcl,cts)

$(FLOW_DIR)/grouted.odb: $(FLOW_DIR)/grt.hash
	$(call openroad_run,flow/grt.tcl,grt)

$(FLOW_DIR)/routed.odb: $(FLOW_DIR)/drt.hash
	$(call openroad_run,flow/drt.tcl,drt)

$(FLOW_DIR)/repaired.odb: $(FLOW_DIR)/repair.hash
	$(call openroad_run,flow/repair.tcl,repair)

$(FLOW_DIR)/eco.odb: $(FLOW_DIR)/eco.hash
	$(call openroad_run,flow/eco.tcl,eco)

$(FLOW_DIR)/spares.odb: $(FLOW_DIR)/spares.hash
	$(call openroad_run,flow/spares.tcl,spares)

$(FLOW_DIR)/final.odb: $(FLOW_DIR)/finish.hash
	$(call openroad_run,flow/finish.tcl,finish)

# release 1.0's base, the eco stage's database filled without spares, against which the base's frozen check
# compares the final database
$(FLOW_DIR)/base_without_spares.odb: $(FLOW_DIR)/base_without_spares.hash
	FINISH_WITHOUT_SPARES=1 $(call openroad_run,flow/finish.tcl,base_without_spares)

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/gds.hash
	flow/gds.sh > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

PYTHON_EXE ?= python3

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.gds flow/layout_picture.py
	$(PYTHON_EXE) flow/layout_picture.py $@

# the finish stage writes final.def beside final.odb
$(FLOW_DIR)/floorplan.png: $(FLOW_DIR)/final.odb flow/floorplan_picture.py
	$(PYTHON_EXE) flow/floorplan_picture.py $(FLOW_DIR)/final.def $@

$(FLOW_DIR)/place.rpt: $(FLOW_DIR)/report.hash
	$(call openroad_run,flow/report.tcl,report)

# the gui can't write images off screen here, so the picture is drawn from the DEF
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/picture.hash
	$(call openroad_run,flow/picture.tcl,picture)
	python3 flow/picture.py

check-floorplan: $(FLOW_DIR)/placed.odb
	$(call openroad_run,scripts/check_floorplan.tcl,check_floorplan)
	@cat $(FLOW_DIR)/check_floorplan.rpt

# hand-off views of one revision, from the final database in folder $(1) with core_clk at $(2) ps
view_corners = ss tt ff
view_modes = func shift
view_files = $(1)/final.gds $(1)/views/dapitan_frm.lef $(foreach mode,$(view_modes),$(1)/views/dapitan_frm_$(mode).sdc) \
  $(foreach corner,$(view_corners),$(1)/views/dapitan_frm_$(corner).lib)
view_run = FLOW_DIR=$(1) CORE_PERIOD=$(2) /usr/bin/time -f "%e s %M kB" -o $(1)/$(4).time $(OPENROAD) -no_splash -exit $(3) \
  > $(1)/$(4).log 2>&1 || { tail -20 $(1)/$(4).log; exit 1; }

define view_rules
# views.tcl writes the SPEF and netlists ahead of the LEF, so the LEF stands for all of them
$(1)/views.hash: $(1)/final.odb FORCE
	$$(call content_hash,flow/views.tcl flow/settings.tcl $$<)

$(1)/views/dapitan_frm.lef: $(1)/views.hash
	$$(call view_run,$(1),$(2),flow/views.tcl,views)

$(foreach mode,$(view_modes),$(1)/views_$(mode).hash): $(1)/views_%.hash: $(1)/views/dapitan_frm.lef FORCE
	$$(call content_hash,flow/views_sdc.tcl flow/settings.tcl constraints/$$*.sdc $(1)/views.hash,$(2))

$(foreach corner,$(view_corners),$(1)/views_$(corner).hash): $(1)/views_%.hash: $(1)/views/dapitan_frm.lef FORCE
	$$(call content_hash,flow/views_lib.tcl flow/corners.tcl $(stage_inputs) $(1)/views.hash,$$* $(2))

$(foreach mode,$(view_modes),$(1)/views/dapitan_frm_$(mode).sdc): $(1)/views/dapitan_frm_%.sdc: $(1)/views_%.hash
	VIEW_MODE=$$* $$(call view_run,$(1),$(2),flow/views_sdc.tcl,views_$$*)

$(foreach corner,$(view_corners),$(1)/views/dapitan_frm_$(corner).lib): $(1)/views/dapitan_frm_%.lib: $(1)/views_%.hash
	VIEW_CORNER=$$* $$(call view_run,$(1),$(2),flow/views_lib.tcl,views_$$*)
endef

.PHONY: base-views
base-views: $(call view_files,$(FLOW_DIR))
$(eval $(call view_rules,$(FLOW_DIR),$(CORE_PERIOD)))

FORCE:

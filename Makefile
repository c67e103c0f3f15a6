TOP := ldpc_decoder
BUILD_DIR ?= build/layout
ECO_LAYOUT := build/eco/layout

# the ECO's layout ends in stages of its own, which the checks of a final layout take with BUILD_DIR=$(ECO_LAYOUT)
# and are signed off by the ECO's configuration, with release 1.1's views committed under views/1.1
ifeq ($(BUILD_DIR),$(ECO_LAYOUT))
FINAL_STAGE ?= 8_eco_finish
GLOBAL_ROUTE_DB ?= $(ECO_LAYOUT)/9_eco_global_route.odb
SIM_DIR ?= $(ECO_LAYOUT)/sim
SIGNOFF_CONFIG ?= ldpc_decoder_eco
SIGNOFF_INPUTS = $(ECO_NETLIST) eco-frozen-check
COMMITTED_VIEWS ?= views/1.1
PORT_TIMING_DOC ?= doc/port_timing_1.1.rst
VIEWS_SCRIPT ?= flow/eco_views.tcl
VIEWS_SPEF_RULE = 1
endif
# release 2.0 is laid out from its own synthesis by release 1.0's stages, with its settings in flow/dual_settings.tcl;
# DERIVATIVE=dual names it where the layout folder is a copy, as in the sign-off's faults
DUAL_LAYOUT := build/dual/layout
ifeq ($(BUILD_DIR),$(DUAL_LAYOUT))
DERIVATIVE ?= dual
endif
ifeq ($(DERIVATIVE),dual)
# set outright, since a parent make exports release 1.0's netlist and empty settings
FLOW_SETTINGS := flow/dual_settings.tcl
NETLIST := build/dual/synth/$(TOP).v
SYNTH_DIR := build/dual/synth
SIM_DIR := $(BUILD_DIR)/sim
SIGNOFF_CONFIG := ldpc_decoder_dual
COMMITTED_VIEWS := views/2.0
PORT_TIMING_DOC := doc/port_timing_2.0.rst
PIN_DOCS := doc/pins_2.0.csv doc/pin_groups_2.0.rst doc/outline_2.0.rst
# the views read the parasitics of sign-off's extraction, as release 1.1's do
VIEWS_SCRIPT := flow/eco_views.tcl
VIEWS_SPEF_RULE = 1
endif
# release 2.1, the speed grade of release 2.0: its copy and outline at a core clock of 833 ps, laid out from its own
# synthesis with the settings of flow/dual_settings.tcl and then flow/fast_settings.tcl, and SLVT cells swapped in
FAST_LAYOUT := build/fast/layout
ifeq ($(BUILD_DIR),$(FAST_LAYOUT))
DERIVATIVE ?= fast
endif
ifeq ($(DERIVATIVE),fast)
FLOW_SETTINGS := flow/dual_settings.tcl flow/fast_settings.tcl
NETLIST := build/fast/synth/$(TOP).v
SYNTH_DIR := build/fast/synth
SIM_DIR := $(BUILD_DIR)/sim
SIGNOFF_CONFIG := ldpc_decoder_fast
COMMITTED_VIEWS := views/2.1
PORT_TIMING_DOC := doc/port_timing_2.1.rst
# the pins are release 2.0's, and the pin check holds the layout to release 2.0's tables
PIN_DOCS := doc/pins_2.0.csv doc/pin_groups_2.0.rst doc/outline_2.0.rst
VIEWS_SCRIPT := flow/eco_views.tcl
VIEWS_SPEF_RULE = 1
FUNC_SDC := constraints/func_fast.sdc
VT_LIST := LVT RVT SLVT
# the pins take release 2.0's places from its hand-off LEF
STAGE_SCRIPT_3_pins := flow/held_pins.tcl
STAGE_INPUTS_3_pins := views/2.0/ldpc_decoder.lef
endif
# release 2.2, release 2.1 laid out again from its synthesis with islands of spare cells, which a stage of its own adds
# after global placement, with the settings of flow/spare_settings.tcl on top of release 2.1's; release 2.3 takes the
# same settings on its own copy (below)
SPARE_LAYOUT := build/spare/layout
ifeq ($(BUILD_DIR),$(SPARE_LAYOUT))
DERIVATIVE ?= spare
endif
READY_FAST_LAYOUT := build/ready_fast/layout
ifeq ($(BUILD_DIR),$(READY_FAST_LAYOUT))
DERIVATIVE ?= ready_fast
endif
SPARE_DERIVATIVES := spare ready_fast
ifneq ($(filter $(SPARE_DERIVATIVES),$(DERIVATIVE)),)
FLOW_SETTINGS := flow/dual_settings.tcl flow/fast_settings.tcl flow/spare_settings.tcl flow/reset_bounds.tcl
NETLIST := build/fast/synth/$(TOP).v
SYNTH_DIR := build/fast/synth
SIM_DIR := $(BUILD_DIR)/sim
SIGNOFF_CONFIG := ldpc_decoder_spare
COMMITTED_VIEWS := views/2.2
PORT_TIMING_DOC := doc/port_timing_2.2.rst
PIN_DOCS := doc/pins_2.0.csv doc/pin_groups_2.0.rst doc/outline_2.0.rst
VIEWS_SCRIPT := flow/release_views.tcl
VIEWS_SPEF_RULE = 1
FUNC_SDC := constraints/func_fast.sdc
VT_LIST := LVT RVT SLVT
STAGE_SCRIPT_3_pins := flow/held_pins.tcl
STAGE_INPUTS_3_pins := views/2.0/ldpc_decoder.lef
STAGE_INPUTS_7_scan_stitch := $(BUILD_DIR)/6_spares.odb
endif
# release 1.2, release 1.1's copy with the patches of ready/ (ahb_hreadyout high through a fabric reset), laid out
# from its own synthesis by release 1.0's stages in release 1.0's outline and pins
READY_LAYOUT := build/ready/layout
ifeq ($(BUILD_DIR),$(READY_LAYOUT))
DERIVATIVE ?= ready
endif
ifeq ($(DERIVATIVE),ready)
FLOW_SETTINGS := flow/ready_settings.tcl flow/reset_bounds.tcl
NETLIST := build/ready/synth/$(TOP).v
SYNTH_DIR := build/ready/synth
SIM_DIR := $(BUILD_DIR)/sim
SIGNOFF_CONFIG := ldpc_decoder_ready
COMMITTED_VIEWS := views/1.2
PORT_TIMING_DOC := doc/port_timing_1.2.rst
VIEWS_SCRIPT := flow/release_views.tcl
VIEWS_SPEF_RULE = 1
STAGE_SCRIPT_3_pins := flow/held_pins.tcl
STAGE_INPUTS_3_pins := views/1.1/ldpc_decoder.lef
endif
# release 2.3, release 2.2's layout flow with spare islands on release 2.1's copy with the patches of ready/
ifeq ($(DERIVATIVE),ready_fast)
NETLIST := build/ready_fast/synth/$(TOP).v
SYNTH_DIR := build/ready_fast/synth
SIGNOFF_CONFIG := ldpc_decoder_ready_fast
COMMITTED_VIEWS := views/2.3
PORT_TIMING_DOC := doc/port_timing_2.3.rst
endif
# the layouts whose reset inputs are timed on both sides by the reset check
RESET_TIMED := spare ready ready_fast
READY_IN_RESET := ready ready_fast
# the metal-only trial on a copy of release 2.2's final layout, which is not released
METAL_LAYOUT := build/spare/metal
ifeq ($(BUILD_DIR),$(METAL_LAYOUT))
FINAL_STAGE ?= 15_metal_change
endif
FINAL_STAGE ?= 14_finish
GLOBAL_ROUTE_DB ?= $(BUILD_DIR)/11_global_route.odb
SIGNOFF_CONFIG ?= ldpc_decoder
SIGNOFF_INPUTS = $(NETLIST)
COMMITTED_VIEWS ?= views
VIEWS_SCRIPT ?= flow/views.tcl
PORT_TIMING_DOC ?= doc/port_timing.rst
PIN_DOCS ?= doc/pins.csv doc/pin_groups.rst doc/outline.rst
SYNTH_DIR ?= build/synth
FUNC_SDC ?= constraints/func.sdc
MACROS := fakeregfile_64x64 fakeram_256x128

include tools/tools.mk
include tools/checks.mk

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null)
NETLIST ?= $(SYNTH_DIR)/$(TOP).v
VT_LIST ?= $(SYNTH_VT)
FLOW_SETTINGS ?=
export BUILD_DIR THREADS VT_LIST NETLIST PNR_HOOKS FLOW_SETTINGS

PICTURE_WIDTH ?= 480
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: test ci model-test unit-test bench-check eco-bench-check early scan-flush xprop layout-targets synth floorplan place cts route eco finish gds views picture signoff check-floorplan trial-route congestion equiv clean FORCE
.DELETE_ON_ERROR:

synth: $(NETLIST)
floorplan: $(BUILD_DIR)/4_grid.odb
place: $(BUILD_DIR)/9_repair_timing.odb
cts: $(BUILD_DIR)/10_clock_tree.odb
route: $(BUILD_DIR)/12_detail_route.odb
eco: $(BUILD_DIR)/13_eco.odb
finish: $(BUILD_DIR)/14_finish.odb
gds: $(BUILD_DIR)/final.gds

# hand-off views
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
HAND_OFF_SDC := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP).$(mode).$(corner).sdc))
TIMER = openroad -threads $(THREADS) -no_splash -exit
.PHONY: sdc-check timing-table lef-check pin-table liberty-check views-check views-update

views: $(BUILD_DIR)/final.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).lib) $(HAND_OFF_SDC)

# one session a corner, because with both loaded the fast view takes the slow clock-to-output
$(VIEWS_DIR)/$(TOP).%.lib: $(BUILD_DIR)/$(FINAL_STAGE).odb $(VIEWS_SCRIPT) $(if $(VIEWS_SPEF_RULE),$(VIEWS_DIR)/$(TOP).%.spef)
	mkdir -p $(dir $@)
	VIEW_CORNER=$* $(PNR) $(VIEWS_SCRIPT) > $(VIEWS_DIR)/$*.log 2>&1 || { tail -20 $(VIEWS_DIR)/$*.log; exit 1; }

# release 1.1's parasitics, extracted from the final DEF as sign-off extracts them
ifdef VIEWS_SPEF_RULE
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).spef)
$(VIEWS_DIR)/$(TOP).%.spef: $(BUILD_DIR)/$(FINAL_STAGE).odb flow/extract.tcl
	mkdir -p $(dir $@)
	VIEW_CORNER=$* $(TIMER) flow/extract.tcl > $(VIEWS_DIR)/$*.spef.log 2>&1 || { tail -20 $(VIEWS_DIR)/$*.spef.log; exit 1; }
endif

# openroad writes the hand-off constraints, because under the router the helper picks another reference register
# than sign-off does, which moved the sd_ port slacks by 0.76 ps on the two-unit layout
# each mode's constraints, the functional ones at the layout's own period
MODE_SDC_func = $(FUNC_SDC)
MODE_SDC_shift = constraints/shift.sdc

$(VIEWS_DIR)/$(TOP).%.sdc: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).lib) scripts/hand_off_sdc.tcl scripts/view_session.tcl \
  $(foreach mode,$(VIEW_MODES),$(MODE_SDC_$(mode)))
	VIEW_MODE=$(basename $*) VIEW_CORNER=$(subst .,,$(suffix $*)) MODE_SDC=$(MODE_SDC_$(basename $*)) \
	  $(TIMER) scripts/hand_off_sdc.tcl > $(VIEWS_DIR)/$*.sdc.log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/$*.sdc.log; exit 1; }

# each hand-off SDC against the project's constraints in a fresh session on the hand-off netlist and SPEF
SDC_TOLERANCE := 0.1
SIGNOFF_REPORT ?= build/signoff/$(SIGNOFF_CONFIG)/report.json
sdc-check: $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/check/$(mode).$(corner).project.txt $(VIEWS_DIR)/check/$(mode).$(corner).hand_off.txt))
	@status=0; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  python3 scripts/compare_slack.py $(VIEWS_DIR)/check/$$mode.$$corner.project.txt $(VIEWS_DIR)/check/$$mode.$$corner.hand_off.txt \
	    --tolerance $(SDC_TOLERANCE) --label "$$mode $$corner" --signoff $(SIGNOFF_REPORT) --layout $(BUILD_DIR)/final.def \
	    --key $${mode}_$$(test $$corner = slow && echo SS || echo FF) || status=1; \
	done; done; python3 scripts/port_timing.py $(VIEWS_DIR) $(TOP) $(PORT_TIMING_DOC) --check || status=1; \
	python3 scripts/check_periods.py signoff/$(SIGNOFF_CONFIG).toml \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)=$(VIEWS_DIR)/$(TOP).$(mode).$(corner).sdc)) || status=1; exit $$status

# the clock arrivals and port budgets of the integration notes
timing-table: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/check/func.$(corner).hand_off.txt)
	python3 scripts/port_timing.py $(VIEWS_DIR) $(TOP) $(PORT_TIMING_DOC)

$(VIEWS_DIR)/check/%.project.txt: $(VIEWS_DIR)/$(TOP).%.sdc scripts/sdc_slack.tcl scripts/view_session.tcl
	mkdir -p $(dir $@)
	VIEW_CORNER=$(subst .,,$(suffix $*)) CHECK_SDC=$(MODE_SDC_$(basename $*)) CHECK_OUT=$@ $(TIMER) scripts/sdc_slack.tcl \
	  > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

$(VIEWS_DIR)/check/%.hand_off.txt: $(VIEWS_DIR)/$(TOP).%.sdc scripts/sdc_slack.tcl scripts/view_session.tcl
	mkdir -p $(dir $@)
	VIEW_CORNER=$(subst .,,$(suffix $*)) CHECK_SDC=$< CHECK_OUT=$@ $(TIMER) scripts/sdc_slack.tcl \
	  > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

# the LEF's pins against the DEF and its obstructions against the reserved M7 stripes, and the pin tables
lef-check: $(VIEWS_DIR)/$(TOP).slow.lib
	python3 scripts/check_lef.py $(VIEWS_DIR)/$(TOP).lef $(BUILD_DIR)/final.def
	python3 scripts/pin_table.py $(BUILD_DIR)/final.def $(PIN_DOCS) --check

pin-table: $(BUILD_DIR)/$(FINAL_STAGE).odb
	python3 scripts/pin_table.py $(BUILD_DIR)/final.def $(PIN_DOCS)

# the Liberty models against the block's own timing of the port paths, in mode func; a model may be at most 1 ps
# optimistic, and up to 25 ps pessimistic, since its hold arcs on the sd_ inputs left up to 17 ps less slack on the
# two-unit layout (5.6 ps on the one-unit layout)
# The reset ports are left out, because their bound ignores clock latency, which a Liberty arc cannot.
MODEL_SKIP := core_rst_n fab_rst_n
liberty-check: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/check/$(corner).block.txt $(VIEWS_DIR)/check/$(corner).model.txt)
	@status=0; for corner in $(VIEW_CORNERS); do \
	  python3 scripts/compare_slack.py $(VIEWS_DIR)/check/$$corner.block.txt $(VIEWS_DIR)/check/$$corner.model.txt \
	    --tolerance 1 --pessimism 25 --label "$$corner model" --skip $(MODEL_SKIP) || status=1; \
	done; exit $$status

$(VIEWS_DIR)/check/%.block.txt $(VIEWS_DIR)/check/%.model.txt: $(VIEWS_DIR)/$(TOP).%.lib $(VIEWS_DIR)/$(TOP).func.%.sdc scripts/model_slack.tcl scripts/view_session.tcl
	mkdir -p $(dir $@)
	VIEW_CORNER=$* CHECK_PART=block CHECK_OUT=$(VIEWS_DIR)/check/$*.block.txt $(TIMER) scripts/model_slack.tcl \
	  > $(VIEWS_DIR)/check/$*.block.log 2>&1 || { tail -20 $(VIEWS_DIR)/check/$*.block.log; exit 1; }
	VIEW_CORNER=$* CHECK_PART=model CHECK_OUT=$(VIEWS_DIR)/check/$*.model.txt $(TIMER) scripts/model_slack.tcl \
	  > $(VIEWS_DIR)/check/$*.model.log 2>&1 || { tail -20 $(VIEWS_DIR)/check/$*.model.log; exit 1; }

views-check: sdc-check lef-check liberty-check

# the committed LEF and Liberty, which sign-off compares with the views just built
views-update: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).lib)
	mkdir -p $(COMMITTED_VIEWS)
	cp $(VIEWS_DIR)/$(TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).lib) $(COMMITTED_VIEWS)/

# the floorplan with cells by unit, and the routing demand estimated from the placed nets
picture: $(BUILD_DIR)/$(FINAL_STAGE).odb
	PICTURE=$(BUILD_DIR)/layout.png DENSITY_PICTURE=$(BUILD_DIR)/routing_density.png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(if $(filter fast $(SPARE_DERIVATIVES),$(DERIVATIVE)),VT_PICTURE=$(BUILD_DIR)/layout_vt.png) \
	  $(if $(filter $(SPARE_DERIVATIVES),$(DERIVATIVE)),SPARE_PICTURE=$(BUILD_DIR)/layout_spare.png) \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

# the whole sign-off: release 1.0, then the ECO on its database, then release 2.0, its speed grade, release 2.1,
# release 2.1 with spare cells, release 2.2, and releases 1.2 and 2.3, each by the command and the project's own checks
# the sub-makes stand on lines of their own, so that make -n doesn't start a sign-off run
# SIGNOFF_FLAGS takes --record or --release; the views come first, since sign-off compares the committed ones with them
SIGNOFF_FLAGS ?=
.PHONY: signoff-layout
signoff:
	@rm -f build/signoff.failed
	$(MAKE) signoff-layout BUILD_DIR=build/layout || touch build/signoff.failed
	$(MAKE) release-1-check || touch build/signoff.failed
	$(MAKE) signoff-layout BUILD_DIR=$(ECO_LAYOUT) || touch build/signoff.failed
	$(MAKE) signoff-layout BUILD_DIR=$(DUAL_LAYOUT) || touch build/signoff.failed
	$(MAKE) release-2-0-check || touch build/signoff.failed
	$(MAKE) signoff-layout BUILD_DIR=$(FAST_LAYOUT) || touch build/signoff.failed
	$(MAKE) release-2-1-check || touch build/signoff.failed
	$(MAKE) signoff-layout BUILD_DIR=$(SPARE_LAYOUT) || touch build/signoff.failed
	$(MAKE) release-2-2-check || touch build/signoff.failed
	$(MAKE) signoff-layout BUILD_DIR=$(READY_LAYOUT) || touch build/signoff.failed
	$(MAKE) signoff-layout BUILD_DIR=$(READY_FAST_LAYOUT) || touch build/signoff.failed
	@test ! -e build/signoff.failed || { echo "sign-off did not pass"; exit 1; }

# each released layout must still give the final DEF of the run that signed it off: its stages are shared with the
# next release's, or, for release 2.2, it is the last release
# arguments: target, layout folder, content sum, release, run
define release_def_check
.PHONY: $(1)
$(1): $(2)/14_finish.odb
	@echo "$(3)  $(2)/final.def" | sha256sum --check --quiet \
	  || { echo "release $(4)'s final DEF is not that of run $(5)"; exit 1; }
	@echo "release $(4)'s final DEF has the content sum of run $(5)"
endef
RELEASE_1_DEF_SUM := 5eaa0f85b85de5f8e26d259d36f0c97e682543253a9b57a833232a9b743f2118
RELEASE_2_0_DEF_SUM := f054fcbdbbf3cec452630c4f68346e03c4d1560704cf9789e9714d851a677b22
RELEASE_2_1_DEF_SUM := f16d28f98f6d781028377d3f58bd692dcfbd3038ddf53a43b5ab4b7386a82227
RELEASE_2_2_DEF_SUM := f80556e4c7ef10cf057afb22a36fe7e1d02132da8a381e839db1cfae2de6d24e
$(eval $(call release_def_check,release-1-check,build/layout,$(RELEASE_1_DEF_SUM),1.0,release_1))
$(eval $(call release_def_check,release-2-0-check,$(DUAL_LAYOUT),$(RELEASE_2_0_DEF_SUM),2.0,dual_signoff_1))
$(eval $(call release_def_check,release-2-1-check,$(FAST_LAYOUT),$(RELEASE_2_1_DEF_SUM),2.1,fast_signoff_1))
$(eval $(call release_def_check,release-2-2-check,$(SPARE_LAYOUT),$(RELEASE_2_2_DEF_SUM),2.2,release_2_2))

signoff-layout:
	$(MAKE) $(SIGNOFF_INPUTS) views
	@rm -f $(BUILD_DIR)/signoff.failed
	signoff run signoff/$(SIGNOFF_CONFIG).toml -D layout=$(BUILD_DIR) $(SIGNOFF_FLAGS) || touch $(BUILD_DIR)/signoff.failed
	$(MAKE) congestion scan-flush xprop layout-targets views-check $(if $(filter fast $(SPARE_DERIVATIVES),$(DERIVATIVE)),stage-vt-shares) \
	  $(if $(filter $(SPARE_DERIVATIVES),$(DERIVATIVE)),spare-check) $(if $(filter $(RESET_TIMED),$(DERIVATIVE)),reset-output-timing)
	@test ! -e $(BUILD_DIR)/signoff.failed || { echo "sign-off did not pass"; exit 1; }

# a stage reruns only when the content of its inputs changes
# the new sum takes the shell's process number, since CI's lanes may sum the same shared inputs at once
define content_sum
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; fi
endef

# the derivatives' netlists have rules of their own below
ifeq ($(filter dual fast spare ready ready_fast,$(DERIVATIVE)),)
$(SYNTH_DIR)/$(TOP).sum: $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk FORCE
	@test -n "$(RTL_FILES)" || { echo "no RTL files: design.json lists none"; exit 1; }
	$(content_sum)

$(NETLIST): $(SYNTH_DIR)/$(TOP).sum
	$(SYNTH) > $(SYNTH_DIR)/$(TOP).log 2>&1 || { tail -20 $(SYNTH_DIR)/$(TOP).log; exit 1; }
endif

# a derivative may name another script or more inputs for a stage, as STAGE_SCRIPT_<stage> and STAGE_INPUTS_<stage>
stage_script = $(or $(STAGE_SCRIPT_$(1)),flow/$(subst $(firstword $(subst _, ,$(1)))_,,$(1)).tcl)

define stage_rule
$(BUILD_DIR)/$(1).sum: flow/settings.tcl $(FLOW_SETTINGS) $(call stage_script,$(1)) $(FUNC_SDC) $(PNR_HOOKS) tools/tools.mk $(2) $(STAGE_INPUTS_$(1)) FORCE
	$$(content_sum)

$(BUILD_DIR)/$(1).odb: $(BUILD_DIR)/$(1).sum
	$$(PNR) $(call stage_script,$(1)) > $(BUILD_DIR)/$(1).log 2>&1 || { tail -20 $(BUILD_DIR)/$(1).log; exit 1; }
endef

$(eval $(call stage_rule,1_floorplan,$(NETLIST)))
$(eval $(call stage_rule,2_macros,$(BUILD_DIR)/1_floorplan.odb))
$(eval $(call stage_rule,3_pins,$(BUILD_DIR)/2_macros.odb))
$(eval $(call stage_rule,4_grid,$(BUILD_DIR)/3_pins.odb))
$(eval $(call stage_rule,5_scan_swap,$(BUILD_DIR)/4_grid.odb))
$(eval $(call stage_rule,6_global_place,$(BUILD_DIR)/5_scan_swap.odb))
ifneq ($(filter $(SPARE_DERIVATIVES),$(DERIVATIVE)),)
$(eval $(call stage_rule,6_spares,$(BUILD_DIR)/6_global_place.odb))
endif
$(eval $(call stage_rule,7_scan_stitch,$(BUILD_DIR)/6_global_place.odb))
$(eval $(call stage_rule,8_detail_place,$(BUILD_DIR)/7_scan_stitch.odb))
$(eval $(call stage_rule,9_repair_timing,$(BUILD_DIR)/8_detail_place.odb))
$(eval $(call stage_rule,10_clock_tree,$(BUILD_DIR)/9_repair_timing.odb))
$(eval $(call stage_rule,11_global_route,$(BUILD_DIR)/10_clock_tree.odb))
$(eval $(call stage_rule,12_detail_route,$(BUILD_DIR)/11_global_route.odb $(BUILD_DIR)/11_global_route.guide))
$(eval $(call stage_rule,13_eco,$(BUILD_DIR)/12_detail_route.odb))
$(eval $(call stage_rule,14_finish,$(BUILD_DIR)/13_eco.odb))

# the global-route stage writes its guides beside its database
$(BUILD_DIR)/11_global_route.guide: $(BUILD_DIR)/11_global_route.odb ;

# layout merge with the kit's cell GDS; the SRAM macros have no layout of their own
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(subst LVT,L,$(subst RVT,R,$(subst SLVT,SL,$(vt))))_1x_220121a.lef) \
  $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
LAYOUT_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(subst LVT,L,$(subst RVT,R,$(subst SLVT,SL,$(vt))))_220121a.gds)

$(BUILD_DIR)/final.gds: $(BUILD_DIR)/$(FINAL_STAGE).odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(BUILD_DIR)/klayout.lyt --lef-files $(LAYOUT_LEFS) --reference-dir $(BUILD_DIR)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=$(TOP) -rd in_def=$(BUILD_DIR)/final.def \
	  -rd in_files="$(LAYOUT_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(BUILD_DIR)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(BUILD_DIR)/final_gds.log 2>&1 \
	  || { tail -20 $(BUILD_DIR)/final_gds.log; exit 1; }

check-floorplan: $(BUILD_DIR)/1_floorplan.odb $(BUILD_DIR)/9_repair_timing.odb
	CHECK_DB=$(BUILD_DIR)/1_floorplan.odb CHECK_PART=floorplan $(PNR) scripts/check_floorplan.tcl
	CHECK_DB=$(BUILD_DIR)/9_repair_timing.odb CHECK_PART=placement $(PNR) scripts/check_floorplan.tcl

trial-route: $(BUILD_DIR)/9_repair_timing.odb
	CHECK_DB=$(BUILD_DIR)/9_repair_timing.odb $(PNR) scripts/trial_route.tcl > $(BUILD_DIR)/trial_route.log 2>&1 || { tail -20 $(BUILD_DIR)/trial_route.log; exit 1; }

# the netlist of the flow up to the stitched chains against the RTL, with scan_en held low
equiv: $(NETLIST) $(BUILD_DIR)/7_scan_stitch.odb
	$(EQUIV)

congestion: $(GLOBAL_ROUTE_DB)
	CHECK_DB=$(GLOBAL_ROUTE_DB) $(PNR) scripts/congestion.tcl

clean:
	rm -rf $(BUILD_DIR) $(SYNTH_DIR)

# the test command: model, unit benches, the bench with its mutants, the flow through placement with its checks,
# equivalence of the placed netlist and the early sign-off of the placed layout, for release 1.x, release 2.0,
# release 2.1, release 2.2, release 1.2 and release 2.3 side by side, with the spare check of releases 2.2 and 2.3 on
# their placed layouts
test: ci
# release 2.1's copy and synthesis serve the lanes of releases 2.1 and 2.2, so they are built before the lanes start
ci: model-test unit-test
	$(MAKE) $(FAST_NETLIST)
	$(MAKE) -j6 ci-release ci-dual ci-fast ci-spare ci-ready ci-ready-fast

.PHONY: ci-release ci-dual ci-fast ci-spare ci-ready ci-ready-fast flow-check
ci-release:
	$(MAKE) bench-check eco-bench-check
	$(MAKE) flow-check

ci-dual:
	$(MAKE) dual-bench-check
	$(MAKE) flow-check DERIVATIVE=dual BUILD_DIR=$(DUAL_LAYOUT)

ci-fast:
	$(MAKE) fast-sdc-check fast-bench-check
	$(MAKE) flow-check DERIVATIVE=fast BUILD_DIR=$(FAST_LAYOUT)

ci-spare:
	$(MAKE) spare-bench-check
	$(MAKE) flow-check spare-check DERIVATIVE=spare BUILD_DIR=$(SPARE_LAYOUT) SPARE_CHECK_STAGE=9_repair_timing

ci-ready:
	$(MAKE) ready-bench-check
	$(MAKE) flow-check DERIVATIVE=ready BUILD_DIR=$(READY_LAYOUT)

ci-ready-fast:
	$(MAKE) ready-fast-bench-check
	$(MAKE) flow-check spare-check DERIVATIVE=ready_fast BUILD_DIR=$(READY_FAST_LAYOUT) SPARE_CHECK_STAGE=9_repair_timing

flow-check: check-floorplan equiv early

model-test:
	python3 -m unittest discover -s model -p 'test_*.py'

unit-test:
	sh tests/unit/run.sh
	python3 -m unittest discover -s tools -p 'test_*.py'

bench-check:
	signoff run signoff/$(TOP).toml --only $(CI_CHECKS) --out build/signoff_ci

EARLY_OUT ?= build/signoff_early$(if $(DERIVATIVE),_$(DERIVATIVE))
early: $(BUILD_DIR)/9_repair_timing.odb
	signoff run signoff/$(SIGNOFF_CONFIG).toml --early $(BUILD_DIR)/9_repair_timing.def --out $(EARLY_OUT)

SIM_DIR ?= build/sim
GATE_MODELS := tb/models/fakeregfile_64x64.v tb/models/fakeram_256x128.v tb/models/ICGx1_ASAP7_75t_L.sv

$(SIM_DIR)/cells.v: $(BUILD_DIR)/$(FINAL_STAGE).odb scripts/cell_models.py
	mkdir -p $(SIM_DIR)
	python3 scripts/cell_models.py $(BUILD_DIR)/final.v $@ --skip $(GATE_MODELS)

scan-flush: $(SIM_DIR)/cells.v
	python3 scripts/scan_chains.py $(BUILD_DIR)/final.v $(SIM_DIR)/chains.txt > $(SIM_DIR)/chains.log || { tail -20 $(SIM_DIR)/chains.log; exit 1; }
	$(call GATE_SIM,scan_flush_tb,$(SIM_DIR)/scan_flush.log,$(SIM_DIR)/cells.v $(GATE_MODELS) $(BUILD_DIR)/final.v tests/scan/scan_flush_tb.sv,+chains=$(SIM_DIR)/chains.txt)

xprop: $(SIM_DIR)/cells.v
	$(call GATE_SIM,reset_xprop_tb,$(SIM_DIR)/reset_xprop.log,$(SIM_DIR)/cells.v $(GATE_MODELS) $(BUILD_DIR)/final.v tests/xprop/reset_xprop_tb.sv,$(if $(filter $(READY_IN_RESET),$(DERIVATIVE)),+ready_in_reset))

# the layouts that take a released outline are held to its pin places as well
layout-targets: $(BUILD_DIR)/$(FINAL_STAGE).odb
	CHECK_DB=$(BUILD_DIR)/final.odb $(PNR) scripts/check_layout_targets.tcl
ifneq ($(filter fast ready $(SPARE_DERIVATIVES),$(DERIVATIVE)),)
	python3 scripts/pin_table.py $(BUILD_DIR)/final.def $(PIN_DOCS) --check
endif

# the SLVT share of each stage's database
VT_STAGES := 9_repair_timing 10_clock_tree 11_global_route 12_detail_route 13_eco 14_finish
.PHONY: stage-vt-shares
stage-vt-shares: $(BUILD_DIR)/$(FINAL_STAGE).odb
	@status=0; for stage in $(VT_STAGES); do \
	  out=$$(CHECK_DB=$(BUILD_DIR)/$$stage.odb CHECK_PART=cells $(PNR) scripts/check_layout_targets.tcl 2>&1) || status=1; \
	  echo "$$out" | grep -E '^(SLVT|FAIL|Error)' | sed "s/^/$$stage: /"; \
	done; exit $$status

# ECO 1: release 1.0's RTL and testbench with the patches of eco/ applied, in a copy under build/eco
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_NETLIST := $(ECO_SYNTH_DIR)/$(TOP).v
.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC)/applied
eco-synth: $(ECO_NETLIST)

# a patched copy of rtl/ and tb/ and its synthesis: $(call patched_copy,SRC,PATCHES,SYNTH_DIR[,SDC])
define patched_copy
$(1)/applied.sum: $(2) $(RTL_FILES) tb/ldpc_decoder_tb.sv FORCE
	$$(content_sum)

$(1)/applied: $(1)/applied.sum
	rm -rf $(1)/rtl $(1)/tb
	cp -r rtl tb $(1)/
	for patch in $(2); do patch -d $(1) -p1 --no-backup-if-mismatch --quiet < $$$$patch || exit 1; done
	cp $$< $$@

$(3)/$(TOP).sum: $(1)/applied $(or $(4),$(FUNC_SDC)) tools/synth.tcl tools/tools.mk FORCE
	$$(content_sum)

$(3)/$(TOP).v: RTL_FILES := $(addprefix $(1)/,$(RTL_FILES))
$(3)/$(TOP).v: FUNC_SDC := $(or $(4),$(FUNC_SDC))
$(3)/$(TOP).v: $(3)/$(TOP).sum
	$$(SYNTH) > $(3)/$(TOP).log 2>&1 || { tail -20 $(3)/$(TOP).log; exit 1; }
endef

$(eval $(call patched_copy,$(ECO_SRC),$(ECO_PATCHES),$(ECO_SYNTH_DIR),constraints/func.sdc))

# the patched copy's bench in CI, beside the release's
ECO_CI_CHECKS ?= lock,design,bench
eco-bench-check: $(ECO_SRC)/applied
	signoff run signoff/$(TOP)_eco.toml --only $(ECO_CI_CHECKS) --out build/signoff_ci_eco

# ECO 1 layout: the patched registers' cones carried into release 1.0's routed database, in stages of their own
RELEASE_LAYOUT := build/layout
ECO_CHANGED := $(ECO_DIR)/changed_registers.txt
ECO_PNR = BUILD_DIR=$(ECO_LAYOUT) ECO_START=$(RELEASE_LAYOUT)/final.odb ECO_NETLIST=$(ECO_NETLIST) ECO_CHANGED=$(ECO_CHANGED) $(PNR)
.PHONY: eco-changed eco-layout eco-gds eco-equiv eco-transplant-equiv

include tools/eco.mk

eco-changed: $(ECO_CHANGED)
eco-layout: $(ECO_LAYOUT)/8_eco_finish.odb
eco-gds: $(ECO_LAYOUT)/8_eco_finish.odb
	$(MAKE) gds BUILD_DIR=$(ECO_LAYOUT)

# the netlist after the transplant and the final one, each against the patched RTL
eco-transplant-equiv: $(ECO_SRC)/applied $(ECO_NETLIST) $(ECO_LAYOUT)/2_eco_transplant.odb
	$(call ECO_EQUIV,$(ECO_LAYOUT)/2_eco_transplant.odb)

eco-equiv: $(ECO_SRC)/applied $(ECO_NETLIST) $(ECO_LAYOUT)/8_eco_finish.odb
	$(call ECO_EQUIV,$(ECO_LAYOUT)/final.odb)

define eco_stage_rule
$(ECO_LAYOUT)/$(1).sum: flow/settings.tcl flow/eco_settings.tcl $(call stage_script,$(1)) $(FUNC_SDC) $(PNR_HOOKS) tools/tools.mk $(2) FORCE
	$$(content_sum)

$(ECO_LAYOUT)/$(1).$(3): $(ECO_LAYOUT)/$(1).sum
	$$(ECO_PNR) $(call stage_script,$(1)) > $(ECO_LAYOUT)/$(1).log 2>&1 || { tail -20 $(ECO_LAYOUT)/$(1).log; exit 1; }
endef

$(eval $(call eco_stage_rule,1_eco_cones,$(ECO_NETLIST) $(ECO_CHANGED),tcl))
$(eval $(call eco_stage_rule,2_eco_transplant,$(RELEASE_LAYOUT)/14_finish.odb $(RELEASE_LAYOUT)/final.odb $(ECO_LAYOUT)/1_eco_cones.tcl,odb))
$(eval $(call eco_stage_rule,3_eco_place,$(ECO_LAYOUT)/2_eco_transplant.odb,odb))
$(eval $(call eco_stage_rule,4_eco_scan,$(ECO_LAYOUT)/3_eco_place.odb,odb))
$(eval $(call eco_stage_rule,5_eco_clock,$(ECO_LAYOUT)/4_eco_scan.odb,odb))
$(eval $(call eco_stage_rule,6_eco_route,$(ECO_LAYOUT)/5_eco_clock.odb,odb))
$(eval $(call eco_stage_rule,7_eco_repair,$(ECO_LAYOUT)/6_eco_route.odb,odb))
$(eval $(call eco_stage_rule,8_eco_finish,$(ECO_LAYOUT)/7_eco_repair.odb,odb))

# a global route of the final layout as a whole, for the congestion figure alone
$(eval $(call eco_stage_rule,9_eco_global_route,$(ECO_LAYOUT)/8_eco_finish.odb,odb))

# the ECO's frozen table, generated from the change reports of its stages; the check keeps the committed one current
ECO_FROZEN_TABLE := signoff/$(TOP)_eco.frozen.toml
ECO_CHANGE_REPORTS := $(ECO_LAYOUT)/2_eco_transplant.rpt $(ECO_LAYOUT)/7_eco_repair.rpt
.PHONY: eco-frozen-table eco-frozen-check

eco-frozen-table: $(ECO_LAYOUT)/8_eco_finish.odb
	python3 scripts/eco_frozen_table.py $(ECO_CHANGE_REPORTS) --start $(RELEASE_LAYOUT)/final.def --output $(ECO_FROZEN_TABLE)

eco-frozen-check: $(ECO_LAYOUT)/8_eco_finish.odb
	python3 scripts/eco_frozen_table.py $(ECO_CHANGE_REPORTS) --start $(RELEASE_LAYOUT)/final.def --output $(ECO_DIR)/frozen.toml
	diff -q $(ECO_FROZEN_TABLE) $(ECO_DIR)/frozen.toml || { echo "$(ECO_FROZEN_TABLE) is not the ECO's: make eco-frozen-table"; exit 1; }

# release 2.0, the two-unit derivative: release 1.1's RTL and testbench with the patches of eco/, then the
# patch of dual/ that sets two column units, in a copy under build/dual, laid out from its own synthesis
DUAL_DIR := build/dual
DUAL_SRC := $(DUAL_DIR)/src
DUAL_PATCHES := $(ECO_PATCHES) dual/rtl.patch dual/tb.patch
DUAL_SYNTH_DIR := $(DUAL_DIR)/synth
DUAL_NETLIST := $(DUAL_SYNTH_DIR)/$(TOP).v
.PHONY: dual-src dual-synth dual-bench-check

dual-src: $(DUAL_SRC)/applied
dual-synth: $(DUAL_NETLIST)

$(eval $(call patched_copy,$(DUAL_SRC),$(DUAL_PATCHES),$(DUAL_SYNTH_DIR),constraints/func.sdc))

# the derivative's stitched netlist against its own RTL, in a folder of its own so that both flows can run side by side
ifeq ($(DERIVATIVE),dual)
EQUIV_DIR = $(realpath build)/equiv_dual
equiv: RTL_FILES := $(addprefix $(DUAL_SRC)/,$(RTL_FILES))
equiv: $(DUAL_SRC)/applied
endif

# the two-unit copy's bench in CI, beside the releases'
DUAL_CI_CHECKS ?= lock,design,bench,coverage,mutants
dual-bench-check: $(DUAL_SRC)/applied
	signoff run signoff/$(TOP)_dual.toml --only $(DUAL_CI_CHECKS) --out build/signoff_ci_dual

# release 2.1, the speed grade: release 2.0's copy with the speed grade's own test patch, under build/fast,
# synthesized at 833 ps from constraints/func_fast.sdc, which scripts/period_sdc.py writes from constraints/func.sdc
FAST_DIR := build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_PATCHES := $(DUAL_PATCHES) $(wildcard fast/rtl.patch fast/tb.patch)
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_NETLIST := $(FAST_SYNTH_DIR)/$(TOP).v
FAST_SDC := constraints/func_fast.sdc
FAST_PERIOD := 833
.PHONY: fast-src fast-synth fast-bench-check fast-sdc fast-sdc-check

fast-src: $(FAST_SRC)/applied
fast-synth: $(FAST_NETLIST)

$(eval $(call patched_copy,$(FAST_SRC),$(FAST_PATCHES),$(FAST_SYNTH_DIR),$(FAST_SDC)))

fast-sdc:
	python3 scripts/period_sdc.py constraints/func.sdc $(FAST_SDC) --period $(FAST_PERIOD)

fast-sdc-check:
	python3 scripts/period_sdc.py constraints/func.sdc $(FAST_SDC) --period $(FAST_PERIOD) --check

ifeq ($(DERIVATIVE),fast)
EQUIV_DIR = $(realpath build)/equiv_fast
equiv: RTL_FILES := $(addprefix $(FAST_SRC)/,$(RTL_FILES))
equiv: $(FAST_SRC)/applied
endif

# the speed grade's bench in CI, beside the releases', with its coverage and mutants left to the sign-off, since
# release 2.0's lane runs them on the same RTL
FAST_CI_CHECKS ?= lock,design,bench
fast-bench-check: $(FAST_SRC)/applied
	signoff run signoff/$(TOP)_fast.toml --only $(FAST_CI_CHECKS) --out build/signoff_ci_fast

# the done-counter reset bench on the speed grade's copy at 833 ps, for seed 3's survivor 99, outside CI
.PHONY: fast-reset-bench
fast-reset-bench: $(FAST_SRC)/applied
	sh tests/survivors/done_reset_fast.sh

# release 2.0's survivor proofs on the speed grade's copy, outside CI
.PHONY: fast-proofs
fast-proofs: $(FAST_SRC)/applied
	PROOF_SECONDS=$(PROOF_SECONDS) PROOF_RTL=$(FAST_SRC)/rtl PROOF_OUT=$(FAST_DIR)/formal sh tests/formal/dual_survivors.sh

# release 2.2: release 2.1's synthesis and copy, laid out with spare islands under build/spare
.PHONY: spare-bench-check spare-check reset-output-timing
ifeq ($(DERIVATIVE),spare)
EQUIV_DIR = $(realpath build)/equiv_spare
equiv: RTL_FILES := $(addprefix $(FAST_SRC)/,$(RTL_FILES))
equiv: $(FAST_SRC)/applied
endif

# the islands against the spare rules, on the final layout or, in CI, on the placed one
# (SPARE_TABLE=doc/spares_2.2.rst writes the island table of the integration notes as well)
SPARE_CHECK_STAGE ?= $(FINAL_STAGE)
SPARE_CHECK_DB = $(BUILD_DIR)/$(if $(filter $(FINAL_STAGE),$(SPARE_CHECK_STAGE)),final,$(SPARE_CHECK_STAGE)).odb
spare-check: $(BUILD_DIR)/$(SPARE_CHECK_STAGE).odb
	CHECK_DB=$(SPARE_CHECK_DB) $(if $(SPARE_TABLE),SPARE_TABLE=$(abspath $(SPARE_TABLE))) $(PNR) scripts/spare_check.tcl

# each reset's fall through its synchronizer's clear to the outputs that it gates, and the hold checks that its assertion
# reaches, one session a corner, rerun on
# every call so that a changed view is never judged by an older result
reset-output-timing: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP).$(corner).lib $(if $(VIEWS_SPEF_RULE),$(VIEWS_DIR)/$(TOP).$(corner).spef))
	@mkdir -p $(VIEWS_DIR)/check
	@status=0; for corner in $(VIEW_CORNERS); do \
	  out=$(VIEWS_DIR)/check/reset_output.$$corner; rm -f $$out.txt; \
	  VIEW_CORNER=$$corner CHECK_SDC=$(FUNC_SDC) CHECK_OUT=$$out.txt $(TIMER) scripts/reset_output_timing.tcl \
	    > $$out.log 2>&1 || status=1; \
	  if test -s $$out.txt; then cat $$out.txt; else tail -20 $$out.log; status=1; fi; \
	done; exit $$status

# the metal-only trial, outside CI: two gates of one island joined between its spare flops, only the changed nets
# routed again, and the copy signed off for its base layers, routing and DRC against release 2.2's final DEF
# the default DRC draw does not take the window that this change touches, so a draw with a seed that does runs as
# well, and the window count fails unless the draws took every window whose shapes changed
METAL_ISLAND ?= spare_core_x09_y03
METAL_DRC_SEED ?= 6
.PHONY: metal-trial
metal-trial:
	$(MAKE) $(METAL_LAYOUT)/final.gds BUILD_DIR=$(METAL_LAYOUT) DERIVATIVE=spare
	signoff run signoff/$(TOP)_spare_metal.toml --only frozen,routing,drc --out build/signoff_spare_metal
	signoff run signoff/$(TOP)_spare_metal.toml --only drc --seed $(METAL_DRC_SEED) --out build/signoff_spare_metal_seed
	$(PYTHON_EXE) scripts/drc_windows.py --layout $(METAL_LAYOUT)/final.gds --before $(SPARE_LAYOUT)/final.gds --list \
	  --all-drawn build/signoff_spare_metal build/signoff_spare_metal_seed

$(METAL_LAYOUT)/15_metal_change.sum: flow/settings.tcl $(FLOW_SETTINGS) flow/metal_change.tcl $(FUNC_SDC) $(PNR_HOOKS) tools/tools.mk \
  $(SPARE_LAYOUT)/14_finish.odb FORCE
	$(content_sum)

$(METAL_LAYOUT)/15_metal_change.odb: $(METAL_LAYOUT)/15_metal_change.sum
	METAL_START=$(SPARE_LAYOUT)/final.odb METAL_ISLAND=$(METAL_ISLAND) $(PNR) flow/metal_change.tcl \
	  > $(METAL_LAYOUT)/15_metal_change.log 2>&1 || { tail -20 $(METAL_LAYOUT)/15_metal_change.log; exit 1; }

# release 2.2's bench in CI is release 2.1's bench on the same copy, run under its own configuration
SPARE_CI_CHECKS ?= lock,design,bench
spare-bench-check: $(FAST_SRC)/applied
	signoff run signoff/$(TOP)_spare.toml --only $(SPARE_CI_CHECKS) --out build/signoff_ci_spare

# releases 1.2 and 2.3: the copies of releases 1.1 and 2.1 with the patches of ready/, each from its own synthesis
READY_PATCHES := ready/rtl.patch $(wildcard ready/tb.patch)
READY_DIR := build/ready
READY_SRC := $(READY_DIR)/src
READY_NETLIST := $(READY_DIR)/synth/$(TOP).v
READY_FAST_DIR := build/ready_fast
READY_FAST_SRC := $(READY_FAST_DIR)/src
READY_FAST_NETLIST := $(READY_FAST_DIR)/synth/$(TOP).v
.PHONY: ready-src ready-fast-src ready-bench-check ready-fast-bench-check

ready-src: $(READY_SRC)/applied
ready-fast-src: $(READY_FAST_SRC)/applied

$(eval $(call patched_copy,$(READY_SRC),$(ECO_PATCHES) $(READY_PATCHES),$(READY_DIR)/synth,constraints/func.sdc))
$(eval $(call patched_copy,$(READY_FAST_SRC),$(FAST_PATCHES) $(READY_PATCHES),$(READY_FAST_DIR)/synth,$(FAST_SDC)))

ifeq ($(DERIVATIVE),ready)
EQUIV_DIR = $(realpath build)/equiv_ready
equiv: RTL_FILES := $(addprefix $(READY_SRC)/,$(RTL_FILES))
equiv: $(READY_SRC)/applied
endif
ifeq ($(DERIVATIVE),ready_fast)
EQUIV_DIR = $(realpath build)/equiv_ready_fast
equiv: RTL_FILES := $(addprefix $(READY_FAST_SRC)/,$(RTL_FILES))
equiv: $(READY_FAST_SRC)/applied
endif

# their benches in CI, with coverage and mutants on the one-unit copy
READY_CI_CHECKS ?= lock,design,bench,coverage,mutants
ready-bench-check: $(READY_SRC)/applied
	signoff run signoff/$(TOP)_ready.toml --only $(READY_CI_CHECKS) --out build/signoff_ci_ready

READY_FAST_CI_CHECKS ?= lock,design,bench
ready-fast-bench-check: $(READY_FAST_SRC)/applied
	signoff run signoff/$(TOP)_ready_fast.toml --only $(READY_FAST_CI_CHECKS) --out build/signoff_ci_ready_fast

# faults for the sign-off, last so that none of their targets becomes the default
include tools/faults.mk

# proofs of the unreached logic and the equivalent mutants of releases 1.0 and 1.1, outside CI
PROOF_SECONDS ?= 1200
PROOF_RTL ?= rtl
PROOF_OUT ?= build/formal
PROOF_SETTINGS = PROOF_SECONDS=$(PROOF_SECONDS) PROOF_RTL=$(PROOF_RTL) PROOF_OUT=$(PROOF_OUT)
.PHONY: proofs dual-proofs

proofs:
	@status=0; $(PROOF_SETTINGS) sh tests/formal/run.sh || status=1; \
	  $(PROOF_SETTINGS) sh tests/formal/run_order.sh || status=1; \
	  $(PROOF_SETTINGS) sh tests/formal/survivors.sh || status=1; exit $$status

# the same proofs on the two-unit copy, with their changed copies under build/dual/formal, then its own;
# two_unit.sh takes the place of run.sh, whose channel word tasks hold for one unit only
DUAL_PROOF_SETTINGS = PROOF_SECONDS=$(PROOF_SECONDS) PROOF_RTL=$(DUAL_SRC)/rtl PROOF_OUT=$(DUAL_DIR)/formal
dual-proofs: $(DUAL_SRC)/applied
	@rm -f $(DUAL_DIR)/proofs.failed
	@$(DUAL_PROOF_SETTINGS) sh tests/formal/two_unit.sh || touch $(DUAL_DIR)/proofs.failed
	@$(DUAL_PROOF_SETTINGS) sh tests/formal/run_order.sh || touch $(DUAL_DIR)/proofs.failed
	@$(DUAL_PROOF_SETTINGS) sh tests/formal/survivors.sh || touch $(DUAL_DIR)/proofs.failed
	@$(DUAL_PROOF_SETTINGS) sh tests/formal/dual_survivors.sh || touch $(DUAL_DIR)/proofs.failed
	@test ! -e $(DUAL_DIR)/proofs.failed || { echo "proofs of the two-unit copy did not pass"; exit 1; }

# the done counter around a fabric reset, on the patched RTL, on seed 3's survivor 100 and on a control, outside CI
.PHONY: reset-bench
reset-bench: $(ECO_SRC)/applied
	sh tests/resets/run.sh

# the same on the two-unit copy
.PHONY: dual-reset-bench
dual-reset-bench: $(DUAL_SRC)/applied
	RESET_SRC=$(DUAL_SRC) RESET_DESIGN=dual/design.json RESET_OUT=$(DUAL_DIR)/resets sh tests/resets/run.sh

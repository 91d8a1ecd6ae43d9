SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 8
DESIGN_TOP ?= dfb
DESIGN_PARAMETERS ?=
VARIANT ?= base
BUILD ?= build
SYNTH_DIR ?= $(BUILD)/synth
FLOW_DIR ?= $(BUILD)/flow/$(VARIANT)
EQUIV_DIR ?= $(BUILD)/equiv

include tools/tools.mk

# sources, in the order of design.json
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BLACKBOXES ?=

# kit views: the platform's copy of a view where it has one, else the kit's own
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
view = $(firstword $(wildcard $(KIT_DIR)/$(1) $(SRAM_DIR)/$(1)))
TECH_LEF = $(KIT_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(KIT_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS = $(foreach macro,$(MACROS),$(call view,lef/$(macro).lef))
SLOW_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(foreach macro,$(MACROS),$(call view,lib/$(macro)_slow_1p08V_125C.lib))
FAST_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(foreach macro,$(MACROS),$(call view,lib/$(macro)_fast_1p32V_m55C.lib))
GDS_FILES = $(KIT_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(call view,gds/$(macro).gds))
LAYER_MAP = $(KIT_DIR)/sg13g2.map

# synthesis settings
SYNTH_SDC = constraints/func.sdc
SDC_HELPER_DIR = /opt/signoff
CLOCK_GATE_CELL = sg13g2_slgcp_1
# register enables become clock gates shared by at least this many registers, except at the ports
CLOCK_GATE_MIN_BITS ?= 8
UNGATED_PORT_SKIP = sclk hclk sresetn hresetn test_mode scan_en scan_in*
# synthesis times every clock at the fast grade's sclk period
SYNTH_PERIOD_NS ?= 7.398
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl* sg13g2_antennanp

# modes, the first being the main one
MODE_SDCS = constraints/func.sdc constraints/shift.sdc

# the sclk period that every layout stage times and repairs against: the fast grade's, the period of
# synthesis too, so that placement, the tree and every repair see the fast grade's paths. A trial with
# the stages up to placement at the standard period closed the fast grade 71 ps worse (R32).
LAYOUT_SCLK_PERIOD_NS ?= 7.398
layout_period = SCLK_PERIOD_NS=$(LAYOUT_SCLK_PERIOD_NS)
layout_stages = $(STAGES)
stage_period = $(if $(filter $(layout_stages),$(1)),$(layout_period),env -u SCLK_PERIOD_NS)

# speed grade of the views, the chip reading and the path reports: standard, or fast
GRADE ?= standard
ifeq ($(filter standard fast,$(GRADE)),)
$(error GRADE is standard or fast, not $(GRADE))
endif
grade_suffix = $(if $(filter fast,$(GRADE)),_fast)
# a standard session must take the default period of constraints/func.sdc, so a period left in the
# environment is removed rather than trusted
grade_period = $(if $(filter fast,$(GRADE)),SCLK_PERIOD_NS=$(FAST_SCLK_PERIOD_NS),env -u SCLK_PERIOD_NS)

export VARIANT THREADS DESIGN_TOP DESIGN_PARAMETERS RTL_FILES BLACKBOXES SYNTH_DIR FLOW_DIR EQUIV_DIR
export TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS MACROS
export SYNTH_SDC SDC_HELPER_DIR CLOCK_GATE_CELL DONT_USE MODE_SDCS CLOCK_GATE_MIN_BITS UNGATED_PORT_SKIP SYNTH_PERIOD_NS

# a key file is rewritten only when the content of its inputs or settings changes,
# so a stage reruns on a real change and never on a touched date
# (a temporary name of its own lets both revisions' sign-off runs go side by side)
define key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's/ .*//'; echo '$(2)'; } | sha256sum > $@.new.$$PPID
	@if cmp -s $@.new.$$PPID $@; then rm $@.new.$$PPID; else mv $@.new.$$PPID $@; fi
endef

.PHONY: all synth floorplan place report-placed ci ci-function ci-early ci-flow check-flow check-floorplan check-floorplan-fails check-floorplan-final check-floorplan-final-fails check-floorplan-utilization-fails equiv validate clean FORCE

all: place

# synthesis
SYNTH_NETLIST = $(SYNTH_DIR)/synth.v
export SYNTH_NETLIST

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.key: FORCE
	$(call key,$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC),$(DESIGN_TOP) $(DESIGN_PARAMETERS) $(BLACKBOXES) $(SLOW_LIBS) $(DONT_USE) $(SYNTH_EFFORT) $(SYNTH_PERIOD_NS) $(CLOCK_GATE_MIN_BITS) $(UNGATED_PORT_SKIP))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.key
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	env -u SCLK_PERIOD_NS $(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@test -s $@

# layout stages, each from the database of the one before
STAGES = 1_floorplan 2_scan_swap 3_pins 4_grid 5_global_place 6_scan_stitch 7_detail_place 8_clock_tree 9_route 10_finish
FLOW_COMMON = flow/settings.tcl flow/load.tcl flow/timing.tcl $(MODE_SDCS) $(PNR_KEEP_LOGIC)

stage_input_1_floorplan = $(SYNTH_NETLIST)
stage_input_2_scan_swap = $(FLOW_DIR)/1_floorplan.odb
stage_input_3_pins = $(FLOW_DIR)/2_scan_swap.odb
stage_input_4_grid = $(FLOW_DIR)/3_pins.odb
stage_input_5_global_place = $(FLOW_DIR)/4_grid.odb
stage_input_6_scan_stitch = $(FLOW_DIR)/5_global_place.odb
stage_input_7_detail_place = $(FLOW_DIR)/6_scan_stitch.odb
stage_input_8_clock_tree = $(FLOW_DIR)/7_detail_place.odb
stage_input_9_route = $(FLOW_DIR)/8_clock_tree.odb
stage_input_10_finish = $(FLOW_DIR)/9_route.odb

# the tool's own settings that a stage sources
stage_tools_8_clock_tree = $(PNR_TREE_OPTIONS)
# scripts of the flow's own that a stage sources
stage_scripts_5_global_place = flow/spares.tcl flow/ties.tcl
stage_scripts_9_eco = flow/latency.tcl
stage_scripts_10_finish = flow/latency.tcl
stage_scripts_8_clock_tree = flow/useful_skew.tcl flow/gate_buffers.tcl

$(foreach stage,$(STAGES),$(eval $(FLOW_DIR)/$(stage).key: $(stage_input_$(stage)) FORCE))
$(FLOW_DIR)/%.key:
	$(call key,flow/$*.tcl $(FLOW_COMMON) $(stage_input_$*) $(stage_tools_$*) $(stage_scripts_$*),$(THREADS) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(call stage_period,$*))

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.key
	STAGE=$* $(call stage_period,$*) $(PNR_RUN) flow/$*.tcl 2>&1 | tee $(FLOW_DIR)/$*.log
	@test -s $@

# each stage writes its DEF beside its database
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb
	@test -s $@

floorplan: $(FLOW_DIR)/4_grid.odb

place: $(FLOW_DIR)/7_detail_place.odb

# timing of the tree and of the routes, every mode at the slow and the fast corner
.PHONY: clock-tree route gds layout-picture report-ir

clock-tree: $(FLOW_DIR)/reports/clock_tree.summary

route: $(FLOW_DIR)/reports/route.summary

$(FLOW_DIR)/reports/clock_tree.summary: $(FLOW_DIR)/8_clock_tree.odb flow/report_timing.tcl
	REPORT_DB=$< REPORT_NAME=clock_tree PARASITICS=estimated $(layout_period) $(PNR_RUN) flow/report_timing.tcl 2>&1 | tee $(FLOW_DIR)/report_clock_tree.log
	@test -s $@

$(FLOW_DIR)/reports/route.summary: $(FLOW_DIR)/9_route.odb flow/report_timing.tcl
	REPORT_DB=$< REPORT_NAME=route PARASITICS=extracted $(layout_period) $(PNR_RUN) flow/report_timing.tcl 2>&1 | tee $(FLOW_DIR)/report_route.log
	@test -s $@

# static drop of the routed grid, from the placer's own power estimate
report-ir: $(FLOW_DIR)/10_finish.odb flow/report_ir.tcl
	REPORT_DB=$< $(PNR_RUN) flow/report_ir.tcl 2>&1 | tee $(FLOW_DIR)/reports/ir.log

# final database, netlist and layout
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.odb: $(FLOW_DIR)/10_finish.odb
	@test -s $@

# the finish stage measures the mean sclk arrival at the slow corner
$(FLOW_DIR)/reports/clock_arrival.txt: $(FLOW_DIR)/10_finish.odb
	@test -s $@

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$< -rd output=$@.tmp -rd layer_map=$(LAYER_MAP) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds_files="$(GDS_FILES)" 2>&1 | tee $(FLOW_DIR)/stream_gds.log
	mv $@.tmp $@

# sign-off feed points where the chip's TopMetal2 straps cross the block's TopMetal1 straps
.PHONY: power-sources
power-sources: $(FLOW_DIR)/power.toml

$(FLOW_DIR)/power.toml: $(FLOW_DIR)/final.def scripts/power_sources.py
	python3 scripts/power_sources.py $< $@

# hand-off views for the chip, one timing session a corner, in a folder of each grade
.PHONY: views check-views check-views-fails
VIEW_DIR = $(FLOW_DIR)/views$(grade_suffix)
VIEW_WORK = $(BUILD)/views_work/$(VARIANT)$(grade_suffix)
VIEW_CORNERS = slow typ fast
TYP_LIBS = $(KIT_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib $(foreach macro,$(MACROS),$(call view,lib/$(macro)_typ_1p20V_25C.lib))
corner_libs_slow = $(SLOW_LIBS)
corner_libs_typ = $(TYP_LIBS)
corner_libs_fast = $(FAST_LIBS)
MODES = $(basename $(notdir $(MODE_SDCS)))
ROUTED_DB = $(FLOW_DIR)/final.odb
VIEW_COMMON = $(ROUTED_DB) flow/settings.tcl $(KIT_DIR)/rcx_patterns.rules
MODE_VIEWS = $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode).sdc)
CORNER_VIEWS = $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib))
VIEWS = $(VIEW_DIR)/$(DESIGN_TOP).gds $(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_DIR)/$(DESIGN_TOP).v $(CORNER_VIEWS) $(MODE_VIEWS)

views: $(VIEWS)
	for view in $(VIEWS); do test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
	$(MAKE) check-views

# the routed files are taken as they stand and never built here, because the layout stages' keys
# hold the thread count and the narrowed revision is routed by a chain of its own
routed = @for file in $(1); do test -s $$file || { echo "$$file is missing: route and stream the $(VARIANT) revision first"; exit 1; }; done

$(VIEW_WORK)/gds.key: FORCE
	$(call routed,$(FLOW_DIR)/final.gds)
	$(call key,$(FLOW_DIR)/final.gds,)

$(VIEW_DIR)/$(DESIGN_TOP).gds: $(VIEW_WORK)/gds.key
	mkdir -p $(VIEW_DIR)
	cp $(FLOW_DIR)/final.gds $@.tmp
	mv $@.tmp $@

$(VIEW_WORK)/abstract.key: FORCE
	$(call routed,$(ROUTED_DB))
	$(call key,$(VIEW_COMMON) flow/abstract.tcl,$(DESIGN_TOP))

$(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_DIR)/$(DESIGN_TOP).v &: $(VIEW_WORK)/abstract.key
	VIEW_DB=$(ROUTED_DB) VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) $(PNR_RUN) flow/abstract.tcl 2>&1 | tee $(VIEW_WORK)/abstract.log
	test -s $(VIEW_DIR)/$(DESIGN_TOP).lef
	test -s $(VIEW_DIR)/$(DESIGN_TOP).v

$(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/corner_$(corner).key): $(VIEW_WORK)/corner_%.key: FORCE
	$(call routed,$(ROUTED_DB))
	$(call key,$(VIEW_COMMON) flow/views.tcl $(MODE_SDCS),$(DESIGN_TOP) $(corner_libs_$*)$(if $(grade_suffix), $(FAST_SCLK_PERIOD_NS)))

$(VIEW_DIR)/$(DESIGN_TOP)_%.spef $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode)_%.lib): $(VIEW_WORK)/corner_%.key
	$(grade_period) VIEW_CORNER=$* VIEW_LIBS="$(corner_libs_$*)" VIEW_DB=$(ROUTED_DB) VIEW_DIR=$(VIEW_DIR) VIEW_WORK=$(VIEW_WORK) \
	  $(PNR_RUN) flow/views.tcl 2>&1 | tee $(VIEW_WORK)/views_$*.log
	for view in $(VIEW_DIR)/$(DESIGN_TOP)_$*.spef $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode)_$*.lib); do test -s $$view; done

# the slow session writes the constraints for the chip
$(MODE_VIEWS): $(VIEW_DIR)/$(DESIGN_TOP)_slow.spef
	@test -s $@ || { echo "$@ is missing: remove $< to write it again"; exit 1; }

# the sign-off's capacitance scale of each corner, as the flow's settings give it
CAPACITANCE_SCALES = $(shell sed -n 's/^array set extraction_scale {\(.*\)}/\1/p' flow/settings.tcl | awk '{ for (i = 1; i < NF; i += 2) printf "--capacitance-scale %s=%s ", $$i, $$(i + 1) }')

check-views:
	$(call routed,$(FLOW_DIR)/final.def)
	mkdir -p $(VIEW_WORK)
	test -n "$(CAPACITANCE_SCALES)" || { echo "flow/settings.tcl gives no extraction_scale"; exit 1; }
	python3 scripts/check_views.py --views $(VIEW_DIR) --design $(DESIGN_TOP) --def $(FLOW_DIR)/final.def \
	  --modes $(MODES) $(foreach corner,$(VIEW_CORNERS),--corner $(corner)=$(firstword $(corner_libs_$(corner)))) \
	  $(CAPACITANCE_SCALES) 2>&1 | tee $(VIEW_WORK)/check_views.log

# the check must reject views with a lost pin, a wrong size, another corner's conditions, unscaled
# slow-corner parasitics and a sourced helper
check-views-fails: $(VIEWS)
	mkdir -p $(CASE_DIR)
	python3 tests/cases/bad_views.py $(VIEW_DIR) $(CASE_DIR)/bad_views --design $(DESIGN_TOP)
	if python3 scripts/check_views.py --views $(CASE_DIR)/bad_views --design $(DESIGN_TOP) --def $(FLOW_DIR)/final.def \
	  --modes $(MODES) $(foreach corner,$(VIEW_CORNERS),--corner $(corner)=$(firstword $(corner_libs_$(corner)))) \
	  $(CAPACITANCE_SCALES) > $(CASE_DIR)/check_bad_views.log 2>&1; then \
	  echo "check_views passed the bad views"; exit 1; fi
	grep '^FAIL' $(CASE_DIR)/check_bad_views.log
	for fault in 'ping_index\[3\] is not a pin of dfb.lef' 'dfb.lef is [0-9.]* by [0-9.]* um, the DEF' 'dfb_func_fast.lib has no pin det_ready' 'dfb_func_typ.lib is at 1.08 V' 'dfb_slow.spef has a capacitance unit of 1 PF' 'dfb_shift.sdc sources'; do \
	  grep -q "^FAIL.*$$fault" $(CASE_DIR)/check_bad_views.log || { echo "check_views missed: $$fault"; exit 1; }; \
	done
	@echo "check_views rejected the bad views"

# the views read at the chip: the abstract routed to the pins of a top that holds one instance, the
# models of both modes timed at the top's ports against the port budgets, one session a corner, and
# the GDS held to the layers, outline, pins and kit cells that a chip's merge takes;
# VIEW_DIR names the views to read, so that any revision's or release's can be read, and GRADE the
# grade whose views, port budgets and configuration are taken
.PHONY: chip-read chip-top chip-read-lef chip-read-timing chip-read-corner chip-read-gds chip-read-fails
CHIP_READ_DIR = $(BUILD)/chip_read/$(VARIANT)$(grade_suffix)
CHIP_LIMITS = $(if $(grade_suffix),$(FAST_LIMITS),signoff/dfb.limits.toml)
CHIP_CONFIG = $(level_config_$(GRADE)_$(VARIANT))
CHIP_DEF = $(FLOW_DIR)/final.def
CHIP_KIT_GDS = $(GDS_FILES)
CHIP_VIEWS = $(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_DIR)/$(DESIGN_TOP).v $(VIEW_DIR)/$(DESIGN_TOP).gds \
  $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode).sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef $(foreach mode,$(MODES),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode)_$(corner).lib))
CHIP_TOP = $(CHIP_READ_DIR)/chip_top.v
CHIP_DRIVERS = $(CHIP_READ_DIR)/drivers.sdc
CHIP_ENV = DESIGN_TOP=$(DESIGN_TOP) VIEW_DIR=$(VIEW_DIR) CHIP_TOP=$(CHIP_TOP) CHIP_DRIVERS=$(CHIP_DRIVERS)
PYTHON_EXE ?= python3

# every reading runs, and the target fails if any does
chip-read:
	status=0; \
	$(MAKE) chip-read-lef || status=1; \
	$(MAKE) chip-read-timing || status=1; \
	$(MAKE) chip-read-gds || status=1; \
	exit $$status

chip-top:
	for view in $(CHIP_VIEWS); do test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
	mkdir -p $(CHIP_READ_DIR)
	python3 scripts/chip_top.py verilog --views $(VIEW_DIR) --design $(DESIGN_TOP) --output $(CHIP_TOP)
	python3 scripts/chip_top.py drivers --limits $(CHIP_LIMITS) --output $(CHIP_DRIVERS)

chip-read-lef: chip-top
	rm -rf $(CHIP_READ_DIR)/lef
	$(CHIP_ENV) CHIP_READ_DIR=$(CHIP_READ_DIR)/lef TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) \
	  $(PNR_RUN) flow/chip_read_lef.tcl 2>&1 | tee $(CHIP_READ_DIR)/chip_read_lef.log

# a session that stops leaves no report, which the check counts as a fault
chip-read-timing: chip-top
	rm -f $(CHIP_READ_DIR)/timing_*.rpt $(CHIP_READ_DIR)/reference_*.txt $(CHIP_READ_DIR)/chip_top_*.sdc $(CHIP_READ_DIR)/stopped
	for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
	  $(MAKE) chip-read-corner CHIP_MODE=$$mode CHIP_CORNER=$$corner || echo "$$mode $$corner" >> $(CHIP_READ_DIR)/stopped; \
	done; done
	( status=0; for mode in $(MODES); do \
	  python3 scripts/chip_read_check.py --limits $(CHIP_LIMITS) --config $(CHIP_CONFIG) --sdc $(VIEW_DIR)/$(DESIGN_TOP)_$$mode.sdc \
	    --reports $(CHIP_READ_DIR) --design $(DESIGN_TOP) --mode $$mode --corners $(VIEW_CORNERS) \
	    --summary $(CHIP_READ_DIR)/chip_read_timing_$$mode.summary || status=1; \
	done; exit $$status ) 2>&1 | tee $(CHIP_READ_DIR)/chip_read_timing.log
	@if [ -s $(CHIP_READ_DIR)/stopped ]; then echo "the timing sessions stopped at: $$(cat $(CHIP_READ_DIR)/stopped)"; exit 1; fi

# the flat session of a corner gives the clock arrival at the budgets' reference pins, by which
# the mode's delivered port delays are moved to the top's ports for the model's session
chip-read-corner:
	$(CHIP_ENV) CHIP_TIMING=flat CHIP_MODE=$(CHIP_MODE) CHIP_CORNER=$(CHIP_CORNER) CHIP_LIBS="$(corner_libs_$(CHIP_CORNER))" \
	  CHIP_REPORT=$(CHIP_READ_DIR)/timing_flat_$(CHIP_MODE)_$(CHIP_CORNER).rpt \
	  $(PNR_RUN) flow/chip_read_timing.tcl > $(CHIP_READ_DIR)/timing_flat_$(CHIP_MODE)_$(CHIP_CORNER).log 2>&1
	grep '^reference' $(CHIP_READ_DIR)/timing_flat_$(CHIP_MODE)_$(CHIP_CORNER).rpt > $(CHIP_READ_DIR)/reference_$(CHIP_MODE)_$(CHIP_CORNER).txt
	python3 scripts/chip_top.py sdc --views $(VIEW_DIR) --design $(DESIGN_TOP) --mode $(CHIP_MODE) \
	  --reference $(CHIP_READ_DIR)/reference_$(CHIP_MODE)_$(CHIP_CORNER).txt --output $(CHIP_READ_DIR)/chip_top_$(CHIP_MODE)_$(CHIP_CORNER).sdc
	$(CHIP_ENV) CHIP_TIMING=model CHIP_MODE=$(CHIP_MODE) CHIP_CORNER=$(CHIP_CORNER) \
	  CHIP_LIBS="$(firstword $(corner_libs_$(CHIP_CORNER))) $(VIEW_DIR)/$(DESIGN_TOP)_$(CHIP_MODE)_$(CHIP_CORNER).lib" \
	  CHIP_SDC=$(CHIP_READ_DIR)/chip_top_$(CHIP_MODE)_$(CHIP_CORNER).sdc CHIP_REPORT=$(CHIP_READ_DIR)/timing_model_$(CHIP_MODE)_$(CHIP_CORNER).rpt \
	  $(PNR_RUN) flow/chip_read_timing.tcl > $(CHIP_READ_DIR)/timing_model_$(CHIP_MODE)_$(CHIP_CORNER).log 2>&1
	tail -n 1 $(CHIP_READ_DIR)/timing_flat_$(CHIP_MODE)_$(CHIP_CORNER).log $(CHIP_READ_DIR)/timing_model_$(CHIP_MODE)_$(CHIP_CORNER).log

# the GDS against the abstract, the DEF's die, the kit's layer map and the cell layouts that the stream merges
chip-read-gds:
	for view in $(VIEW_DIR)/$(DESIGN_TOP).gds $(VIEW_DIR)/$(DESIGN_TOP).lef $(CHIP_DEF) $(LAYER_MAP) $(CHIP_KIT_GDS); do \
	  test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
	mkdir -p $(CHIP_READ_DIR)
	$(PYTHON_EXE) scripts/chip_read_gds.py --gds $(VIEW_DIR)/$(DESIGN_TOP).gds --lef $(VIEW_DIR)/$(DESIGN_TOP).lef --def $(CHIP_DEF) \
	  --design $(DESIGN_TOP) --layer-map $(LAYER_MAP) --kit-gds $(CHIP_KIT_GDS) --summary $(CHIP_READ_DIR)/chip_read_gds.summary \
	  2>&1 | tee $(CHIP_READ_DIR)/chip_read_gds.log

# the readings must reject views with a pin lost from the abstract and one moved into it, an output
# 9 ns later in every functional model, an input without arcs in the fast one, a scan output 32 ns later
# in every shift model, and a GDS with TopMetal2 and Activ shapes, a shape past the outline, a pin
# unlabelled and one moved, and a standard cell renamed and one altered
CHIP_CASE_DIR = $(CASE_DIR)/chip_read

chip-read-fails:
	for view in $(CHIP_VIEWS); do test -s $$view || { echo "$$view is missing or empty"; exit 1; }; done
	python3 tests/cases/chip_read_bad_views.py $(VIEW_DIR) $(CHIP_CASE_DIR)/views --design $(DESIGN_TOP)
	$(PYTHON_EXE) tests/cases/chip_read_bad_gds.py $(VIEW_DIR)/$(DESIGN_TOP).gds $(CHIP_CASE_DIR)/views/$(DESIGN_TOP).gds --design $(DESIGN_TOP)
	if $(MAKE) chip-read VIEW_DIR=$(CHIP_CASE_DIR)/views CHIP_READ_DIR=$(CHIP_CASE_DIR)/reports > $(CHIP_CASE_DIR)/chip_read.log 2>&1; then \
	  echo "the chip reading passed the bad views"; exit 1; fi
	grep '^FAIL' $(CHIP_CASE_DIR)/chip_read.log
	for fault in 'ping_index\[3\] of dfb.v has no pin in dfb.lef' 'pin beam_ready: the router left a' \
	  'det_valid (det_\* output) misses its setup budget by [0-9.]* ns at the slow corner' \
	  'det_valid (det_\* output) misses its setup budget by [0-9.]* ns at the typ corner' \
	  'det_valid (det_\* output) misses its setup budget by [0-9.]* ns at the fast corner' \
	  'ping_start (ping_\* input) has no arc in dfb_func_fast.lib' \
	  'scan_out\[2\] (scan_out\* output) misses its setup budget by [0-9.]* ns at the slow corner' \
	  'scan_out\[2\] (scan_out\* output) misses its setup budget by [0-9.]* ns at the typ corner' \
	  'scan_out\[2\] (scan_out\* output) misses its setup budget by [0-9.]* ns at the fast corner' \
	  '1 shapes on TopMetal2 (134/0) in cell dfb' '1 shapes of the block on GDS layer 1/0 in cell dfb' \
	  'dfb.gds extends over .*, dfb.lef gives SIZE' 'dfb.gds extends over .*, the DEF.s DIEAREA' \
	  'pin det_ready: dfb.gds has no label det_ready' 'pin scan_out\[3\]: dfb.gds has no pin shape on Metal2' \
	  'pin scan_out\[3\]: dfb.gds has no label scan_out\[3\]' \
	  'cell sg13g2_inv_1_dfb of dfb.gds is no cell of the kit.s GDS' 'cell sg13g2_nand2_1 of dfb.gds differs from the kit.s standard cell'; do \
	  grep -q "^FAIL.*$$fault" $(CHIP_CASE_DIR)/chip_read.log || { echo "the chip reading missed: $$fault"; exit 1; }; \
	done
	@echo "the chip reading rejected the bad views"

# pictures of the placed design and, once there is one, the routed one
OPENROAD ?= openroad
PICTURES = doc/images/dfb_placed.png $(if $(wildcard $(FLOW_DIR)/final.def),doc/images/dfb_routed.png)

layout-picture: $(PICTURES)

doc/images/dfb_placed.png: $(FLOW_DIR)/7_detail_place.def flow/picture.tcl
doc/images/dfb_routed.png: $(FLOW_DIR)/final.def flow/picture.tcl
doc/images/dfb_%.png:
	mkdir -p $(dir $@)
	PICTURE_DEF=$< PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -exit flow/picture.tcl

# checks of the placed design and the flow's settings
check-flow: $(FLOW_DIR)/6_scan_stitch.odb
	for sdc in $(MODE_SDCS); do \
	  CHECK_DB=$< MODE_SDC=$$sdc $(PNR_RUN) flow/check_flow.tcl 2>&1 | tee $(FLOW_DIR)/check_flow.$$(basename $$sdc .sdc).log; \
	done

check-floorplan: $(FLOW_DIR)/6_scan_stitch.odb
	CHECK_DB=$(FLOW_DIR)/6_scan_stitch.odb $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

# the same targets on the routed design, utilization included
check-floorplan-final: $(FLOW_DIR)/final.odb
	CHECK_DB=$< $(PNR_RUN) scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan_final.log

# the check must reject a database whose macro, pins and keep-out break the floorplan rules
check-floorplan-fails: $(FLOW_DIR)/6_scan_stitch.odb
	mkdir -p $(BUILD)/cases
	BAD_DB=$(BUILD)/cases/bad_floorplan.odb SOURCE_DB=$(FLOW_DIR)/6_scan_stitch.odb $(PNR_RUN) tests/cases/bad_floorplan.tcl 2>&1 | tee $(BUILD)/cases/bad_floorplan.log
	if CHECK_DB=$(BUILD)/cases/bad_floorplan.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(BUILD)/cases/check_bad_floorplan.log 2>&1; then \
	  echo "check_floorplan passed a bad floorplan"; exit 1; fi
	for fault in 'keep-out holds' 'east of 0.78' 'is turned R180' 'eastern 15%'; do \
	  grep -q "^FAIL.*$$fault" $(BUILD)/cases/check_bad_floorplan.log || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan rejected the bad floorplan"

# the check must reject a routed database with a wire in the keep-out and one above Metal5
check-floorplan-final-fails: $(FLOW_DIR)/final.odb
	mkdir -p $(CASE_DIR)
	BAD_DB=$(CASE_DIR)/bad_routing.odb SOURCE_DB=$< $(PNR_RUN) tests/cases/bad_routing.tcl 2>&1 | tee $(CASE_DIR)/bad_routing.log
	if CHECK_DB=$(CASE_DIR)/bad_routing.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(CASE_DIR)/check_bad_routing.log 2>&1; then \
	  echo "check_floorplan passed a bad routing"; exit 1; fi
	grep '^FAIL' $(CASE_DIR)/check_bad_routing.log
	for fault in 'keep-out holds a wire' 'is routed on TopMetal2'; do \
	  grep -q "^FAIL.*$$fault" $(CASE_DIR)/check_bad_routing.log || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done
	@echo "check_floorplan rejected the bad routing"

# the check must reject a routed design below its revision's utilization
check-floorplan-utilization-fails: $(FLOW_DIR)/final.odb
	mkdir -p $(CASE_DIR)/$(VARIANT)
	BAD_DB=$(CASE_DIR)/$(VARIANT)/sparse_outline.odb SOURCE_DB=$< $(PNR_RUN) tests/cases/sparse_outline.tcl 2>&1 | tee $(CASE_DIR)/$(VARIANT)/sparse_outline.log
	if CHECK_DB=$(CASE_DIR)/$(VARIANT)/sparse_outline.odb $(PNR_RUN) scripts/check_floorplan.tcl > $(CASE_DIR)/$(VARIANT)/check_sparse_outline.log 2>&1; then \
	  echo "check_floorplan passed a sparse outline"; exit 1; fi
	grep '^utilization\|^FAIL' $(CASE_DIR)/$(VARIANT)/check_sparse_outline.log
	grep -q "^FAIL utilization 0.[0-9]* is not the $(VARIANT) revision's" $(CASE_DIR)/$(VARIANT)/check_sparse_outline.log
	@echo "check_floorplan rejected the sparse outline"

# scan shift and four-state simulation, clock tree and pin checks
.PHONY: scan-sim scan-sim-fails four-state four-state-fails four-state-hresp-fails check-clocks check-clocks-fails check-clocks-sram-fails check-pins check-pins-fails

# the latest of the named flow files that exists, else the last one named
latest = $(firstword $(foreach file,$(1),$(wildcard $(FLOW_DIR)/$(file))) $(FLOW_DIR)/$(lastword $(1)))
SCAN_NETLIST ?= $(call latest,final.v 6_scan_stitch.v)
CLOCK_DB ?= $(call latest,final.odb 8_clock_tree.odb)
PIN_DB ?= $(call latest,final.odb 8_clock_tree.odb 7_detail_place.odb 6_scan_stitch.odb 3_pins.odb)
PIN_TABLE ?= $(FLOW_DIR)/pins.csv
PIN_REFERENCE ?=
SIM_DIR = $(BUILD)/sim
CASE_DIR = $(BUILD)/cases
CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SIM_LIBRARIES = $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
  $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $(foreach macro,$(MACROS),$(SRAM_DIR)/verilog/$(macro).v)

$(FLOW_DIR)/6_scan_stitch.v: $(FLOW_DIR)/6_scan_stitch.odb
	@test -s $@

scan-sim: $(SCAN_NETLIST)
	mkdir -p $(SIM_DIR)
	python3 scripts/scan_chains.py $< --table $(SIM_DIR)/scan_chains.txt --plusargs $(SIM_DIR)/scan_chains.args
	$(call sim_run,$< tb/dfb_scan_tb.sv,$(SIM_LIBRARIES),dfb_scan_tb,$(SIM_DIR)/scan_chains.args) 2>&1 | tee $(SIM_DIR)/scan_sim.log
	grep -q '^SCAN PASS' $(SIM_DIR)/scan_sim.log

# the simulation must find a chain whose link is left open in a copy of the netlist
scan-sim-fails: $(SCAN_NETLIST)
	mkdir -p $(CASE_DIR)
	python3 scripts/scan_chains.py $< --table $(CASE_DIR)/scan_chains.txt --plusargs $(CASE_DIR)/scan_chains.args > /dev/null
	python3 tests/cases/open_scan_link.py $< $(CASE_DIR)/scan_chains.txt $(CASE_DIR)/open_scan_link.v --chain 2 --position 100
	python3 scripts/scan_chains.py $(CASE_DIR)/open_scan_link.v --table $(CASE_DIR)/open_scan_link.txt --plusargs $(CASE_DIR)/open_scan_link.args
	if $(call sim_run,$(CASE_DIR)/open_scan_link.v tb/dfb_scan_tb.sv,$(SIM_LIBRARIES),dfb_scan_tb,$(CASE_DIR)/open_scan_link.args) > $(CASE_DIR)/open_scan_link.log 2>&1; then \
	  echo "the scan simulation passed an open chain"; exit 1; fi
	grep '^scan chain\|^SCAN' $(CASE_DIR)/open_scan_link.log
	grep -q '^scan chain 2: .*walking one never arrived.*FAIL' $(CASE_DIR)/open_scan_link.log
	test "$$(grep -c '^scan chain [013-7]: .*PASS' $(CASE_DIR)/open_scan_link.log)" -eq 7
	grep -q '^SCAN FAIL' $(CASE_DIR)/open_scan_link.log
	@echo "the scan simulation found the open link of chain 2"
	# every chain opened at its second register leaves no gated register on a complete chain
	cp $< $(CASE_DIR)/open_all_chains.v
	for chain in 0 1 2 3 4 5 6 7; do \
	  python3 tests/cases/open_scan_link.py $(CASE_DIR)/open_all_chains.v $(CASE_DIR)/scan_chains.txt $(CASE_DIR)/open_all_chains.next.v \
	    --chain $$chain --position 1 || exit 1; \
	  mv $(CASE_DIR)/open_all_chains.next.v $(CASE_DIR)/open_all_chains.v; \
	done
	if python3 scripts/scan_chains.py $(CASE_DIR)/open_all_chains.v --table $(CASE_DIR)/open_all_chains.txt \
	  --plusargs $(CASE_DIR)/open_all_chains.args > $(CASE_DIR)/open_all_chains.log 2>&1; then \
	  echo "the chain trace passed a netlist with no complete chain"; exit 1; fi
	grep '^FAIL' $(CASE_DIR)/open_all_chains.log
	grep -q '^FAIL no gated register of .*u_hop_ctrl.* on a complete chain' $(CASE_DIR)/open_all_chains.log
	@echo "the chain trace found no gated register on a complete chain"

four-state:
	mkdir -p $(SIM_DIR)
	$(call sim_run,$(RTL_FILES) tb/dfb_xprop_tb.sv,$(SIM_LIBRARIES),dfb_xprop_tb) 2>&1 | tee $(SIM_DIR)/four_state.log
	grep -q '^FOUR-STATE PASS' $(SIM_DIR)/four_state.log

# the simulation must see det_valid unknown when the output FIFO keeps no reset
four-state-fails:
	rm -rf $(CASE_DIR)/no_det_out_reset
	mkdir -p $(CASE_DIR)/no_det_out_reset/rtl
	cp $(RTL_FILES) $(CASE_DIR)/no_det_out_reset/rtl/
	sed -f tests/cases/no_det_out_reset.sed rtl/dfb.sv > $(CASE_DIR)/no_det_out_reset/rtl/dfb.sv
	if cmp -s rtl/dfb.sv $(CASE_DIR)/no_det_out_reset/rtl/dfb.sv; then echo "no reset was removed"; exit 1; fi
	if $(call sim_run,$(addprefix $(CASE_DIR)/no_det_out_reset/,$(RTL_FILES)) tb/dfb_xprop_tb.sv,$(SIM_LIBRARIES),dfb_xprop_tb) > $(CASE_DIR)/no_det_out_reset.log 2>&1; then \
	  echo "the four-state simulation passed an output without reset"; exit 1; fi
	grep -q '^four-state: det_valid is' $(CASE_DIR)/no_det_out_reset.log
	grep '^FOUR-STATE FAIL' $(CASE_DIR)/no_det_out_reset.log
	@echo "the four-state simulation found det_valid unknown"

# the simulation must see ahb_hresp unknown when ahb_regs leaves it undriven: a two-state simulator
# reads an undriven output as 0, which is OKAY, so the main testbench's check of ahb_hresp in the
# sign-off's bench runs can't see it
four-state-hresp-fails:
	rm -rf $(CASE_DIR)/no_hresp
	mkdir -p $(CASE_DIR)/no_hresp/rtl
	cp $(RTL_FILES) $(CASE_DIR)/no_hresp/rtl/
	sed -f tests/cases/no_hresp.sed rtl/ahb_regs.sv > $(CASE_DIR)/no_hresp/rtl/ahb_regs.sv
	if cmp -s rtl/ahb_regs.sv $(CASE_DIR)/no_hresp/rtl/ahb_regs.sv; then echo "no driver of hresp was removed"; exit 1; fi
	if grep -q 'hresp *=' $(CASE_DIR)/no_hresp/rtl/ahb_regs.sv; then echo "hresp is still driven"; exit 1; fi
	if $(call sim_run,$(addprefix $(CASE_DIR)/no_hresp/,$(RTL_FILES)) tb/dfb_xprop_tb.sv,$(SIM_LIBRARIES),dfb_xprop_tb) > $(CASE_DIR)/no_hresp.log 2>&1; then \
	  echo "the four-state simulation passed an undriven ahb_hresp"; exit 1; fi
	grep -q '^four-state: ahb_hresp is [xz] after reset' $(CASE_DIR)/no_hresp.log
	grep '^FOUR-STATE FAIL' $(CASE_DIR)/no_hresp.log
	@echo "the four-state simulation found ahb_hresp unknown"

# the testbench's block floating point run, whose case overflows the FFT, in the simulator
BENCH_FILES = tb/dfb_tb_pkg.sv tb/dfb_tb.sv

.PHONY: bfp-sim bfp-sim-fails
bfp-sim:
	mkdir -p $(SIM_DIR)
	$(call sim_run,$(RTL_FILES) $(BENCH_FILES) +test=bfp,$(SIM_LIBRARIES),dfb_tb) 2>&1 | tee $(SIM_DIR)/bfp.log
	grep -q '^BENCH PASS' $(SIM_DIR)/bfp.log

# the run must find STATUS.fft_overflow clear when a copy of the RTL drops the overflow event
bfp-sim-fails:
	rm -rf $(CASE_DIR)/no_overflow_event
	mkdir -p $(CASE_DIR)/no_overflow_event/rtl
	cp $(RTL_FILES) $(CASE_DIR)/no_overflow_event/rtl/
	sed -f tests/cases/no_overflow_event.sed rtl/dfb.sv > $(CASE_DIR)/no_overflow_event/rtl/dfb.sv
	if cmp -s rtl/dfb.sv $(CASE_DIR)/no_overflow_event/rtl/dfb.sv; then echo "no overflow event was dropped"; exit 1; fi
	if $(call sim_run,$(addprefix $(CASE_DIR)/no_overflow_event/,$(RTL_FILES)) $(BENCH_FILES) +test=bfp,$(SIM_LIBRARIES),dfb_tb) \
	  > $(CASE_DIR)/no_overflow_event.log 2>&1; then echo "the bfp run passed without the overflow event"; exit 1; fi
	grep 'BENCH FAIL' $(CASE_DIR)/no_overflow_event.log
	grep -q 'STATUS.fft_overflow 0 at the end, expected 1' $(CASE_DIR)/no_overflow_event.log
	@echo "the bfp run found STATUS.fft_overflow clear"

# commits racing a hop boundary, the extra bench that the coverage and mutant checks run
COMMIT_BENCH_FILES = tb/dfb_tb_pkg.sv tb/dfb_commit_tb.sv

.PHONY: commit-race-sim commit-race-sim-fails
commit-race-sim:
	mkdir -p $(SIM_DIR)
	$(call sim_run,$(RTL_FILES) $(COMMIT_BENCH_FILES) +test=commit_race,$(SIM_LIBRARIES),dfb_commit_tb) 2>&1 | tee $(SIM_DIR)/commit_race.log
	grep -q '^BENCH PASS' $(SIM_DIR)/commit_race.log

# the run must fail on a copy of the RTL with mutant 106, whose grant stays open for the push after it
commit-race-sim-fails:
	python3 scripts/apply_mutant.py 106 $(CASE_DIR)/mutant_106
	if $(call sim_run,$(addprefix $(CASE_DIR)/mutant_106/,$(RTL_FILES)) $(COMMIT_BENCH_FILES) +test=commit_race,$(SIM_LIBRARIES),dfb_commit_tb) \
	  > $(CASE_DIR)/mutant_106.log 2>&1; then echo "the commit race run passed mutant 106"; exit 1; fi
	grep 'BENCH FAIL' $(CASE_DIR)/mutant_106.log
	grep -q 'took the committed set, yet the second commit took' $(CASE_DIR)/mutant_106.log
	@echo "the commit race run caught mutant 106"

# settings and status handshakes against commits and sclk resets; the sign-off runs the first three as
# an extra bench, and sreset_twice, which needs the probe, only runs here
CROSSING_BENCH_FILES = tb/dfb_tb_pkg.sv tb/dfb_crossing_tb.sv
CROSSING_TESTS = commit_after_busy sreset_open_transfer sreset_status sreset_twice
# the runs on the RTL bind a probe into cfg_sync, which sreset_twice reads
CROSSING_PROBE = tb/dfb_cfg_sync_probe.sv

.PHONY: crossing-sim crossing-sim-fails
crossing-sim:
	mkdir -p $(SIM_DIR)
	status=0; for test in $(CROSSING_TESTS); do \
	  $(call sim_run,$(RTL_FILES) $(CROSSING_BENCH_FILES) $(CROSSING_PROBE) +test=$$test,$(SIM_LIBRARIES),dfb_crossing_tb) > $(SIM_DIR)/crossing_$$test.log 2>&1; \
	  if tail -n 1 $(SIM_DIR)/crossing_$$test.log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(SIM_DIR)/crossing_$$test.log; then \
	    echo "crossing $$test passed"; else echo "crossing $$test failed:"; tail -n 3 $(SIM_DIR)/crossing_$$test.log; status=1; fi; \
	done; \
	$(call sim_run,$(RTL_FILES) $(CROSSING_BENCH_FILES) $(CROSSING_PROBE) +test=sreset_twice +period_ns=$(FAST_SCLK_PERIOD_NS),$(SIM_LIBRARIES),dfb_crossing_tb) > $(SIM_DIR)/crossing_sreset_twice_fast.log 2>&1; \
	if tail -n 1 $(SIM_DIR)/crossing_sreset_twice_fast.log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(SIM_DIR)/crossing_sreset_twice_fast.log; then \
	  echo "crossing sreset_twice passed at $(FAST_SCLK_PERIOD_NS) ns"; else echo "crossing sreset_twice failed at $(FAST_SCLK_PERIOD_NS) ns:"; tail -n 3 $(SIM_DIR)/crossing_sreset_twice_fast.log; status=1; fi; \
	exit $$status

# the same runs on the routed netlist, which the sign-off's gate simulation leaves out
CROSSING_NETLIST ?= $(FLOW_DIR)/final.v
# sreset_twice is left out, because the routed netlist has no cfg_sync to bind its probe into
CROSSING_NETLIST_TESTS = commit_after_busy sreset_open_transfer sreset_status
.PHONY: crossing-sim-netlist
crossing-sim-netlist:
	test -s $(CROSSING_NETLIST) || { echo "$(CROSSING_NETLIST) is missing or empty"; exit 1; }
	mkdir -p $(SIM_DIR)
	status=0; for test in $(CROSSING_NETLIST_TESTS); do \
	  $(call sim_run,$(CROSSING_NETLIST) $(CROSSING_BENCH_FILES) +test=$$test,$(SIM_LIBRARIES),dfb_crossing_tb) > $(SIM_DIR)/crossing_netlist_$$test.log 2>&1; \
	  if tail -n 1 $(SIM_DIR)/crossing_netlist_$$test.log | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(SIM_DIR)/crossing_netlist_$$test.log; then \
	    echo "crossing $$test passed on $(CROSSING_NETLIST)"; else echo "crossing $$test failed on $(CROSSING_NETLIST):"; tail -n 3 $(SIM_DIR)/crossing_netlist_$$test.log; status=1; fi; \
	done; exit $$status

# every run must fail on the handshakes as they were before the mend (tests/cases/unmended_crossings.patch)
crossing-sim-fails:
	rm -rf $(CASE_DIR)/unmended_crossings
	mkdir -p $(CASE_DIR)/unmended_crossings
	for file in $(RTL_FILES); do mkdir -p $(CASE_DIR)/unmended_crossings/$$(dirname $$file); cp $$file $(CASE_DIR)/unmended_crossings/$$file; done
	patch -s -d $(CASE_DIR)/unmended_crossings -p1 < tests/cases/unmended_crossings.patch
	for test in $(CROSSING_TESTS); do \
	  if $(call sim_run,$(addprefix $(CASE_DIR)/unmended_crossings/,$(RTL_FILES)) $(CROSSING_BENCH_FILES) $(CROSSING_PROBE) +test=$$test,$(SIM_LIBRARIES),dfb_crossing_tb) \
	    > $(CASE_DIR)/unmended_crossings/$$test.log 2>&1 && ! grep -q 'BENCH FAIL' $(CASE_DIR)/unmended_crossings/$$test.log; then \
	    echo "crossing $$test passed the unmended handshakes"; exit 1; fi; \
	  grep "^BENCH FAIL $$test: " $(CASE_DIR)/unmended_crossings/$$test.log || { echo "crossing $$test gave no failure of its own"; exit 1; }; \
	done
	@echo "every crossing run failed on the unmended handshakes"
	# sreset_twice must also fail on the settings handshake that closed on an echo (tests/cases/closing_handshake.patch)
	rm -rf $(CASE_DIR)/closing_handshake
	mkdir -p $(CASE_DIR)/closing_handshake
	for file in $(RTL_FILES); do mkdir -p $(CASE_DIR)/closing_handshake/$$(dirname $$file); cp $$file $(CASE_DIR)/closing_handshake/$$file; done
	patch -s -d $(CASE_DIR)/closing_handshake -p1 < tests/cases/closing_handshake.patch
	for period in 8.138 7.398; do \
	  if $(call sim_run,$(addprefix $(CASE_DIR)/closing_handshake/,$(RTL_FILES)) $(CROSSING_BENCH_FILES) $(CROSSING_PROBE) +test=sreset_twice +period_ns=$$period,$(SIM_LIBRARIES),dfb_crossing_tb) \
	    > $(CASE_DIR)/closing_handshake/sreset_twice_$$period.log 2>&1 && ! grep -q 'BENCH FAIL' $(CASE_DIR)/closing_handshake/sreset_twice_$$period.log; then \
	    echo "sreset_twice passed the closing handshake at $$period ns"; exit 1; fi; \
	  grep "^BENCH FAIL sreset_twice: .* load_data changed at .* and was loaded" $(CASE_DIR)/closing_handshake/sreset_twice_$$period.log \
	    || { echo "sreset_twice gave no early load on the closing handshake at $$period ns"; exit 1; }; \
	done
	@echo "sreset_twice failed on the closing handshake at both periods"

check-clocks: $(CLOCK_DB)
	mkdir -p $(FLOW_DIR)/reports
	CHECK_DB=$< MODE_SDC=$(firstword $(MODE_SDCS)) CLOCK_REPORT=$(FLOW_DIR)/reports/clocks.$(basename $(notdir $<)).rpt \
	  $(PNR_RUN) scripts/check_clocks.tcl 2>&1 | tee $(FLOW_DIR)/check_clocks.log

# the testbench's workload run on the routed netlist, with the activity of every net of the design in
# SAIF, at the sclk period of GRADE; the sign-off runs its workload in the same way for its power figure
.PHONY: workload-activity
ACTIVITY_DIR = $(FLOW_DIR)/activity
WORKLOAD_SAIF = $(ACTIVITY_DIR)/workload$(grade_suffix).saif
WORKLOAD_SCOPE = dfb_tb.dut
POWER_SCOPE = $(subst .,/,$(WORKLOAD_SCOPE))
DESIGN_SCLK_PERIOD_NS := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
workload_period = $(if $(grade_suffix),$(FAST_SCLK_PERIOD_NS),$(DESIGN_SCLK_PERIOD_NS))
WORKLOAD_CASE = $(wildcard tests/cases/workload/*)

workload-activity: $(WORKLOAD_SAIF)

$(ACTIVITY_DIR)/workload$(grade_suffix).key: FORCE
	$(call routed,$(FLOW_DIR)/final.v)
	$(call key,$(FLOW_DIR)/final.v $(BENCH_FILES) $(WORKLOAD_CASE) $(SIM_LIBRARIES),$(workload_period) $(WORKLOAD_SCOPE) $(SIM_RUN))

# the run writes a SAIF of its own name, which takes the real name only once the run has passed
$(WORKLOAD_SAIF): $(ACTIVITY_DIR)/workload$(grade_suffix).key
	rm -f $@ $@.tmp
	$(call sim_activity_run,$(FLOW_DIR)/final.v $(BENCH_FILES) +test=workload +period_ns=$(workload_period),$(SIM_LIBRARIES),dfb_tb,$@.tmp,$(WORKLOAD_SCOPE)) \
	  2>&1 | tee $(ACTIVITY_DIR)/workload$(grade_suffix).log
	grep -q '^BENCH PASS' $(ACTIVITY_DIR)/workload$(grade_suffix).log
	test -s $@.tmp
	mv $@.tmp $@

# structure of the trees, hold and tie cells, and the tree's power at the typical corner and the sclk
# period of GRADE; on the routed database the gated branches run at their enables' share of the workload
.PHONY: report-clock-tree
CLOCK_PARASITICS = $(if $(filter %final.odb,$(CLOCK_DB)),extracted,estimated)
CLOCK_SAIF = $(if $(filter %final.odb,$(CLOCK_DB)),$(WORKLOAD_SAIF))
report-clock-tree: $(CLOCK_DB) $(CLOCK_SAIF)
	mkdir -p $(FLOW_DIR)/reports
	CHECK_DB=$< CLOCK_REPORT=$(FLOW_DIR)/reports/tree.$(basename $(notdir $<)).rpt \
	  $(PNR_RUN) scripts/report_clock_tree.tcl 2>&1 | tee $(FLOW_DIR)/report_clock_tree.log
	$(grade_period) REPORT_DB=$< PARASITICS=$(CLOCK_PARASITICS) TYP_LIBS="$(TYP_LIBS)" MODE_SDC=$(firstword $(MODE_SDCS)) \
	  POWER_SAIF=$(CLOCK_SAIF) POWER_SCOPE=$(POWER_SCOPE) POWER_REPORT=$(FLOW_DIR)/reports/clock_power$(grade_suffix).$(basename $(notdir $<)).rpt \
	  $(PNR_RUN) flow/report_clock_power.tcl 2>&1 | tee $(FLOW_DIR)/report_clock_power$(grade_suffix).log

# power of the routed layout at the typical corner with the workload's activity and the sclk period of
# GRADE, by class, unit and register enable; POWER_REFERENCE names another power table of the same
# layout, by default the sign-off's of that level, to set beside it
.PHONY: report-power report-power-fails
POWER_DIR = $(FLOW_DIR)/power$(grade_suffix)
POWER_REPORT = $(FLOW_DIR)/reports/power$(grade_suffix).rpt
POWER_REFERENCE ?= $(wildcard $(level_dir_$(GRADE)_$(VARIANT))/power/instances.tsv)

# $(call power_tables,SAIF,FOLDER)
power_tables = $(grade_period) REPORT_DB=$(ROUTED_DB) TYP_LIBS="$(TYP_LIBS)" MODE_SDC=$(firstword $(MODE_SDCS)) \
  POWER_SAIF=$(1) POWER_SCOPE=$(POWER_SCOPE) POWER_TABLES=$(2) $(PNR_RUN) flow/report_power.tcl

report-power: $(WORKLOAD_SAIF)
	$(call routed,$(ROUTED_DB))
	mkdir -p $(POWER_DIR) $(dir $(POWER_REPORT))
	rm -f $(POWER_DIR)/instances.tsv $(POWER_DIR)/pins.tsv $(POWER_DIR)/activity.txt
	$(call power_tables,$<,$(POWER_DIR)) 2>&1 | tee $(POWER_DIR)/report_power.log
	python3 scripts/report_power.py --instances $(POWER_DIR)/instances.tsv --pins $(POWER_DIR)/pins.tsv --activity $(POWER_DIR)/activity.txt \
	  $(if $(POWER_REFERENCE),--reference $(POWER_REFERENCE)) --macros $(MACROS) --clock-gate $(CLOCK_GATE_CELL) --enable-flop '$(SYNTH_ENABLE_FLOP)' \
	  --title "power of $(ROUTED_DB), $(GRADE) grade (sclk $(workload_period) ns), typical corner, extracted wires, the router's timer" \
	  --output $(POWER_REPORT)

# the report must stop on a SAIF cut short, one without the design's instance and one whose synthesized
# nets have other names
POWER_CASE_DIR = $(CASE_DIR)/power/$(VARIANT)$(grade_suffix)

report-power-fails: $(WORKLOAD_SAIF)
	$(call routed,$(ROUTED_DB))
	rm -rf $(POWER_CASE_DIR)
	mkdir -p $(POWER_CASE_DIR)
	head -c $$(( $$(stat -c %s $<) / 2 )) $< > $(POWER_CASE_DIR)/cut.saif
	sed 's/^(INSTANCE $(lastword $(subst ., ,$(WORKLOAD_SCOPE)))$$/&_other/' $< > $(POWER_CASE_DIR)/other_scope.saif
	sed 's/^(_/(renamed_/' $< > $(POWER_CASE_DIR)/renamed_nets.saif
	for case in cut other_scope renamed_nets; do \
	  if cmp -s $< $(POWER_CASE_DIR)/$$case.saif; then echo "$$case.saif was not changed"; exit 1; fi; \
	  if $(call power_tables,$(POWER_CASE_DIR)/$$case.saif,$(POWER_CASE_DIR)/$$case) > $(POWER_CASE_DIR)/$$case.log 2>&1; then \
	    echo "the power report read $$case.saif"; exit 1; fi; \
	  test ! -e $(POWER_CASE_DIR)/$$case/instances.tsv || { echo "the power report wrote a table from $$case.saif"; exit 1; }; \
	done
	grep -h 'read_saif_nets: \|report_power: only' $(POWER_CASE_DIR)/*.log
	grep -q 'read_saif_nets: .*cut.saif ends inside [0-9]* open forms' $(POWER_CASE_DIR)/cut.log
	grep -q 'read_saif_nets: .*other_scope.saif has no instance $(POWER_SCOPE)$$' $(POWER_CASE_DIR)/other_scope.log
	grep -q 'report_power: only [0-9.]*% of the signal pins take activity from .*renamed_nets.saif' $(POWER_CASE_DIR)/renamed_nets.log
	@echo "the power report stopped on the three bad SAIF files"

# the check must reject a database placed without a tree
check-clocks-fails: $(FLOW_DIR)/7_detail_place.odb
	mkdir -p $(CASE_DIR)
	if CHECK_DB=$< MODE_SDC=$(firstword $(MODE_SDCS)) CLOCK_REPORT=$(CASE_DIR)/clocks.7_detail_place.rpt \
	  $(PNR_RUN) scripts/check_clocks.tcl > $(CASE_DIR)/check_clocks_untreed.log 2>&1; then \
	  echo "check_clocks passed a database without a clock tree"; exit 1; fi
	grep '^FAIL' $(CASE_DIR)/check_clocks_untreed.log
	grep -q '^FAIL clock branch hclk has sinks on its root net' $(CASE_DIR)/check_clocks_untreed.log
	@echo "check_clocks rejected the database without a clock tree"

# the check must reject an SRAM clocked after the registers of its branch
check-clocks-sram-fails: $(CLOCK_DB)
	mkdir -p $(CASE_DIR)/$(VARIANT)
	SOURCE_DB=$< BAD_DB=$(CASE_DIR)/$(VARIANT)/late_sram_clock.odb $(PNR_RUN) tests/cases/late_sram_clock.tcl 2>&1 | tee $(CASE_DIR)/$(VARIANT)/late_sram_clock.log
	if CHECK_DB=$(CASE_DIR)/$(VARIANT)/late_sram_clock.odb MODE_SDC=$(firstword $(MODE_SDCS)) CLOCK_REPORT=$(CASE_DIR)/$(VARIANT)/clocks.late_sram_clock.rpt \
	  $(PNR_RUN) scripts/check_clocks.tcl > $(CASE_DIR)/$(VARIANT)/check_clocks_late_sram.log 2>&1; then \
	  echo "check_clocks passed an SRAM clocked after its registers"; exit 1; fi
	grep '^FAIL' $(CASE_DIR)/$(VARIANT)/check_clocks_late_sram.log
	grep -q '^FAIL clock branch sclk (slow): an SRAM clock pin at .* after the latest register' $(CASE_DIR)/$(VARIANT)/check_clocks_late_sram.log
	@echo "check_clocks rejected the late SRAM clock"

# PIN_REFERENCE names the table of an earlier revision to compare with, and with PIN_DB empty
# the two tables alone are compared
check-pins: $(PIN_DB)
	mkdir -p $(FLOW_DIR)
	CHECK_DB=$< PIN_TABLE=$(PIN_TABLE) REFERENCE_TABLE=$(PIN_REFERENCE) $(PNR_RUN) scripts/check_pins.tcl 2>&1 | tee $(FLOW_DIR)/check_pins.log

# the check must reject pins moved off their edge, past 0.78 of the width and away from the reference table
check-pins-fails: $(PIN_DB)
	mkdir -p $(CASE_DIR)
	CHECK_DB=$< PIN_TABLE=$(CASE_DIR)/pins.csv $(PNR_RUN) scripts/check_pins.tcl > $(CASE_DIR)/check_pins.log 2>&1
	SOURCE_DB=$< BAD_DB=$(CASE_DIR)/bad_pins.odb $(PNR_RUN) tests/cases/bad_pins.tcl 2>&1 | tee $(CASE_DIR)/bad_pins.log
	if CHECK_DB=$(CASE_DIR)/bad_pins.odb PIN_TABLE=$(CASE_DIR)/bad_pins.csv REFERENCE_TABLE=$(CASE_DIR)/pins.csv \
	  $(PNR_RUN) scripts/check_pins.tcl > $(CASE_DIR)/check_bad_pins.log 2>&1; then \
	  echo "check_pins passed the moved pins"; exit 1; fi
	grep '^FAIL' $(CASE_DIR)/check_bad_pins.log
	for fault in 'scan_en is on the south edge' 'det_valid ends at' 'beam_valid moved in y' 'ping_index\[7\] moved in y' 'east pins are in the order'; do \
	  grep -q "^FAIL.*$$fault" $(CASE_DIR)/check_bad_pins.log || { echo "check_pins missed: $$fault"; exit 1; }; \
	done
	@echo "check_pins rejected the moved pins"

# spare cells of a routed layout: every kind in every group, every logic cell within reach of a group,
# spare inputs held by tie cells, spare outputs and diodes left open
.PHONY: check-spares check-spares-fails
SPARE_REACH_UM = 150
CHECK_DIR = $(BUILD)/checks/$(VARIANT)
check_spares = python3 scripts/check_spares.py --def $(1) --lef $(CELL_LEF) $(MACRO_LEFS) --reach $(SPARE_REACH_UM)

check-spares:
	$(call routed,$(FLOW_DIR)/final.def)
	mkdir -p $(CHECK_DIR)
	$(call check_spares,$(FLOW_DIR)/final.def) 2>&1 | tee $(CHECK_DIR)/check_spares.log

# the check must pass the synthetic layout of two groups and reject eight bad copies of it, each for its fault
SPARE_CASE ?= tests/cases/spare_groups.def
SPARE_CASE_DIR = $(CASE_DIR)/spares
SPARE_FAULTS = 'far_group:logic cell .* um from the nearest spare group [0-9]*, beyond $(SPARE_REACH_UM) um' \
  'loaded_output:output Y of spare_g000_nand0 is loaded on net' 'missing_kind:group 000 holds 0 mux spares' \
  'unknown_kind:spare_g001_ebuf0 is of no known spare kind' 'untied_input:input A of spare_g000_inv0 is on net .*, not by a tie cell' \
  'connected_diode:diode spare_g001_diode0 is connected' 'no_spares:no spares' 'cut:the DEF ends inside NETS'

check-spares-fails:
	rm -rf $(SPARE_CASE_DIR) && mkdir -p $(SPARE_CASE_DIR)
	$(call check_spares,$(SPARE_CASE)) > $(SPARE_CASE_DIR)/good.log 2>&1 || { cat $(SPARE_CASE_DIR)/good.log; echo "check_spares rejected $(SPARE_CASE) itself"; exit 1; }
	python3 tests/cases/bad_spares.py $(SPARE_CASE) $(SPARE_CASE_DIR)
	for fault in $(SPARE_FAULTS); do \
	  name=$${fault%%:*}; \
	  if $(call check_spares,$(SPARE_CASE_DIR)/$$name.def) > $(SPARE_CASE_DIR)/$$name.log 2>&1; then \
	    echo "check_spares passed $$name.def"; exit 1; fi; \
	  grep '^FAIL' $(SPARE_CASE_DIR)/$$name.log; \
	  grep -q "^FAIL $${fault#*:}" $(SPARE_CASE_DIR)/$$name.log || { echo "check_spares missed: $$fault"; exit 1; }; \
	done
	@echo "check_spares rejected the eight bad layouts"

# the frozen outline: die, rows, tracks, pins, macros, keep-out and supply wiring of a routed layout,
# line by line against release 2.0's table of the same revision
.PHONY: check-outline check-outline-fails record-outline
OUTLINE_TABLE = tests/cases/release_2_0_outline_$(VARIANT).txt
outline_table = python3 scripts/outline_table.py $(1) --cell-lef $(CELL_LEF)

check-outline:
	$(call routed,$(FLOW_DIR)/final.def)
	mkdir -p $(CHECK_DIR)
	$(call outline_table,$(FLOW_DIR)/final.def) --output $(CHECK_DIR)/outline.txt --compare $(OUTLINE_TABLE) 2>&1 | tee $(CHECK_DIR)/check_outline.log

# writes the table of a routed DEF that becomes the reference, named in the table's first line by OUTLINE_SOURCE
OUTLINE_DEF ?= $(FLOW_DIR)/final.def
record-outline:
	@test -n "$(OUTLINE_SOURCE)" || { echo "OUTLINE_SOURCE must name the DEF for the table's first line"; exit 1; }
	$(call outline_table,$(OUTLINE_DEF)) --source "$(OUTLINE_SOURCE)" --output $(OUTLINE_TABLE)

# the check must find a pin moved by one track and a macro moved by one site in a copy of the routed DEF,
# and fail without its table
OUTLINE_CASE_DIR = $(CASE_DIR)/outline/$(VARIANT)
OUTLINE_MOVED_PIN = beam_valid
OUTLINE_MOVED_MACRO = u_corner_turn.u_bank_0.u_macro

check-outline-fails:
	$(call routed,$(FLOW_DIR)/final.def)
	rm -rf $(OUTLINE_CASE_DIR) && mkdir -p $(OUTLINE_CASE_DIR)
	python3 tests/cases/moved_outline.py $(FLOW_DIR)/final.def $(OUTLINE_CASE_DIR)/moved.def --pin $(OUTLINE_MOVED_PIN) --macro $(OUTLINE_MOVED_MACRO)
	if $(call outline_table,$(OUTLINE_CASE_DIR)/moved.def) --compare $(OUTLINE_TABLE) > $(OUTLINE_CASE_DIR)/moved.log 2>&1; then \
	  echo "the outline check passed a moved pin and macro"; exit 1; fi
	grep '^FAIL' $(OUTLINE_CASE_DIR)/moved.log
	for item in 'pin $(OUTLINE_MOVED_PIN) ' 'macro $(OUTLINE_MOVED_MACRO) '; do \
	  grep -q "^FAIL .* is not in the DEF.s table: $$item" $(OUTLINE_CASE_DIR)/moved.log || { echo "the outline check missed the old $$item"; exit 1; }; \
	  grep -q "^FAIL the DEF.s table has line [0-9]* in its place: $$item" $(OUTLINE_CASE_DIR)/moved.log || { echo "the outline check missed the new $$item"; exit 1; }; \
	done
	test "$$(grep -c '^FAIL' $(OUTLINE_CASE_DIR)/moved.log)" -eq 4
	if $(call outline_table,$(FLOW_DIR)/final.def) --compare $(OUTLINE_CASE_DIR)/no_table.txt > $(OUTLINE_CASE_DIR)/no_table.log 2>&1; then \
	  echo "the outline check passed without its table"; exit 1; fi
	grep '^FAIL table .*no_table.txt is missing' $(OUTLINE_CASE_DIR)/no_table.log
	@echo "the outline check found the moved pin and macro and failed without its table"

# equivalence of the last netlist of the flow with the RTL
equiv: $(FLOW_DIR)/6_scan_stitch.odb
	$(EQUIV_RUN) $(FLOW_DIR)/6_scan_stitch.v

# equivalence of the synthesized netlist with the RTL, clock gates taken as enables by the hints
.PHONY: equiv-synth
equiv-synth: $(SYNTH_NETLIST)
	EQUIV_DIR=$(EQUIV_DIR)/synth $(EQUIV_RUN) $(SYNTH_NETLIST)

# equivalence with the frozen RTL of the surviving mutants that no test catches, each synthesized from a copy of rtl/
EQUIV_MUTANT_DIR ?= $(BUILD)/verif/equiv_mutants
SURVIVORS ?= 16 29 90 95 98 101 108
export EQUIV_MUTANT_DIR

.PHONY: equiv-mutant equiv-mutants equiv-mutants-fails
equiv-mutant:
	$(EQUIV_MUTANT_RUN) $(MUTANT)

equiv-mutants:
	failed=""; \
	for number in $(SURVIVORS); do $(EQUIV_MUTANT_RUN) $$number || failed="$$failed $$number"; done; \
	if [ -n "$$failed" ]; then echo "mutants not proved equivalent:$$failed"; exit 1; fi

# the run must find a changed identifier word unequal
equiv-mutants-fails:
	if $(EQUIV_MUTANT_RUN) id_word; then echo "the changed identifier was proved equivalent"; exit 1; fi
	grep -q 'not equivalent' $(EQUIV_MUTANT_DIR)/id_word/verdict

# the surviving mutants whose change stays inside a unit, proved equal to the frozen RTL there with the model
# checker, where the equivalence run gave no functional answer (scripts/prove_mutant.py, formal/)
PROVED_MUTANTS ?= 16 95 101 108
PROVE_MUTANT_TIMEOUT_S ?= 900

.PHONY: prove-mutants prove-mutants-fails
prove-mutants:
	failed=""; \
	for number in $(PROVED_MUTANTS); do \
	  python3 scripts/prove_mutant.py $$number --timeout $(PROVE_MUTANT_TIMEOUT_S) --folder $(BUILD)/formal || failed="$$failed $$number"; \
	done; \
	if [ -n "$$failed" ]; then echo "mutants not proved:$$failed"; exit 1; fi

# each unit must find its bad input, a change on top of the mutant that the unit's ports show, unequal
prove-mutants-fails:
	mkdir -p $(BUILD)/formal
	for number in $(PROVED_MUTANTS); do \
	  if python3 scripts/prove_mutant.py $$number --bad --timeout 300 --folder $(BUILD)/formal > $(BUILD)/formal/bad_$$number.txt; then \
	    echo "unit $$number proved its bad input"; exit 1; fi; \
	  grep "^mutant_$${number}_bad: FAIL" $(BUILD)/formal/bad_$$number.txt || { echo "unit $$number gave no counterexample"; exit 1; }; \
	done
	@echo "every unit found its bad input unequal"

# a saturated bin power needs a sum of the last unscaled stage at -32768 in both parts (model/bin_power_reach.py)
.PHONY: bin-power-reach bin-power-reach-fails
bin-power-reach:
	python3 model/bin_power_reach.py

# at COEF_WIDTH 18 the window reaches -32768, which the check must find
bin-power-reach-fails:
	mkdir -p $(BUILD)/formal
	if python3 model/bin_power_reach.py --coef-width 18 > $(BUILD)/formal/bin_power_reach_18.txt; then \
	  echo "the check passed a window that reaches -32768"; exit 1; fi
	grep 'REDUCTION FAILS: the window can give -32768' $(BUILD)/formal/bin_power_reach_18.txt

# timing of the placed design, slow corner, each mode
report-placed: $(FLOW_DIR)/7_detail_place.odb
	for sdc in $(MODE_SDCS); do \
	  REPORT_DB=$< MODE_SDC=$$sdc $(PNR_RUN) flow/report_placed.tcl 2>&1 | tee $(FLOW_DIR)/report_placed.$$(basename $$sdc .sdc).log; \
	done

# worst paths of a signed-off revision on the sign-off's own extracted wires, setup at the slow
# corner and hold at the fast one, one session a mode and corner, at the sclk period of GRADE and
# held to the worst slack of that grade's level
.PHONY: report-paths report-paths-fails paths-picture paths-picture-fast
PATHS_SIGNOFF ?= $(level_dir_$(GRADE)_$(VARIANT))
PATHS_DIR = $(FLOW_DIR)/reports/paths$(grade_suffix)
PATHS_SLOW = slow_1p08V_125C
PATHS_FAST = fast_1p32V_m40C
paths_groups_func = beam input {beam_*} beam output {beam_*} ping input {ping_*} det input {det_*} det output {det_*} \
  ahb input {ahb_*} ahb output {ahb_*} hresetn input hresetn
paths_groups_shift = scan_in input {scan_in*} scan_out output {scan_out*}

paths_session = $(grade_period) PATHS_DB=$(ROUTED_DB) PATHS_LIBS="$(2)" PATHS_SPEF=$(PATHS_SIGNOFF)/parasitics/$(3).spef \
  PATHS_SDC=constraints/$(1).sdc PATHS_SIDE=$(4) PATHS_REPORT=$(PATHS_DIR)/$(1)_$(4).rpt PATHS_PORT_GROUPS="$(paths_groups_$(1))" \
  $(PNR_RUN) flow/report_paths.tcl > $(PATHS_DIR)/$(1)_$(4).log 2>&1

report-paths: $(ROUTED_DB)
	for spef in $(PATHS_SIGNOFF)/parasitics/$(PATHS_SLOW).spef $(PATHS_SIGNOFF)/parasitics/$(PATHS_FAST).spef; do \
	  test -s $$spef || { echo "$$spef is missing: run the $(GRADE) sign-off of the $(VARIANT) revision first"; exit 1; }; done
	mkdir -p $(PATHS_DIR)
	rm -f $(PATHS_DIR)/*.rpt
	$(call paths_session,func,$(SLOW_LIBS),$(PATHS_SLOW),max)
	$(call paths_session,func,$(FAST_LIBS),$(PATHS_FAST),min)
	$(call paths_session,shift,$(SLOW_LIBS),$(PATHS_SLOW),max)
	$(call paths_session,shift,$(FAST_LIBS),$(PATHS_FAST),min)
	python3 scripts/path_table.py --reports $(PATHS_DIR) --signoff $(PATHS_SIGNOFF) --output $(PATHS_DIR)/paths.rst \
	  --pins $(PATHS_DIR)/worst_pins.txt 2>&1 | tee $(PATHS_DIR)/path_table.log
	@grep -q '^path_table: ' $(PATHS_DIR)/path_table.log

# the table must reject reports whose worst path is not the sign-off's, and a line that it cannot read
report-paths-fails:
	@test -s $(PATHS_DIR)/worst_pins.txt || { echo "run make report-paths first"; exit 1; }
	rm -rf $(CASE_DIR)/paths && mkdir -p $(CASE_DIR)/paths/slack $(CASE_DIR)/paths/unread
	cp $(PATHS_DIR)/*.rpt $(CASE_DIR)/paths/slack
	cp $(PATHS_DIR)/*.rpt $(CASE_DIR)/paths/unread
	sed -i -f tests/cases/changed_slack.sed $(CASE_DIR)/paths/slack/func_max.rpt
	sed -i '0,/data arrival time/s/data arrival time/data arrival moment/' $(CASE_DIR)/paths/unread/func_min.rpt
	for case in slack unread; do \
	  if python3 scripts/path_table.py --reports $(CASE_DIR)/paths/$$case --signoff $(PATHS_SIGNOFF) \
	    --output $(CASE_DIR)/paths/$$case/paths.rst > $(CASE_DIR)/paths/$$case.log 2>&1; then \
	    echo "the path table passed the $$case case"; exit 1; fi; \
	  grep '^FAIL' $(CASE_DIR)/paths/$$case.log; \
	done
	grep -q '^FAIL func setup: worst slack' $(CASE_DIR)/paths/slack.log
	grep -q '^FAIL .*func_min.rpt.*unread line: .*data arrival moment' $(CASE_DIR)/paths/unread.log
	@echo "the path table rejected both cases"

# the routed base with its two worst setup paths drawn over it
paths-picture: doc/images/dfb_paths.png
doc/images/dfb_paths.png: $(PATHS_DIR)/worst_pins.txt $(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds scripts/picture_paths.py
	$(PYTHON_EXE) scripts/picture_paths.py --def $(FLOW_DIR)/final.def --gds $(FLOW_DIR)/final.gds --pins $< --output $@

# the same with the two worst setup paths of the fast grade
paths-picture-fast: doc/images/dfb_paths_fast.png
doc/images/dfb_paths_fast.png: $(FLOW_DIR)/reports/paths_fast/worst_pins.txt scripts/picture_paths.py
	$(call routed,$(FLOW_DIR)/final.def $(FLOW_DIR)/final.gds)
	$(PYTHON_EXE) scripts/picture_paths.py --def $(FLOW_DIR)/final.def --gds $(FLOW_DIR)/final.gds --pins $< --output $@

ci-flow: check-flow check-floorplan check-floorplan-fails equiv

validate:
	for config in $(SIGNOFF_CONFIG) $(NARROW_CONFIG) $(FAST_CONFIG) $(FAST_NARROW_CONFIG); do signoff validate $$config; done

# sign-off command: lock, design, testbench, coverage and mutants on the RTL
SIGNOFF_CONFIG = signoff/dfb.toml
NARROW_CONFIG = signoff/dfb_narrow.toml
SIGNOFF_DIR = $(BUILD)/signoff

# each level's configuration and sign-off folder, by grade and revision
level_config_standard_base = $(SIGNOFF_CONFIG)
level_config_standard_narrow = $(NARROW_CONFIG)
level_config_fast_base = $(FAST_CONFIG)
level_config_fast_narrow = $(FAST_NARROW_CONFIG)
level_dir_standard_base = $(SIGNOFF_DIR)/dfb-base
level_dir_standard_narrow = $(SIGNOFF_DIR)/narrow
level_dir_fast_base = $(SIGNOFF_DIR)/dfb-fast-base
level_dir_fast_narrow = $(SIGNOFF_DIR)/dfb-fast-narrow

# the fast grade's configurations, generated from the standard grade's and the fast limits
FAST_CONFIG = signoff/dfb_fast.toml
FAST_NARROW_CONFIG = signoff/dfb_fast_narrow.toml
FAST_LIMITS = signoff/dfb_fast.limits.toml
FAST_SCLK_PERIOD_NS = 7.398
FAST_CONFIG_DIR = $(BUILD)/fast_configs

.PHONY: check-fast-configs check-fast-configs-fails
# the workload power bounds of the two grades, as the configurations give them
POWER_GOAL_MW = 110.0
FAST_POWER_GOAL_MW = 121.0
check-fast-configs:
	python3 scripts/fast_configs.py --limits $(FAST_LIMITS) --period $(FAST_SCLK_PERIOD_NS) \
	  --output-dir $(FAST_CONFIG_DIR) --compare-dir signoff

# the comparison must fail once a standard configuration changes and its fast one is not generated again
check-fast-configs-fails:
	rm -rf $(CASE_DIR)/fast_configs
	mkdir -p $(CASE_DIR)/fast_configs/standard
	for config in $(SIGNOFF_CONFIG) $(NARROW_CONFIG); do \
	  sed -f tests/cases/changed_crossing.sed $$config > $(CASE_DIR)/fast_configs/standard/$$(basename $$config); \
	  if cmp -s $$config $(CASE_DIR)/fast_configs/standard/$$(basename $$config); then echo "$$config was not changed"; exit 1; fi; \
	done
	if python3 scripts/fast_configs.py --limits $(FAST_LIMITS) --period $(FAST_SCLK_PERIOD_NS) --source-dir $(CASE_DIR)/fast_configs/standard \
	  --output-dir $(CASE_DIR)/fast_configs/generated --compare-dir signoff > $(CASE_DIR)/fast_configs/compare.log 2>&1; then \
	  echo "the comparison passed changed configurations"; exit 1; fi
	grep '^FAIL' $(CASE_DIR)/fast_configs/compare.log
	for config in $(FAST_CONFIG) $(FAST_NARROW_CONFIG); do \
	  grep -q "^FAIL $$config differs from .* in 1 line, first at line [0-9]*: to = \[\"u_reset_sync.meta\"\]$$" $(CASE_DIR)/fast_configs/compare.log \
	    || { echo "the comparison missed the change behind $$config"; exit 1; }; \
	done
	@echo "the comparison rejected both changed configurations"
	# fast configurations that copy the standard grade's power bound, rather than scale it by the periods
	mkdir -p $(CASE_DIR)/fast_configs/copied_power
	for config in $(FAST_CONFIG) $(FAST_NARROW_CONFIG); do \
	  sed 's/^max = $(FAST_POWER_GOAL_MW)$$/max = $(POWER_GOAL_MW)/' $$config > $(CASE_DIR)/fast_configs/copied_power/$$(basename $$config); \
	  if cmp -s $$config $(CASE_DIR)/fast_configs/copied_power/$$(basename $$config); then echo "$$config has no power bound of $(FAST_POWER_GOAL_MW) mW"; exit 1; fi; \
	done
	if python3 scripts/fast_configs.py --limits $(FAST_LIMITS) --period $(FAST_SCLK_PERIOD_NS) \
	  --output-dir $(CASE_DIR)/fast_configs/generated --compare-dir $(CASE_DIR)/fast_configs/copied_power > $(CASE_DIR)/fast_configs/copied_power.log 2>&1; then \
	  echo "the comparison passed fast configurations with the standard grade's power bound"; exit 1; fi
	for config in $(FAST_CONFIG) $(FAST_NARROW_CONFIG); do \
	  grep -q "^FAIL $(CASE_DIR)/fast_configs/copied_power/$$(basename $$config) differs from .* in 1 line, first at line [0-9]*: max = $(FAST_POWER_GOAL_MW)$$" $(CASE_DIR)/fast_configs/copied_power.log \
	    || { echo "the comparison missed the copied power bound in $$config"; exit 1; }; \
	done
	@echo "the comparison rejected both fast configurations with a copied power bound"

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_DIR)/function

# constraints and taps of the placed design in every mode and corner
ci-early: $(FLOW_DIR)/6_scan_stitch.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/6_scan_stitch.def -j $(THREADS) --out $(SIGNOFF_DIR)/early

# the whole sign-off: the project's own checks on the final layout, then the sign-off command at the
# standard grade and after it at the fast one, each level in its own folder;
# SIGNOFF_FLAGS passes --record or --release to the runs of all four levels
SIGNOFF_FLAGS ?=
signoff_level = signoff run $(level_config_$(1)_$(2)) -j $(THREADS) --out $(level_dir_$(1)_$(2)) $(SIGNOFF_FLAGS)
.PHONY: signoff signoff-base
signoff: signoff-base

# every call names its grade, so that a GRADE given to make reaches neither grade's steps
signoff-base: gds power-sources
	$(MAKE) check-synth-netlist check-synth-netlist-fails
	$(MAKE) views GRADE=standard
	$(MAKE) views GRADE=fast
	$(MAKE) check-floorplan-final check-floorplan-final-fails check-floorplan-utilization-fails check-pins check-clocks check-clocks-sram-fails report-clock-tree scan-sim four-state
	$(MAKE) check-spares check-spares-fails check-outline check-outline-fails
	$(MAKE) crossing-sim crossing-sim-netlist
	$(call signoff_level,standard,base)
	$(MAKE) report-paths GRADE=standard
	$(MAKE) report-paths-fails GRADE=standard
	$(call signoff_level,fast,base)
	$(MAKE) report-paths GRADE=fast

# continuous integration, the README's test command
ci: check-fast-configs check-fast-configs-fails ci-function four-state four-state-fails four-state-hresp-fails crossing-sim crossing-sim-fails ci-flow ci-early

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(BUILD)/cases

FORCE:

# narrowed revision, the base's routed design placed and routed again on an outline whose east edge
# moves in. Its stages run at a thread count of their own, which their keys hold, so that they
# repeat exactly and leave the base's keys alone. The count overrides a THREADS given to make,
# which would otherwise set it.
.PHONY: narrow narrow-reports narrow-picture narrow-checks check-pins-narrow-fails signoff-narrow
NARROW_DIR = $(BUILD)/flow/narrow
BASE_DIR = $(BUILD)/flow/base
NARROW_THREADS = 8
# FLOW_DIR is exported, so a make called from here would keep the base's unless it is named
NARROW_VARIANT = VARIANT=narrow FLOW_DIR=$(NARROW_DIR)
NARROW_STAGES = 3_outline 4_grid 5_global_place 7_detail_place 8_clock_tree 9_route 9_eco 10_finish
narrow_input_3_outline = $(BASE_DIR)/final.odb
narrow_input_4_grid = $(NARROW_DIR)/3_outline.odb
narrow_input_5_global_place = $(NARROW_DIR)/4_grid.odb
narrow_input_7_detail_place = $(NARROW_DIR)/5_global_place.odb
narrow_input_8_clock_tree = $(NARROW_DIR)/7_detail_place.odb
narrow_input_9_route = $(NARROW_DIR)/8_clock_tree.odb
narrow_input_9_eco = $(NARROW_DIR)/9_route.odb
narrow_input_10_finish = $(NARROW_DIR)/9_eco.odb
# the base's mean sclk arrival, to which the routed ECO brings the narrowed revision's
BASE_ARRIVAL = $(BASE_DIR)/reports/clock_arrival.txt
narrow_extra_9_eco = $(BASE_ARRIVAL)
# a stage of its own in flow/narrow, else the base's script
narrow_script = $(firstword $(wildcard flow/narrow/$(1).tcl) flow/$(1).tcl)

define narrow_stage
$(NARROW_DIR)/keys/$(1).key: $(narrow_input_$(1)) $(narrow_extra_$(1)) FORCE
	$$(call key,$(call narrow_script,$(1)) flow/narrow/load.tcl $(stage_tools_$(1)) $(stage_scripts_$(1)) $(FLOW_COMMON) $(narrow_input_$(1)) $(narrow_extra_$(1)),$(NARROW_THREADS) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS) $(LAYOUT_SCLK_PERIOD_NS))

$(NARROW_DIR)/$(1).odb: private override THREADS = $(NARROW_THREADS)
$(NARROW_DIR)/$(1).odb: $(NARROW_DIR)/keys/$(1).key
	STAGE=$(1) STAGE_INPUT=$(narrow_input_$(1)) BASE_ARRIVAL=$(BASE_ARRIVAL) FLOW_DIR=$(NARROW_DIR) VARIANT=narrow $(layout_period) \
	  $$(PNR_RUN) $(call narrow_script,$(1)) 2>&1 | tee $(NARROW_DIR)/$(1).log
	@test -s $$@
endef
$(foreach stage,$(NARROW_STAGES),$(eval $(call narrow_stage,$(stage))))

narrow: $(NARROW_DIR)/10_finish.odb

# 10_finish writes the final database, DEF and netlist beside its own
$(NARROW_DIR)/10_finish.def: $(NARROW_DIR)/10_finish.odb
	@test -s $@

# timing of the tree, the routes and the routed ECO
narrow-reports: $(NARROW_DIR)/reports/eco.summary
	$(MAKE) $(NARROW_VARIANT) clock-tree route

$(NARROW_DIR)/reports/eco.summary: $(NARROW_DIR)/9_eco.odb flow/report_timing.tcl
	REPORT_DB=$< REPORT_NAME=eco PARASITICS=extracted FLOW_DIR=$(NARROW_DIR) $(layout_period) $(PNR_RUN) flow/report_timing.tcl 2>&1 | tee $(NARROW_DIR)/report_eco.log
	@test -s $@

# picture of the narrowed layout, drawn as the base's
narrow-picture: doc/images/dfb_narrow_routed.png
doc/images/dfb_narrow_routed.png: $(NARROW_DIR)/10_finish.def flow/picture.tcl

# the base's pin table, the reference of the narrowed pins
NARROW_PIN_REFERENCE = $(NARROW_DIR)/base_pins.csv

$(NARROW_PIN_REFERENCE): $(BASE_DIR)/final.odb scripts/check_pins.tcl
	mkdir -p $(NARROW_DIR)
	CHECK_DB=$< PIN_TABLE=$@ VARIANT=base $(PNR_RUN) scripts/check_pins.tcl 2>&1 | tee $(NARROW_DIR)/check_base_pins.log

narrow-checks: $(NARROW_DIR)/10_finish.odb $(NARROW_PIN_REFERENCE)
	$(MAKE) $(NARROW_VARIANT) check-pins PIN_REFERENCE=$(NARROW_PIN_REFERENCE)
	$(MAKE) $(NARROW_VARIANT) check-clocks report-clock-tree scan-sim four-state check-floorplan-final check-floorplan-utilization-fails SIM_DIR=$(NARROW_DIR)/sim
	$(MAKE) $(NARROW_VARIANT) check-spares check-outline check-outline-fails

# the comparison must reject an east pin that has moved in height
check-pins-narrow-fails: $(NARROW_DIR)/10_finish.odb $(NARROW_PIN_REFERENCE)
	mkdir -p $(CASE_DIR)/narrow
	SOURCE_DB=$(NARROW_DIR)/final.odb BAD_DB=$(CASE_DIR)/narrow/moved_pin.odb $(PNR_RUN) tests/cases/moved_narrow_pin.tcl 2>&1 | tee $(CASE_DIR)/narrow/moved_pin.log
	if CHECK_DB=$(CASE_DIR)/narrow/moved_pin.odb PIN_TABLE=$(CASE_DIR)/narrow/moved_pin.csv REFERENCE_TABLE=$(NARROW_PIN_REFERENCE) VARIANT=narrow \
	  $(PNR_RUN) scripts/check_pins.tcl > $(CASE_DIR)/narrow/check_moved_pin.log 2>&1; then \
	  echo "check_pins passed a moved pin"; exit 1; fi
	grep '^FAIL' $(CASE_DIR)/narrow/check_moved_pin.log
	grep -q '^FAIL pin ping_index\[3\] moved in y' $(CASE_DIR)/narrow/check_moved_pin.log
	test "$$(grep -c '^FAIL' $(CASE_DIR)/narrow/check_moved_pin.log)" -eq 1
	@echo "check_pins rejected the moved pin"

# the narrowed netlist against the base's, register by register, scan included
.PHONY: equiv-narrow equiv-narrow-fails
equiv-narrow: $(NARROW_DIR)/10_finish.odb
	$(call equiv_netlists_run,$(BASE_DIR)/final.v,$(NARROW_DIR)/final.v,$(NARROW_DIR)/equiv)

# the proof must fail on a copy of the narrowed netlist with one NAND turned NOR
equiv-narrow-fails: $(NARROW_DIR)/10_finish.odb
	mkdir -p $(CASE_DIR)/narrow
	sed -f tests/cases/changed_gate.sed $(NARROW_DIR)/final.v > $(CASE_DIR)/narrow/changed_gate.v
	if cmp -s $(NARROW_DIR)/final.v $(CASE_DIR)/narrow/changed_gate.v; then echo "no gate was changed"; exit 1; fi
	if $(call equiv_netlists_run,$(BASE_DIR)/final.v,$(CASE_DIR)/narrow/changed_gate.v,$(CASE_DIR)/narrow/equiv) \
	  > $(CASE_DIR)/narrow/equiv_changed_gate.log 2>&1; then echo "the proof passed a changed gate"; exit 1; fi
	grep '^equiv_netlists: .* differs from' $(CASE_DIR)/narrow/equiv_changed_gate.log
	@echo "the proof found the changed gate"

# release 1.0 is commit cac0d1d, whose netlists' sha256 are kept by their paths in its build
RELEASE_COMMIT = cac0d1d
RELEASE_HASHES = tests/cases/release_$(RELEASE_COMMIT).sha256

# $(call check_release_hash,FILE,PATH IN RELEASE_HASHES)
define check_release_hash
	@test -s $(1) || { echo "FAIL $(1) is missing or empty"; exit 1; }
	@expected=$$(awk '$$2 == "$(2)" { print $$1 }' $(RELEASE_HASHES)); \
	  actual=$$(sha256sum < $(1) | cut -c1-64); \
	  test -n "$$expected" || { echo "FAIL $(RELEASE_HASHES) holds no hash of $(2)"; exit 1; }; \
	  if [ "$$actual" != "$$expected" ]; then \
	    echo "FAIL $(1) is not release 1.0's $(2): sha256 $$actual, $(RELEASE_COMMIT) gives $$expected"; exit 1; fi; \
	  echo "$(1) is release 1.0's $(2), sha256 $$actual"
endef

# synth.v is taken as it stands and never rebuilt here, because the layout was built on it; it is held
# to the hash of the netlist that release 2.2's layouts are built on
SYNTH_HASH = tests/cases/synth_netlist.sha256
.PHONY: check-synth-netlist check-synth-netlist-fails record-synth-hash
check-synth-netlist:
	@test -s $(SYNTH_NETLIST) || { echo "FAIL $(SYNTH_NETLIST) is missing or empty"; exit 1; }
	@expected=$$(awk '$$2 == "build/synth/synth.v" { print $$1 }' $(SYNTH_HASH)); \
	  actual=$$(sha256sum < $(SYNTH_NETLIST) | cut -c1-64); \
	  test -n "$$expected" || { echo "FAIL $(SYNTH_HASH) holds no hash of build/synth/synth.v"; exit 1; }; \
	  if [ "$$actual" != "$$expected" ]; then \
	    echo "FAIL $(SYNTH_NETLIST) is not the recorded netlist: sha256 $$actual, $(SYNTH_HASH) gives $$expected"; exit 1; fi; \
	  echo "$(SYNTH_NETLIST) is the recorded netlist, sha256 $$actual"

# writes the hash of a new synthesized netlist, once its layouts are signed off
record-synth-hash: $(SYNTH_NETLIST)
	{ echo "# generated by make record-synth-hash"; sha256sum < $< | sed 's| .*| build/synth/synth.v|'; } > $(SYNTH_HASH)

# the check must reject a copy of synth.v with one NAND turned NOR
check-synth-netlist-fails:
	@test -s $(SYNTH_NETLIST) || { echo "$(SYNTH_NETLIST) is missing or empty"; exit 1; }
	mkdir -p $(CASE_DIR)/synth
	sed -f tests/cases/changed_gate.sed $(SYNTH_NETLIST) > $(CASE_DIR)/synth/changed_gate.v
	if cmp -s $(SYNTH_NETLIST) $(CASE_DIR)/synth/changed_gate.v; then echo "no gate was changed"; exit 1; fi
	if $(MAKE) --no-print-directory check-synth-netlist SYNTH_NETLIST=$(CASE_DIR)/synth/changed_gate.v \
	  > $(CASE_DIR)/synth/check_changed_gate.log 2>&1; then echo "the check passed a changed synth.v"; exit 1; fi
	grep "^FAIL $(CASE_DIR)/synth/changed_gate.v is not the recorded netlist" $(CASE_DIR)/synth/check_changed_gate.log
	@echo "the check rejected the changed synth.v"

# both revisions' routed netlists against release 1.0's routed base netlist, register by register, scan
# included. Release 2.0's netlist has clock gates that release 1.0's lacks, so make signoff no longer
# runs this proof; it serves releases 1.1 to 1.3. The reference is built once from commit cac0d1d in a tree of its own and taken as it stands
# after that. Its stages run at 8 threads, the count that their keys hold, so that they repeat release
# 1.0's layout exactly.
.PHONY: equiv-release equiv-release-fails
RELEASE_TREE = $(BUILD)/release/$(RELEASE_COMMIT)
RELEASE_THREADS = 8
RELEASE_NETLIST = $(RELEASE_TREE)/build/flow/base/final.v

# a make of its own in an empty environment, because this make's exported settings, command line and
# options (-n among them) would otherwise reach that tree's
$(RELEASE_NETLIST):
	if [ ! -s $(RELEASE_TREE)/Makefile ]; then \
	  rm -rf $(RELEASE_TREE) $(RELEASE_TREE).new && mkdir -p $(RELEASE_TREE).new; \
	  git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_TREE).new; \
	  mv $(RELEASE_TREE).new $(RELEASE_TREE); \
	fi
	env -i PATH="$$PATH" HOME="$$HOME" LANG=C.UTF-8 PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	  make -C $(RELEASE_TREE) THREADS=$(RELEASE_THREADS) build/flow/base/final.v 2>&1 | tee $(RELEASE_TREE).log
	@test -s $@

# both proofs run, and the target fails if either fails or gives no answer
equiv-release: $(RELEASE_NETLIST)
	$(call check_release_hash,$<,build/flow/base/final.v)
	for netlist in $(BASE_DIR)/final.v $(NARROW_DIR)/final.v; do \
	  test -s $$netlist || { echo "FAIL $$netlist is missing or empty"; exit 1; }; done
	status=0; \
	$(call equiv_netlists_run,$<,$(BASE_DIR)/final.v,$(BASE_DIR)/equiv_release) || status=1; \
	$(call equiv_netlists_run,$<,$(NARROW_DIR)/final.v,$(NARROW_DIR)/equiv_release) || status=1; \
	exit $$status

# the target must fail on a copy of the routed base with one NAND turned NOR and still prove the narrowed one
equiv-release-fails: $(RELEASE_NETLIST)
	mkdir -p $(CASE_DIR)/release/base
	sed -f tests/cases/changed_gate.sed $(BASE_DIR)/final.v > $(CASE_DIR)/release/base/final.v
	if cmp -s $(BASE_DIR)/final.v $(CASE_DIR)/release/base/final.v; then echo "no gate was changed"; exit 1; fi
	if $(MAKE) --no-print-directory equiv-release BASE_DIR=$(CASE_DIR)/release/base > $(CASE_DIR)/release/equiv_release.log 2>&1; then \
	  echo "equiv-release passed a changed gate"; exit 1; fi
	grep '^equiv_netlists: ' $(CASE_DIR)/release/equiv_release.log
	grep -q '^equiv_netlists: $(CASE_DIR)/release/base/final.v differs from' $(CASE_DIR)/release/equiv_release.log
	grep -q '^equiv_netlists: $(NARROW_DIR)/final.v equals' $(CASE_DIR)/release/equiv_release.log
	@echo "equiv-release found the changed gate"

# the whole sign-off of the narrowed revision, after the project's own checks
signoff-narrow: $(NARROW_DIR)/10_finish.odb
	$(MAKE) $(NARROW_VARIANT) gds power-sources
	$(MAKE) $(NARROW_VARIANT) views GRADE=standard
	$(MAKE) $(NARROW_VARIANT) views GRADE=fast
	$(MAKE) narrow-checks equiv-narrow
	$(MAKE) $(NARROW_VARIANT) crossing-sim-netlist SIM_DIR=$(NARROW_DIR)/sim
	$(call signoff_level,standard,narrow)
	$(MAKE) $(NARROW_VARIANT) report-paths GRADE=standard
	$(call signoff_level,fast,narrow)
	$(MAKE) $(NARROW_VARIANT) report-paths GRADE=fast

signoff: signoff-narrow

# late change in metal alone, on the routed databases of both revisions: the new cells of a netlist
# patch take the spares that one mapping chose for both, and the release databases are only read
.PHONY: metal-eco metal-eco-fails
ECO_PATCH ?= tests/eco/trial_netlist.patch
ECO_DIR ?= $(BUILD)/eco_trial
# farthest spare from the pins of its new cell, x plus y
ECO_REACH_UM ?= 300
ECO_ANTENNA_ROUNDS ?= 3
ECO_MAP = $(ECO_DIR)/mapping.txt

$(ECO_MAP): $(BASE_DIR)/final.def $(NARROW_DIR)/final.def $(ECO_PATCH) scripts/eco_map.py
	mkdir -p $(ECO_DIR)
	python3 scripts/eco_map.py $(ECO_PATCH) --def base=$(BASE_DIR)/final.def --def narrow=$(NARROW_DIR)/final.def \
	  --reach $(ECO_REACH_UM) --output $@.tmp 2>&1 | tee $(ECO_DIR)/mapping.log
	mv $@.tmp $@

# the stage writes into a folder of its own, which takes the revision's name only when the stage ends well
$(ECO_DIR)/%/final.def: $(ECO_MAP) $(BUILD)/flow/%/final.odb flow/metal_eco.tcl flow/settings.tcl flow/timing.tcl
	rm -rf $(ECO_DIR)/$* $(ECO_DIR)/$*.new
	mkdir -p $(ECO_DIR)/$*.new
	ECO_START=$(BUILD)/flow/$*/final.odb ECO_PATCH=$(ECO_PATCH) ECO_MAP=$(ECO_MAP) ECO_DIR=$(ECO_DIR)/$*.new \
	  ECO_ANTENNA_ROUNDS=$(ECO_ANTENNA_ROUNDS) FLOW_DIR=$(ECO_DIR)/$*.new $(layout_period) \
	  $(PNR_RUN) flow/metal_eco.tcl 2>&1 | tee $(ECO_DIR)/$*.log
	cp $(BUILD)/flow/$*/final.def $(ECO_DIR)/$*.new/release.def
	mv $(ECO_DIR)/$*.new $(ECO_DIR)/$*

$(ECO_DIR)/%/final.gds: $(ECO_DIR)/%/final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$< -rd output=$@.tmp -rd layer_map=$(LAYER_MAP) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds_files="$(GDS_FILES)" 2>&1 | tee $(ECO_DIR)/$*/stream_gds.log
	mv $@.tmp $@

metal-eco: $(ECO_DIR)/base/final.gds $(ECO_DIR)/narrow/final.gds

# the changed DEF is the sign-off's input too, so make keeps it
.SECONDARY: $(ECO_DIR)/base/final.def $(ECO_DIR)/narrow/final.def

# the stage must stop, leaving the release database as it was, where no spare of a kind lies within
# reach and where an antenna fault is left once no spare diode may be taken; the detailed router
# cured every long wire tried, a floating net of 3 mm included, so that case has the kit's antenna
# ratios cut to a hundredth after routing. A wire of 1.5 mm that the global router finds over the
# rules must come out of the detailed router cured by its layer changes alone.
ECO_CASE_DIR = $(CASE_DIR)/eco
metal-eco-fails: $(BASE_DIR)/final.odb $(NARROW_DIR)/final.odb
	mkdir -p $(ECO_CASE_DIR)
	sha256sum $(BASE_DIR)/final.odb > $(ECO_CASE_DIR)/release.sha256
	if $(MAKE) --no-print-directory $(ECO_CASE_DIR)/reach/mapping.txt ECO_DIR=$(ECO_CASE_DIR)/reach ECO_REACH_UM=1 \
	  > $(ECO_CASE_DIR)/reach.log 2>&1; then echo "the mapping took a spare out of reach"; exit 1; fi
	grep '^eco_map: STOP no free [a-z]* spare within 1 um' $(ECO_CASE_DIR)/reach.log
	if $(MAKE) --no-print-directory $(ECO_CASE_DIR)/antenna/base/final.def ECO_DIR=$(ECO_CASE_DIR)/antenna \
	  ECO_PATCH=tests/cases/eco_floating_net.patch ECO_ANTENNA_ROUNDS=0 ECO_ANTENNA_RATIO_SCALE=0.01 > $(ECO_CASE_DIR)/antenna.log 2>&1; then \
	  echo "the stage passed an antenna fault with no spare diode"; exit 1; fi
	grep '^metal_eco: STOP antenna faults left on' $(ECO_CASE_DIR)/antenna.log
	test ! -e $(ECO_CASE_DIR)/antenna/base
	$(MAKE) --no-print-directory $(ECO_CASE_DIR)/layers/base/final.def ECO_DIR=$(ECO_CASE_DIR)/layers \
	  ECO_PATCH=tests/cases/eco_far_pins.patch ECO_ANTENNA_ROUNDS=0 > $(ECO_CASE_DIR)/layers.log 2>&1
	grep 'GRT-0012\] Found [1-9][0-9]* antenna violations' $(ECO_CASE_DIR)/layers.log
	grep '^metal_eco: 1 spares taken, 0 spare diodes' $(ECO_CASE_DIR)/layers.log
	sha256sum -c $(ECO_CASE_DIR)/release.sha256
	@echo "the stage stopped on a spare out of reach and on an uncured antenna fault, and the router's layer changes cured a long wire"

# one spare of every kind put into a routed layout without spares (release 2.0's, R36), for the
# sign-off's logic and timing checks of signoff/trial/spares.toml
.PHONY: spare-trial
SPARE_TRIAL_SOURCE ?= $(BASE_DIR)/final.odb
spare-trial:
	mkdir -p $(BUILD)/trial/spares
	TRIAL_SOURCE=$(SPARE_TRIAL_SOURCE) TRIAL_DIR=$(BUILD)/trial/spares $(PNR_RUN) scripts/spare_trial.tcl 2>&1 | tee $(BUILD)/trial/spares.log

# tie cells and any repeaters behind them in the routed database
.PHONY: report-ties
report-ties: $(FLOW_DIR)/final.odb
	REPORT_DB=$< $(PNR_RUN) scripts/report_ties.tcl 2>&1 | tee $(FLOW_DIR)/report_ties.log
	grep -q '^ties: ' $(FLOW_DIR)/report_ties.log

# the spare groups over the routed base, each with its reach of 150 um (x plus y)
.PHONY: spares-picture
spares-picture: doc/images/dfb_spares.png
doc/images/dfb_spares.png: $(BASE_DIR)/final.def $(BASE_DIR)/final.gds scripts/picture_spares.py
	$(PYTHON_EXE) scripts/picture_spares.py --def $(BASE_DIR)/final.def --gds $(BASE_DIR)/final.gds --output $@

# trial of the metal-only ECO: a late change to det_out as a patch of the frozen RTL and as a netlist
# patch of spare kinds on the routed netlists, each proved against the other
.PHONY: eco-trial-rtl eco-trial-design eco-trial-synth eco-trial-netlist eco-trial-netlist-fails
ECO_RTL_PATCH = tests/eco/trial_rtl.patch
ECO_NETLIST_PATCH = tests/eco/trial_netlist.patch
ECO_RTL_FILES = $(addprefix $(ECO_DIR)/,$(RTL_FILES))
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_VARIANTS = base narrow
ECO_PATCHED_DIR = $(ECO_DIR)/patched

eco-trial-rtl: $(ECO_RTL_FILES)

# a copy of the frozen RTL with the change, never rtl/ itself
$(ECO_RTL_FILES) &: $(RTL_FILES) $(ECO_RTL_PATCH)
	rm -rf $(ECO_DIR)/rtl
	mkdir -p $(ECO_DIR)/rtl
	cp $(RTL_FILES) $(ECO_DIR)/rtl/
	patch -d $(ECO_DIR) -p1 --forward --no-backup-if-mismatch < $(ECO_RTL_PATCH)
	if diff -rq rtl $(ECO_DIR)/rtl > /dev/null; then echo "the patch changed no RTL file"; exit 1; fi

# the design file of the trial's sign-off, which reads the patched RTL
eco-trial-design: $(ECO_DIR)/design.json

$(ECO_DIR)/design.json: design.json $(ECO_RTL_FILES)
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["$(ECO_DIR)/" + name for name in design["files"]]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

# the patched RTL synthesized as the release's was, and proved equal to it with the hints
eco-trial-synth: $(ECO_RTL_FILES)
	$(MAKE) synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)"
	$(MAKE) equiv-synth SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" EQUIV_DIR=$(ECO_DIR)/equiv

# the netlist patch on each revision's routed netlist, as plain new instances, for the proofs; the
# layout stage maps the same patch onto spares
ECO_LIBERTY = $(addprefix --liberty ,$(SLOW_LIBS))

eco-trial-netlist: $(foreach variant,$(ECO_VARIANTS),$(ECO_PATCHED_DIR)/$(variant).v)

$(ECO_PATCHED_DIR)/%.v: $(BUILD)/flow/%/final.v $(ECO_NETLIST_PATCH) scripts/apply_netlist_patch.py
	mkdir -p $(dir $@)
	python3 scripts/apply_netlist_patch.py $(ECO_NETLIST_PATCH) $< $@.tmp $(ECO_LIBERTY) 2>&1 | tee $(ECO_PATCHED_DIR)/$*.log
	mv $@.tmp $@

# the patcher must stop on a patch with an unknown instance, pin, kind and net, an output moved, a register
# behind a clock gate and a line it cannot read, and write nothing
ECO_BAD_PATCH = tests/cases/eco_bad_netlist.patch

eco-trial-netlist-fails: $(BASE_DIR)/final.v
	mkdir -p $(CASE_DIR)/eco
	rm -f $(CASE_DIR)/eco/bad_patch.v
	if python3 scripts/apply_netlist_patch.py $(ECO_BAD_PATCH) $< $(CASE_DIR)/eco/bad_patch.v $(ECO_LIBERTY) \
	  > $(CASE_DIR)/eco/bad_patch.log 2>&1; then echo "the patcher applied the bad patch"; exit 1; fi
	test ! -e $(CASE_DIR)/eco/bad_patch.v || { echo "the patcher wrote a netlist from the bad patch"; exit 1; }
	grep '^FAIL' $(CASE_DIR)/eco/bad_patch.log
	for fault in 'unknown instance u_det_out.advanced\$$_DFF_PP0_' 'unknown pin QN of u_det_out.valid\[2\]' \
	  'unknown kind and2' 'unknown net spare_net' 'is an output, and only inputs are moved' \
	  'comes through a clock gate' 'unread line: cell broken_gate nand A B Y'; do \
	  grep -q "^FAIL .*$$fault" $(CASE_DIR)/eco/bad_patch.log || { echo "the patcher missed: $$fault"; exit 1; }; \
	done
	@echo "the patcher rejected the bad patch"

# proofs of the patch: each patched netlist against the patched RTL's synthesized netlist, register by
# register, and against the patched RTL, with scan and test mode held off as the sign-off's inserted
# entry holds them
.PHONY: eco-trial-equiv eco-trial-equiv-synth eco-trial-equiv-rtl eco-trial-equiv-synth-fails eco-trial-equiv-rtl-fails
ECO_HOLD = scan_en=0 test_mode=0
ECO_EQUIV_DIR = $(ECO_DIR)/equiv
eco_equiv_rtl = EQUIV_DIR=$(2) SYNTH_DIR=$(ECO_SYNTH_DIR) RTL_FILES="$(ECO_RTL_FILES)" $(EQUIV_RUN) $(1)

eco-trial-equiv: eco-trial-equiv-synth eco-trial-equiv-rtl

eco-trial-equiv-synth: eco-trial-netlist
	@test -s $(ECO_SYNTH_DIR)/synth.v || { echo "$(ECO_SYNTH_DIR)/synth.v is missing: run make eco-trial-synth first"; exit 1; }
	status=0; \
	for variant in $(ECO_VARIANTS); do \
	  EQUIV_HOLD="$(ECO_HOLD)" $(call equiv_netlists_run,$(ECO_SYNTH_DIR)/synth.v,$(ECO_PATCHED_DIR)/$$variant.v,$(ECO_EQUIV_DIR)/synth_$$variant) || status=1; \
	done; \
	exit $$status

eco-trial-equiv-rtl: eco-trial-netlist $(ECO_RTL_FILES)
	@test -d $(ECO_SYNTH_DIR)/hints || { echo "$(ECO_SYNTH_DIR)/hints is missing: run make eco-trial-synth first"; exit 1; }
	status=0; \
	for variant in $(ECO_VARIANTS); do \
	  $(call eco_equiv_rtl,$(ECO_PATCHED_DIR)/$$variant.v,$(ECO_EQUIV_DIR)/rtl_$$variant) || status=1; \
	done; \
	exit $$status

# a netlist that holds the new register but keeps the release's advance must differ from the patched
# RTL's synthesized netlist, register by register, which shows the change where it is made
ECO_UNMOVED_PATCH = tests/cases/eco_unmoved_netlist.patch

eco-trial-equiv-synth-fails: $(BASE_DIR)/final.v
	@test -s $(ECO_SYNTH_DIR)/synth.v || { echo "$(ECO_SYNTH_DIR)/synth.v is missing: run make eco-trial-synth first"; exit 1; }
	mkdir -p $(CASE_DIR)/eco
	python3 scripts/apply_netlist_patch.py $(ECO_UNMOVED_PATCH) $< $(CASE_DIR)/eco/unmoved.v $(ECO_LIBERTY)
	if EQUIV_HOLD="$(ECO_HOLD)" $(call equiv_netlists_run,$(ECO_SYNTH_DIR)/synth.v,$(CASE_DIR)/eco/unmoved.v,$(CASE_DIR)/eco/equiv_unmoved) \
	  > $(CASE_DIR)/eco/equiv_unmoved.log 2>&1; then echo "the proof passed a netlist without the change"; exit 1; fi
	grep '^equiv_netlists: ' $(CASE_DIR)/eco/equiv_unmoved.log
	grep -q '^equiv_netlists: $(CASE_DIR)/eco/unmoved.v differs from' $(CASE_DIR)/eco/equiv_unmoved.log
	@echo "the proof found the netlist without the change unequal to the patched design"

# the unpatched routed base must not be proved equal to the patched RTL. The queue fills only once the
# first spectra leave, hundreds of thousands of cycles after the reset, so no search from the reset
# reaches a difference and the proof ends without an answer; a shorter budget ends it sooner.
ECO_FAILS_WALL_S = 600

eco-trial-equiv-rtl-fails: $(ECO_RTL_FILES)
	@test -d $(ECO_SYNTH_DIR)/hints || { echo "$(ECO_SYNTH_DIR)/hints is missing: run make eco-trial-synth first"; exit 1; }
	mkdir -p $(CASE_DIR)/eco
	if EQUIV_WALL_S=$(ECO_FAILS_WALL_S) $(call eco_equiv_rtl,$(BASE_DIR)/final.v,$(CASE_DIR)/eco/equiv_unpatched) \
	  > $(CASE_DIR)/eco/equiv_unpatched.log 2>&1; then echo "the proof passed the unpatched netlist"; exit 1; fi
	grep '^equiv: ' $(CASE_DIR)/eco/equiv_unpatched.log
	grep -q "^equiv: \(no answer for .* within the budget\|.* differs from the RTL\)" $(CASE_DIR)/eco/equiv_unpatched.log
	@echo "the proof did not prove the unpatched netlist equal to the patched RTL"

# the testbench's runs on the patched RTL in the simulator: the change moves records in time under
# back-pressure and must keep every record, its order and every port rule. A monitor around the bench
# counts the records, the cycle of the last and the cycles with a full queue, and ECO_BENCH_RTL gives
# the release's figures with the frozen RTL.
ECO_MONITOR = tests/cases/eco_bench_monitor.sv
.PHONY: eco-trial-bench eco-trial-bench-fails
ECO_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.split("=", 1)[1] for run in json.load(open("design.json"))["bench"]["plusargs"]))')
ECO_BENCH_RTL ?= $(ECO_RTL_FILES)
ECO_BENCH_DIR ?= $(ECO_DIR)/sim

eco-trial-bench: $(ECO_BENCH_RTL)
	mkdir -p $(ECO_BENCH_DIR)
	failed=""; \
	for run in $(ECO_BENCH_RUNS); do \
	  if $(call sim_run,$(ECO_BENCH_RTL) $(BENCH_FILES) $(ECO_MONITOR) +test=$$run,$(SIM_LIBRARIES),eco_bench_monitor) \
	    > $(ECO_BENCH_DIR)/$$run.log 2>&1 && grep -q '^BENCH PASS' $(ECO_BENCH_DIR)/$$run.log; then \
	    echo "eco-trial-bench: $$run passed, $$(grep '^eco_bench_monitor: ' $(ECO_BENCH_DIR)/$$run.log | cut -d' ' -f2-)"; \
	  else failed="$$failed $$run"; fi; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-trial-bench: failed runs:$$failed"; exit 1; fi

# the runs must fail on a copy of the patched RTL that drops the overflow event
eco-trial-bench-fails: $(ECO_RTL_FILES)
	rm -rf $(CASE_DIR)/eco/no_overflow_event
	mkdir -p $(CASE_DIR)/eco/no_overflow_event
	cp -r $(ECO_DIR)/rtl $(CASE_DIR)/eco/no_overflow_event/
	sed -i -f tests/cases/no_overflow_event.sed $(CASE_DIR)/eco/no_overflow_event/rtl/dfb.sv
	if cmp -s $(ECO_DIR)/rtl/dfb.sv $(CASE_DIR)/eco/no_overflow_event/rtl/dfb.sv; then echo "no overflow event was dropped"; exit 1; fi
	if $(MAKE) --no-print-directory eco-trial-bench ECO_BENCH_RTL="$(addprefix $(CASE_DIR)/eco/no_overflow_event/,$(RTL_FILES))" \
	  ECO_BENCH_DIR=$(CASE_DIR)/eco/no_overflow_event/sim > $(CASE_DIR)/eco/no_overflow_event.log 2>&1; then \
	  echo "the runs passed without the overflow event"; exit 1; fi
	grep '^eco-trial-bench: failed runs:' $(CASE_DIR)/eco/no_overflow_event.log
	grep -q 'STATUS.fft_overflow 0 at the end, expected 1' $(CASE_DIR)/eco/no_overflow_event/sim/bfp.log
	@echo "the runs found STATUS.fft_overflow clear"

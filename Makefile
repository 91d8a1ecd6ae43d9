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
DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl* sg13g2_antennanp

# modes, the first being the main one
MODE_SDCS = constraints/func.sdc constraints/shift.sdc

export VARIANT THREADS DESIGN_TOP DESIGN_PARAMETERS RTL_FILES BLACKBOXES SYNTH_DIR FLOW_DIR EQUIV_DIR
export TECH_LEF CELL_LEF MACRO_LEFS SLOW_LIBS FAST_LIBS MACROS
export SYNTH_SDC SDC_HELPER_DIR CLOCK_GATE_CELL DONT_USE MODE_SDCS

# a key file is rewritten only when the content of its inputs or settings changes,
# so a stage reruns on a real change and never on a touched date
define key
	@mkdir -p $(dir $@)
	@{ sha256sum $(1) | sed 's/ .*//'; echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan place report-placed ci-flow check-flow check-floorplan check-floorplan-fails equiv validate clean FORCE

all: place

# synthesis
SYNTH_NETLIST = $(SYNTH_DIR)/synth.v
export SYNTH_NETLIST

synth: $(SYNTH_NETLIST)

$(SYNTH_DIR)/synth.key: FORCE
	$(call key,$(RTL_FILES) tools/synth.tcl $(SYNTH_SDC),$(DESIGN_TOP) $(DESIGN_PARAMETERS) $(BLACKBOXES) $(SLOW_LIBS) $(DONT_USE) $(SYNTH_EFFORT))

$(SYNTH_NETLIST): $(SYNTH_DIR)/synth.key
	rm -rf $(SYNTH_DIR)/stages
	$(SYNTH_RUN) 2>&1 | tee $(SYNTH_DIR)/synth.log
	@test -s $@

# layout stages, each from the database of the one before
STAGES = 1_floorplan 2_scan_swap 3_pins 4_grid 5_global_place 6_scan_stitch 7_detail_place 8_clock_tree 9_route 10_finish
FLOW_COMMON = flow/settings.tcl flow/load.tcl flow/timing.tcl $(MODE_SDCS)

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

$(foreach stage,$(STAGES),$(eval $(FLOW_DIR)/$(stage).key: $(stage_input_$(stage)) FORCE))
$(FLOW_DIR)/%.key:
	$(call key,flow/$*.tcl $(FLOW_COMMON) $(stage_input_$*),$(THREADS) $(MACRO_LEFS) $(SLOW_LIBS) $(FAST_LIBS))

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.key
	STAGE=$* $(PNR_RUN) flow/$*.tcl 2>&1 | tee $(FLOW_DIR)/$*.log
	@test -s $@

floorplan: $(FLOW_DIR)/4_grid.odb

place: $(FLOW_DIR)/7_detail_place.odb

# timing of the tree and of the routes, every mode at the slow and the fast corner
.PHONY: clock-tree route gds layout-picture report-ir

clock-tree: $(FLOW_DIR)/reports/clock_tree.summary

route: $(FLOW_DIR)/reports/route.summary

$(FLOW_DIR)/reports/clock_tree.summary: $(FLOW_DIR)/8_clock_tree.odb flow/report_timing.tcl
	REPORT_DB=$< REPORT_NAME=clock_tree PARASITICS=estimated $(PNR_RUN) flow/report_timing.tcl 2>&1 | tee $(FLOW_DIR)/report_clock_tree.log
	@test -s $@

$(FLOW_DIR)/reports/route.summary: $(FLOW_DIR)/9_route.odb flow/report_timing.tcl
	REPORT_DB=$< REPORT_NAME=route PARASITICS=extracted $(PNR_RUN) flow/report_timing.tcl 2>&1 | tee $(FLOW_DIR)/report_route.log
	@test -s $@

# static drop of the routed grid, from the placer's own power estimate
report-ir: $(FLOW_DIR)/10_finish.odb flow/report_ir.tcl
	REPORT_DB=$< $(PNR_RUN) flow/report_ir.tcl 2>&1 | tee $(FLOW_DIR)/reports/ir.log

# final database, netlist and layout
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/10_finish.odb
	@test -s $@

gds: $(FLOW_DIR)/final.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$< -rd output=$@.tmp -rd layer_map=$(LAYER_MAP) \
	  -rd lef_files="$(TECH_LEF) $(CELL_LEF) $(MACRO_LEFS)" -rd gds_files="$(GDS_FILES)" 2>&1 | tee $(FLOW_DIR)/stream_gds.log
	mv $@.tmp $@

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

# equivalence of the last netlist of the flow with the RTL
equiv: $(FLOW_DIR)/6_scan_stitch.odb
	$(EQUIV_RUN) $(FLOW_DIR)/6_scan_stitch.v

# timing of the placed design, slow corner, each mode
report-placed: $(FLOW_DIR)/7_detail_place.odb
	for sdc in $(MODE_SDCS); do \
	  REPORT_DB=$< MODE_SDC=$$sdc $(PNR_RUN) flow/report_placed.tcl 2>&1 | tee $(FLOW_DIR)/report_placed.$$(basename $$sdc .sdc).log; \
	done

ci-flow: check-flow check-floorplan check-floorplan-fails equiv

validate:
	signoff validate signoff/dfb.toml

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(BUILD)/cases

FORCE:

# synthesis
SYNTH_TOOL ?= gatesyn
SYNTH_RUN = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_EFFORT ?= 2
# pattern of the names that synthesis gives registers with an enable, which it maps to a plain
# register and a multiplexer unless it infers a clock gate
SYNTH_ENABLE_FLOP = [$$]_DFFE_

# layout: every stage is a Tcl script of OpenROAD commands
PNR_TOOL ?= laypnr
PNR_RUN = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
# the tool's own setting that holds a netlist's logic, for stages that may only size and buffer
PNR_KEEP_LOGIC = tools/keep_logic.tcl
# the tool's own clock tree options, for the clock tree stages
PNR_TREE_OPTIONS = tools/tree_options.tcl

# simulation in four states, macros functional, cell timing off
# $(call sim_run,SOURCES,LIBRARIES,TOP[,ARGUMENT FILES])
SIM_TOOL ?= poppy
SIM_RUN = $(SIM_TOOL) sim --seed 1 -DFUNCTIONAL -nospecify
sim_run = $(SIM_RUN) $(addprefix -v ,$(2)) $(1) $(addprefix -f ,$(4)) --top $(3)

# the same run writing the switching activity of one instance as SAIF
# $(call sim_activity_run,SOURCES,LIBRARIES,TOP,SAIF,INSTANCE)
sim_activity_run = $(call sim_run,$(1),$(2),$(3)) --threads $(THREADS) --activity $(4) --activity-scope $(5)

# equivalence
EQUIV_TOOL ?= eqcheck
EQUIV_RUN = bash tools/equiv.sh
# $(call equiv_netlists_run,GOLDEN,CANDIDATE,FOLDER)
equiv_netlists_run = bash tools/equiv_netlists.sh $(1) $(2) $(3)
EQUIV_WALL_S ?= 2400

# equivalence of a mutant of the RTL with the frozen RTL
# $(EQUIV_MUTANT_RUN) MUTANT, a name of scripts/apply_mutant.py
EQUIV_MUTANT_RUN = bash tools/equiv_mutant.sh
EQUIV_MUTANT_WALL_S ?= 1200

export SYNTH_EFFORT SYNTH_TOOL PNR_TOOL PNR_KEEP_LOGIC PNR_TREE_OPTIONS EQUIV_TOOL EQUIV_WALL_S EQUIV_MUTANT_WALL_S

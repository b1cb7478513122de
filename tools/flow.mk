# ==============================================================================
# flow.mk    Synthesis and layout steps: gatesyn, laypnr and ORFS
# ==============================================================================
#
# make -f tools/flow.mk flow-place                 synthesis to detailed placement
# make -f tools/flow.mk flow-orfs-do-3_3_place_gp  one stage again, from its input

JHD_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD ?= $(JHD_ROOT)/build/flow
JHD_RTL    ?= $(sort $(wildcard $(JHD_ROOT)/rtl/*.sv))
THREADS    ?= 4

SYNTH_DIR     = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/jhd_slice.v
RESULTS       = $(FLOW_BUILD)/results/asap7/jhd_slice/base

# ------------------------------------------------------------------------------
# Synthesis (gatesyn)
# ------------------------------------------------------------------------------

$(SYNTH_NETLIST): $(JHD_RTL) $(JHD_ROOT)/tools/synth.tcl $(JHD_ROOT)/constraints/jhd_slice.sdc
	mkdir -p $(SYNTH_DIR)
	cd $(SYNTH_DIR) && gatesyn $(JHD_ROOT)/tools/synth.tcl $(SYNTH_DIR) $(JHD_RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || (tail -20 $(SYNTH_DIR)/synth.log; false)
	grep "FLOW-040" $(SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Layout (ORFS on laypnr)
# ------------------------------------------------------------------------------

# The platform sets DONT_USE_CELLS itself, so the list goes on the command line.
# Scan flops may be resized in layout; DFFHQx4 has no scan twin. The -o words
# keep ORFS from running its own synthesis over gatesyn's netlist.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(JHD_ROOT)/flow/config.mk \
    WORK_HOME=$(FLOW_BUILD) \
    OPENROAD_EXE=$(shell command -v laypnr) \
    NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*" \
    -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

.PHONY: flow-synth flow-floorplan flow-place flow-def flow-report flow-check

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(JHD_ROOT)/constraints/jhd_slice.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

flow-synth: $(RESULTS)/1_synth.odb

flow-floorplan: flow-synth
	$(ORFS) floorplan

flow-place: flow-floorplan
	$(ORFS) place

flow-orfs-%:
	$(ORFS) $*

# Placed DEF for the early sign-off and the picture (OpenROAD reads no .odb of laypnr)
flow-def:
	cd $(RESULTS) && JHD_DEF_STAGE=2_1_floorplan laypnr -exit -no_init $(JHD_ROOT)/flow/write_def.tcl
	cd $(RESULTS) && JHD_DEF_STAGE=3_place laypnr -exit -no_init $(JHD_ROOT)/flow/write_def.tcl

flow-report: flow-def
	cd $(RESULTS) && laypnr -exit -no_init -threads $(THREADS) $(JHD_ROOT)/flow/report_timing.tcl \
	    > $(FLOW_BUILD)/timing.txt
	cd $(RESULTS) && laypnr -exit -no_init -threads $(THREADS) $(JHD_ROOT)/flow/report_congestion.tcl \
	    > $(FLOW_BUILD)/congestion.txt
	cd $(RESULTS) && QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(JHD_ROOT)/flow/picture.tcl

flow-check: flow-def
	python3 $(JHD_ROOT)/flow/check_layout.py --def $(RESULTS)/3_place.def --start $(RESULTS)/2_1_floorplan.def \
	    --pins $(JHD_ROOT)/flow/pin_order.txt --config $(JHD_ROOT)/flow/config.mk

# ------------------------------------------------------------------------------
# Four-state simulation (Poppy)
# ------------------------------------------------------------------------------

FOUR_STATE_SIM    = poppy sim -f {files} --top {top} --seed {seed}
FOUR_STATE_RANDOM = --two-state=random:{seed} --two-state-module jhd_slice

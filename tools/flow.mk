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
comma      := ,
space      := $(subst ,, )

SYNTH_DIR     = $(FLOW_BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/jhd_slice.v
FLOW_VARIANT ?= base
RESULTS       = $(FLOW_BUILD)/results/asap7/jhd_slice/$(FLOW_VARIANT)

# The grade of the constraints (constraints/jhd_slice.sdc): empty for the
# 900 MHz steppings, 1g for the 1 GHz grade. Synthesis, every layout stage and
# the checks read it from the environment.
JHD_GRADE ?=
export JHD_GRADE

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
    FLOW_VARIANT=$(FLOW_VARIANT) \
    PRE_GLOBAL_ROUTE_TCL=$(JHD_ROOT)/tools/grt_estimate.tcl \
    SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) \
    DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7_75t_*" \
    CTS_ARGS="$(CTS_OPTIONS)" \
    -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

# laypnr's tree builder spends skew on setup unless -max_skew bounds it, so the
# bound keeps the port registers within 40 ps of the mean arrival. It aims at
# 4/5 of -max_sink_slew at the slow corner, whose slews are 1.5 times the
# typical's, so 80 ps gives about 43 ps at the typical corner against 60.
CTS_OPTIONS   = -max_skew 40 -max_sink_slew 80
ROUTE_THREADS ?= 8

.PHONY: flow-synth flow-floorplan flow-place flow-def flow-report flow-check

$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST)
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(JHD_ROOT)/constraints/jhd_slice.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

flow-synth: $(RESULTS)/1_synth.odb

flow-floorplan: flow-synth
	$(ORFS) floorplan

# The stock placement leaves setup misses that one more repair after detailed
# placement clears. 3_place.odb is then the repaired database, so that the
# clock tree starts from it.
# The scan hooks source flow/scan.tcl, which the stock flow does not track.
# The placement stitches the chains and the clock tree hook stitches them
# again, so when its content changes, every database from placement on is
# dropped, and a later stage started alone stops for want of its input.
.PHONY: flow-scan-stamp
flow-scan-stamp:
	@mkdir -p $(RESULTS); \
	new=$$(md5sum $(JHD_ROOT)/flow/scan.tcl | cut -d' ' -f1); \
	old=$$(cat $(RESULTS)/scan_tcl.md5 2>/dev/null); \
	if [ "$$new" != "$$old" ]; then rm -f $(RESULTS)/[3456]_*; echo $$new > $(RESULTS)/scan_tcl.md5; fi

flow-place: flow-floorplan flow-scan-stamp
	$(ORFS) place place_repair_timing
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb

# Later stages each start from the saved database of the stage before, so
# that a rerun never rebuilds the placement.
.PHONY: flow-cts flow-grt flow-route flow-final

flow-cts: flow-scan-stamp
	$(ORFS) do-4_1_cts do-4_cts

flow-grt:
	$(ORFS) do-5_1_grt

flow-route:
	$(ORFS) NUM_CORES=$(ROUTE_THREADS) POST_DETAIL_ROUTE_TCL=$(JHD_ROOT)/tools/route_close.tcl do-5_2_route
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

flow-final:
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

flow-orfs-%:
	$(ORFS) $*

# Placed DEF for the early sign-off and the picture (OpenROAD reads no .odb of laypnr)
flow-def:
	cd $(RESULTS) && JHD_DEF_STAGE=2_1_floorplan laypnr -exit -no_init -threads $(THREADS) $(JHD_ROOT)/flow/write_def.tcl
	cd $(RESULTS) && JHD_DEF_STAGE=3_place laypnr -exit -no_init -threads $(THREADS) $(JHD_ROOT)/flow/write_def.tcl

flow-report: flow-def
	cd $(RESULTS) && laypnr -exit -no_init -threads $(THREADS) $(JHD_ROOT)/flow/report_timing.tcl \
	    > $(FLOW_BUILD)/timing.txt
	cd $(RESULTS) && laypnr -exit -no_init -threads $(THREADS) $(JHD_ROOT)/flow/report_congestion.tcl \
	    > $(FLOW_BUILD)/congestion.txt
	cd $(RESULTS) && QT_QPA_PLATFORM=offscreen openroad -exit -no_init -threads $(THREADS) $(JHD_ROOT)/flow/picture.tcl

flow-check: flow-def
	python3 $(JHD_ROOT)/flow/check_layout.py --def $(RESULTS)/3_place.def --start $(RESULTS)/2_1_floorplan.def \
	    --pins $(JHD_ROOT)/flow/pin_order.txt --config $(JHD_ROOT)/flow/config.mk

# ------------------------------------------------------------------------------
# CI: flow through global placement, with its checks (laypnr)
# ------------------------------------------------------------------------------

# Global placement leaves cells in the macro halos, which only the detailed
# placer clears, so the layout check's per-cell halo misses are counted and
# not judged here. Every other miss of that check fails the target.
#
# Each mode's constraints are read in a session of their own, one thread each.
# A reader warning between the SDC markers is a constraint that matches
# nothing. A session that ends without its CHECKS PASS line fails, as does a
# missing marker.
CI_DIR   = $(FLOW_BUILD)/ci
CI_MODES = flow func shift
CI_STAGE = 3_3_place_gp
CI_CHECK_STAGE ?= $(CI_STAGE)
CI_SDC         ?= $(JHD_ROOT)/constraints/jhd_slice.sdc

.PHONY: flow-ci flow-ci-checks flow-equiv

$(RESULTS)/$(CI_STAGE).odb: flow-floorplan flow-scan-stamp
	$(ORFS) $(RESULTS)/$(CI_STAGE).odb

flow-ci-checks: $(RESULTS)/$(CI_STAGE).odb
	mkdir -p $(CI_DIR)
	@status=0; pids=""; \
	for mode in $(CI_MODES); do \
	    (cd $(RESULTS) && JHD_CHECK_STAGE=$(CI_CHECK_STAGE) JHD_MODE=$$mode JHD_SDC=$(CI_SDC) \
	        laypnr -exit -no_init -threads 1 $(JHD_ROOT)/flow/check_placed.tcl > $(CI_DIR)/check_$$mode.log 2>&1) & \
	    pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(CI_MODES); do \
	    log=$(CI_DIR)/check_$$mode.log; \
	    grep "^CHECK " $$log; \
	    if ! grep -q "^SDC END $$mode" $$log; then \
	        echo "CHECK sdc ($$mode)            FAIL  the constraints were not read to the end"; status=1; \
	    elif sed -n "/^SDC BEGIN/,/^SDC END/p" $$log | grep -q "^\[\(WARNING\|ERROR\)"; then \
	        echo "CHECK sdc ($$mode)            FAIL  the reader warned:"; \
	        sed -n "/^SDC BEGIN/,/^SDC END/p" $$log | grep "^\[\(WARNING\|ERROR\)" | head -10; status=1; \
	    else \
	        echo "CHECK sdc ($$mode)            pass  every object found"; \
	    fi; \
	    tail -1 $$log | grep -q "^CHECKS PASS" || { echo "check session $$mode: $$(tail -1 $$log)"; status=1; }; \
	done; \
	exit $$status

flow-ci: flow-ci-checks
	cd $(RESULTS) && JHD_DEF_STAGE=2_1_floorplan laypnr -exit -no_init -threads $(THREADS) $(JHD_ROOT)/flow/write_def.tcl > $(CI_DIR)/def.log 2>&1
	cd $(RESULTS) && JHD_DEF_STAGE=$(CI_STAGE) laypnr -exit -no_init -threads $(THREADS) $(JHD_ROOT)/flow/write_def.tcl >> $(CI_DIR)/def.log 2>&1
	@python3 $(JHD_ROOT)/flow/check_layout.py --def $(RESULTS)/$(CI_STAGE).def --start $(RESULTS)/2_1_floorplan.def \
	    --pins $(JHD_ROOT)/flow/pin_order.txt --config $(JHD_ROOT)/flow/config.mk > $(CI_DIR)/check_layout.txt 2>&1; \
	status=$$?; \
	inside=$$(grep -c "^MISS keep-outs: .* lies within" $(CI_DIR)/check_layout.txt); \
	grep -v "^MISS keep-outs: .* lies within" $(CI_DIR)/check_layout.txt; \
	others=$$(grep "^MISS" $(CI_DIR)/check_layout.txt | grep -vc "^MISS keep-outs: .* lies within"); \
	echo "check_layout: $$inside cells inside a macro halo, not judged before detailed placement"; \
	grep -q "^check_layout: core" $(CI_DIR)/check_layout.txt && [ $$status -le 1 ] && [ $$others -eq 0 ]
	@echo "Placed DEF for the early sign-off: $(RESULTS)/$(CI_STAGE).def"

# ------------------------------------------------------------------------------
# Equivalence of the CI netlist to the RTL (gatesyn ref, eqcheck)
# ------------------------------------------------------------------------------

# eqcheck refuses a path through a symbolic link and inputs in its own
# folder, so it runs in the real path of its folder with the inputs in in/. The
# scan outputs leave the reference and a copy of the netlist, and scan_en is
# held at 0 by the job. Where a cell drives a scan output directly, its pin
# goes to an unused wire in the copy; the routed netlist of run full-pass-5
# had such cells, and the check that no scan output is left stopped there.
EQUIV_DIR      = $(FLOW_BUILD)/equiv
EQUIV_BUDGET  ?= 1800
EQUIV_NETLIST ?= $(EQUIV_DIR)/placed.v
EQUIV_LIBRARY  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS     = $(foreach vt,R L SL,$(foreach group,SIMPLE AO OA INVBUF,$(wildcard $(EQUIV_LIBRARY)/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_2*.lib.gz)) \
                     $(EQUIV_LIBRARY)/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib) \
                 $(foreach memory,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(EQUIV_LIBRARY)/$(memory).lib)

$(EQUIV_DIR)/placed.v: $(RESULTS)/$(CI_STAGE).odb $(JHD_ROOT)/flow/write_netlist.tcl
	mkdir -p $(EQUIV_DIR)
	cd $(RESULTS) && JHD_NETLIST_STAGE=$(CI_STAGE) JHD_NETLIST_FILE=$@ \
	    laypnr -exit -no_init -threads $(THREADS) $(JHD_ROOT)/flow/write_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1

flow-equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	gatesyn ref --top jhd_slice $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(JHD_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	    || (tail -20 $(EQUIV_DIR)/ref.log; false)
	sed -e '/^    scan_out);$$/d' -e 's/^    scan_in,$$/    scan_in);/' \
	    -e 's/^ output \[7:0\] scan_out;$$/ wire [7:0] scan_out_unused;/' \
	    -e '/^ assign scan_out\[[0-7]\] = /d' -e 's/(scan_out\[\([0-7]\)\]))/(scan_out_unused[\1]))/' \
	    $(EQUIV_NETLIST) > $(EQUIV_DIR)/in/net.v
	! grep -n "scan_out\[" $(EQUIV_DIR)/in/net.v
	cp -al $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	sed -e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(EQUIV_LIBS)))|' -e 's|@THREADS@|$(THREADS)|' \
	    -e 's|@BUDGET@|$(EQUIV_BUDGET)|' $(JHD_ROOT)/tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $$(realpath $(EQUIV_DIR)) && rm -f report.json eqcheck.log && eqcheck --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -15 run.log; echo "eqcheck exit $$status"; exit $$status

# ------------------------------------------------------------------------------
# Four-state simulation (Poppy)
# ------------------------------------------------------------------------------

FOUR_STATE_SIM    = poppy sim -f {files} --top {top} --seed {seed}
FOUR_STATE_RANDOM = --two-state=random:{seed} --two-state-module jhd_slice

# ------------------------------------------------------------------------------
# Late change: ECO on the signed-off routed database (laypnr)
# ------------------------------------------------------------------------------

# The ECO is a variant of its own, which starts from copies of the base's
# 6_final files and the sign-off's parasitics of them, and writes 6_1_fill.
# The stock stages then give its final report, netlist, DEF and GDS. The
# stock run target does not pass the script's exit status, so the end line
# of its log decides.
include $(JHD_ROOT)/eco/config.mk

ECO_RESULTS  = $(FLOW_BUILD)/results/asap7/jhd_slice/eco
ECO_LOG      = $(FLOW_BUILD)/logs/asap7/jhd_slice/eco/6_0_eco.log
ECO_SPEF_DIR ?= $(JHD_ROOT)/build/signoff/jhd_slice/parasitics

# The repair itself runs in laypnr's own routed repair.
export JHD_ECO_REPAIR_TCL = $(JHD_ROOT)/tools/eco_repair.tcl

.PHONY: flow-eco

flow-eco:
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_0_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_0_start.sdc
	rm -f $(ECO_LOG) $(ECO_RESULTS)/6_1_fill.odb
	JHD_SPEF_SLOW=$(ECO_SPEF_DIR)/SS.spef JHD_SPEF_FAST=$(ECO_SPEF_DIR)/FF.spef \
	    $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(ROUTE_THREADS) RUN_SCRIPT=$(JHD_ROOT)/eco/late_change.tcl \
	    RUN_LOG_NAME_STEM=6_0_eco run > /dev/null
	grep "^ECO " $(ECO_LOG)
	grep -q "^ECO DONE" $(ECO_LOG)
	cp $(ECO_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# The ECO's routed netlist against the unchanged RTL, as in flow-equiv
ECO_EQUIV_DIR = $(FLOW_BUILD)/equiv-eco

.PHONY: flow-eco-equiv

flow-eco-equiv:
	mkdir -p $(ECO_EQUIV_DIR)
	cd $(ECO_RESULTS) && JHD_NETLIST_STAGE=6_final JHD_NETLIST_FILE=$(ECO_EQUIV_DIR)/routed.v \
	    laypnr -exit -no_init -threads $(THREADS) $(JHD_ROOT)/flow/write_netlist.tcl > $(ECO_EQUIV_DIR)/netlist.log 2>&1
	$(MAKE) -f $(JHD_ROOT)/tools/flow.mk flow-equiv EQUIV_DIR=$(ECO_EQUIV_DIR) EQUIV_NETLIST=$(ECO_EQUIV_DIR)/routed.v

# The first stepping's routed netlist against the RTL, as in flow-equiv. The
# sign-off's own RTL comparison rests a few compare points on random cycles,
# so both routed netlists also get this proof.
BASE_EQUIV_DIR = $(FLOW_BUILD)/equiv-base

.PHONY: flow-base-equiv

flow-base-equiv:
	mkdir -p $(BASE_EQUIV_DIR)
	cd $(RESULTS) && JHD_NETLIST_STAGE=6_final JHD_NETLIST_FILE=$(BASE_EQUIV_DIR)/routed.v \
	    laypnr -exit -no_init -threads $(THREADS) $(JHD_ROOT)/flow/write_netlist.tcl > $(BASE_EQUIV_DIR)/netlist.log 2>&1
	$(MAKE) -f $(JHD_ROOT)/tools/flow.mk flow-equiv EQUIV_DIR=$(BASE_EQUIV_DIR) EQUIV_NETLIST=$(BASE_EQUIV_DIR)/routed.v

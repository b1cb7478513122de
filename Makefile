# ==============================================================================
# Makefile    Build, simulation, flow and sign-off targets of the slice
# ==============================================================================

SHELL      := /bin/bash
BUILD      := build
PYTHON     ?= python3
THREADS    ?= 4
JOBS       ?= 8

RTL_FILES   = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
MODEL_FILES = $(wildcard tb/models/*.v)
BENCH_RUNS  = $(shell tr ' ' ',' < tb/bench_runs.txt)

.PHONY: all help cases model-test lint sim sim-% four-state signoff-function signoff-early ci signoff port-nets late-change-counts clock-tree-report hold-margin-report power-classes internal-checks eco signoff-eco late-change-check routed-equiv handoff handoff-views views-check clean

all: sim

help:
	@echo "cases            regenerate tests/cases from the reference model"
	@echo "model-test       self-test of the reference model"
	@echo "lint             lint the RTL"
	@echo "sim              build the bench and run every bench run"
	@echo "sim-NAME         run +test=NAME only"
	@echo "internal-checks  the bench runs inside white-box checks"
	@echo "signoff-function sign-off groups lock, design and bench"
	@echo "ci               everything that CI runs"
	@echo "signoff          the whole sign-off of all three configurations from a clean checkout"
	@echo "signoff-1g       the 1 GHz grade's layout, sign-off and own checks alone"
	@echo "late-change-counts  slew and hold counts for the late change, after signoff"
	@echo "clock-tree-report  clock insertion delay and skew by sink group, after signoff"
	@echo "hold-margin-report hold slack at FF by endpoint class and port group, after signoff"
	@echo "                 (the grade: HOLD_RESULTS=build/flow-1g/results/asap7/jhd_slice/1g"
	@echo "                 HOLD_OUT=build/signoff/jhd_slice_1g JHD_GRADE=1g)"
	@echo "port-nets        output port nets against their bound, after signoff (PORT_STEPPING=eco after eco)"
	@echo "power-classes    workload power by cell class and memory clock pin, after signoff"
	@echo "eco              the late change on the signed-off routed slice, after signoff"
	@echo "signoff-eco      sign-off of the late change and its own checks, after eco"
	@echo "routed-equiv     equivalence of the first stepping's routed netlist with the RTL, after signoff"
	@echo "handoff          hand-off views of both steppings and of the 1 GHz grade, after signoff"
	@echo "views-check      read the hand-off views back and compare them with the layout, after handoff"

# ------------------------------------------------------------------------------
# Model and cases
# ------------------------------------------------------------------------------

cases:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) model/test_model.py

# ------------------------------------------------------------------------------
# RTL simulation
# ------------------------------------------------------------------------------

SIM_DIR := $(BUILD)/sim

lint:
	verilator --lint-only -Wall -Wno-DECLFILENAME --top-module jhd_slice $(MODEL_FILES) $(RTL_FILES)

$(SIM_DIR)/Vjhd_slice_tb: $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES)
	mkdir -p $(SIM_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module jhd_slice_tb \
	  -Mdir $(SIM_DIR)/obj -o ../Vjhd_slice_tb $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) >$(SIM_DIR)/build.log 2>&1 \
	  || (tail -30 $(SIM_DIR)/build.log; exit 1)

sim: $(SIM_DIR)/Vjhd_slice_tb
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(SIM_DIR)/$$(echo $$run | tr -c 'A-Za-z0-9_=\n' '_').log; \
	  timeout 300 $(SIM_DIR)/Vjhd_slice_tb $$args +period_ns=1.111 >$$log 2>&1; \
	  last=$$(grep -v "^- " $$log | tail -1); echo "$$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

sim-%: $(SIM_DIR)/Vjhd_slice_tb
	$(SIM_DIR)/Vjhd_slice_tb +test=$* +period_ns=1.111

# The bench again, inside white-box checks of the arbitration, checkpoints
# and clock gates. The sign-off builds its bench against flat netlists, where
# these hierarchical names do not exist, so the checks run here only.
INTERNAL_DIR := $(BUILD)/internal

$(INTERNAL_DIR)/Vjhd_internal_tb: $(RTL_FILES) $(BENCH_FILES) $(MODEL_FILES) tb/internal_checks.sv
	mkdir -p $(INTERNAL_DIR)
	verilator --binary --timing -Wno-fatal -j $(THREADS) --top-module jhd_internal_tb \
	  -Mdir $(INTERNAL_DIR)/obj -o ../Vjhd_internal_tb $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) \
	  tb/internal_checks.sv >$(INTERNAL_DIR)/build.log 2>&1 || (tail -30 $(INTERNAL_DIR)/build.log; exit 1)

internal-checks: $(INTERNAL_DIR)/Vjhd_internal_tb
	@status=0; for run in $(BENCH_RUNS); do \
	  args=$$(echo $$run | tr ',' ' '); \
	  log=$(INTERNAL_DIR)/$$(echo $$run | tr -c 'A-Za-z0-9_=\n' '_').log; \
	  timeout 300 $(INTERNAL_DIR)/Vjhd_internal_tb $$args +period_ns=1.111 >$$log 2>&1; \
	  last=$$(grep -v "^- " $$log | tail -1); echo "$$run: $$last"; \
	  [ "$$last" = "BENCH PASS" ] || status=1; \
	done; exit $$status

# ------------------------------------------------------------------------------
# Own checks
# ------------------------------------------------------------------------------

four-state:
	$(PYTHON) scripts/four_state.py --simulator '$(FOUR_STATE_SIM)' --random-start '$(FOUR_STATE_RANDOM)'

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

signoff-function:
	signoff run signoff/jhd_slice.toml --only lock,design,bench,mutants,coverage -j $(JOBS) --out $(BUILD)/signoff/function

PLACED_DEF = $(RESULTS)/$(CI_STAGE).def

signoff-early: flow-ci
	signoff run signoff/jhd_slice.toml --early $(PLACED_DEF) -j $(JOBS) --out $(BUILD)/signoff/early

# Whole sign-off from a clean checkout: the layouts of the 900 MHz slice and
# of the 1 GHz grade to GDS, side by side, then for each the command and the
# own checks, the late change and its sign-off on the 900 MHz slice. Every
# step runs; the target fails if any of them failed. SIGNOFF_FLAGS goes to
# every sign-off run (--release for the release bars, --record to renew
# runs/signoff.csv).
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) -j 2 layout layout-1g
	status=0; \
	$(MAKE) signoff-900m || status=1; \
	$(MAKE) signoff-grade-checks || status=1; \
	exit $$status

# One configuration's layout, synthesis to GDS and DEF. The stages run one
# after another (-j1), also where make signoff runs two layouts side by side.
layout:
	$(MAKE) -j1 flow-place flow-cts flow-grt flow-route flow-final flow-def

signoff-900m:
	status=0; \
	signoff run signoff/jhd_slice.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/jhd_slice || status=1; \
	$(PYTHON) scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --threads $(THREADS) || status=1; \
	$(PYTHON) scripts/check_cells.py --def $(RESULTS)/6_final.def --floorplan $(RESULTS)/2_1_floorplan.def || status=1; \
	$(MAKE) port-nets || status=1; \
	$(MAKE) four-state || status=1; \
	$(MAKE) late-change-counts || status=1; \
	$(MAKE) clock-tree-report || status=1; \
	$(MAKE) eco || status=1; \
	$(MAKE) signoff-eco || status=1; \
	exit $$status

# ------------------------------------------------------------------------------
# The 1 GHz grade
# ------------------------------------------------------------------------------

# The same RTL, pins, outline and floorplan, built in a folder of its own as
# flow variant 1g, with the grade's figures of constraints/jhd_slice.sdc
# (JHD_GRADE = 1g). It has no late change.
GRADE_BUILD   = $(BUILD)/flow-1g
GRADE_MAKE    = $(MAKE) FLOW_BUILD=$(CURDIR)/$(GRADE_BUILD) FLOW_VARIANT=1g JHD_GRADE=1g
GRADE_RESULTS = $(GRADE_BUILD)/results/asap7/jhd_slice/1g
GRADE_OUT     = $(BUILD)/signoff/jhd_slice_1g

.PHONY: layout layout-1g signoff-900m signoff-1g signoff-grade-checks outline-check ci-1g

layout-1g:
	$(GRADE_MAKE) layout

signoff-1g: layout-1g
	$(MAKE) signoff-grade-checks

# The grade's sign-off and own checks: scan shift, cells, port nets, clock
# tree, and its outline and pins against the 900 MHz layout
signoff-grade-checks:
	status=0; \
	JHD_GRADE=1g signoff run signoff/jhd_slice_1g.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(GRADE_OUT) || status=1; \
	$(PYTHON) scripts/scan_shift.py --netlist $(GRADE_RESULTS)/6_final.v --threads $(THREADS) \
	    --work $(BUILD)/checks/scan_shift_1g || status=1; \
	$(PYTHON) scripts/check_cells.py --def $(GRADE_RESULTS)/6_final.def --floorplan $(GRADE_RESULTS)/2_1_floorplan.def \
	    || status=1; \
	$(MAKE) port-nets PORT_STEPPING=1g || status=1; \
	$(MAKE) clock-tree-report CLOCK_RESULTS=$(GRADE_RESULTS) CLOCK_OUT=$(GRADE_OUT) CLOCK_LOG=clock_tree_1g || status=1; \
	$(MAKE) outline-check || status=1; \
	exit $$status

# The grade drops into the 900 MHz slice's spine slot: its die and every pin
# (name, layer, shape, place and orientation) equal the 900 MHz layout's.
OUTLINE_REFERENCE ?= $(RESULTS)/6_final.def

outline-check:
	$(PYTHON) scripts/outline_check.py --def $(GRADE_RESULTS)/6_final.def --reference $(OUTLINE_REFERENCE)

# What the late change will repair, on the routed slice with the sign-off's
# parasitics, at FF and SS
SIGNOFF_OUT = $(BUILD)/signoff/jhd_slice

late-change-counts:
	@for corner in FF SS; do \
	    log=$(BUILD)/late_change_$$corner.log; \
	    JHD_DEF=$(RESULTS)/6_final.def JHD_SPEF=$(SIGNOFF_OUT)/parasitics/$$corner.spef JHD_CORNER=$$corner \
	        JHD_SDC=constraints/jhd_slice.sdc openroad -exit -no_init -threads 1 scripts/late_change_counts.tcl \
	        > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	    grep -q "^COUNTS DONE" $$log || { echo "late change counts at $$corner: no end line"; exit 1; }; \
	    grep "^COUNT " $$log; \
	done

# Every output port net against the bound of the specification's floorplan
# section (8.1), on a stepping's routed layout with the sign-off's
# parasitics at SS. The whole listing stays in build/port_nets_<stepping>.txt.
PORT_STEPPING ?= base

port-nets:
	@case "$(PORT_STEPPING)" in \
	    eco) layout=$(ECO_RESULTS); spef=$(ECO_OUT);; \
	    1g)  layout=$(GRADE_RESULTS); spef=$(GRADE_OUT);; \
	    *)   layout=$(RESULTS); spef=$(SIGNOFF_OUT);; \
	esac; \
	out=$(BUILD)/port_nets_$(PORT_STEPPING).txt; \
	$(PYTHON) scripts/port_nets.py --def $$layout/6_final.def --spef $$spef/parasitics/SS.spef > $$out; status=$$?; \
	grep -v "^NET " $$out | grep -v "^SPREAD .* input "; \
	exit $$status

# ------------------------------------------------------------------------------
# Late change: the second stepping
# ------------------------------------------------------------------------------

# An ECO on the signed-off routed slice, with the sign-off's parasitics of
# it, then equivalence of its routed netlist with the unchanged RTL. The
# first stepping's database, scripts and RTL stay as they are.
ECO_OUT = $(BUILD)/signoff/jhd_slice_eco

eco: flow-eco flow-eco-equiv

# The first stepping's routed netlist proved equal to the RTL, after signoff.
# The ECO target gives the second stepping's the same proof.
routed-equiv: flow-base-equiv
	$(GRADE_MAKE) flow-base-equiv

# The second stepping's sign-off and the own checks on its layout. The
# sign-off judges its limits through jhd_slice_eco.sdc; the signal-net
# transition limit is also checked here, clock network aside.
signoff-eco:
	status=0; \
	signoff run signoff/jhd_slice_eco.toml -j $(JOBS) $(SIGNOFF_FLAGS) --out $(ECO_OUT) || status=1; \
	$(PYTHON) scripts/scan_shift.py --netlist $(ECO_RESULTS)/6_final.v --threads $(THREADS) \
	    --work $(BUILD)/checks/scan_shift_eco || status=1; \
	$(PYTHON) scripts/check_cells.py --def $(ECO_RESULTS)/6_final.def --floorplan $(RESULTS)/2_1_floorplan.def || status=1; \
	$(MAKE) port-nets PORT_STEPPING=eco || status=1; \
	$(MAKE) late-change-check || status=1; \
	$(MAKE) clock-tree-report CLOCK_RESULTS=$(ECO_RESULTS) CLOCK_OUT=$(ECO_OUT) CLOCK_LOG=clock_tree_eco || status=1; \
	exit $$status

late-change-check:
	@for corner in SS FF; do \
	    log=$(BUILD)/late_change_eco_$$corner.log; \
	    JHD_DEF=$(ECO_RESULTS)/6_final.def JHD_SPEF=$(ECO_OUT)/parasitics/$$corner.spef JHD_CORNER=$$corner \
	        JHD_SDC=constraints/jhd_slice.sdc JHD_SDC_EXTRA=constraints/jhd_slice_eco.sdc JHD_SLEW_LIMIT_PS=100 \
	        openroad -exit -no_init -threads 1 scripts/late_change_counts.tcl > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	    grep -q "^COUNTS DONE" $$log || { echo "late change check at $$corner: no end line"; exit 1; }; \
	    grep "^COUNT \|signal_slew" $$log; \
	    grep -q "^PASS signal_slew" $$log || exit 1; \
	done

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# Both steppings, after make signoff: the routed database, GDS, DEF and
# netlist, the sign-off's parasitics, a timing view for each corner, the
# abstract, the resolved constraints of each mode and the pin order, listed
# in MANIFEST.txt. The timing views come from constraints without the input
# drivers and output loads, since the top level drives and loads the pins
# itself. A load read with the constraints stays in the timing of the
# output nets although the model writer takes port loads out, so a view
# would count it again with the top's own load (run record views-1). The
# mode constraints are the stepping's own, resolved at TT.
HANDOFF  = $(BUILD)/handoff
RUN_NAME ?= unnamed
HANDOFF_COMMIT = $(shell git rev-parse --short HEAD)$(if $(shell git status --porcelain),+changes)

handoff:
	@commit=$(HANDOFF_COMMIT); \
	$(MAKE) handoff-views STEPPING=base STEPPING_RESULTS=$(RESULTS) STEPPING_OUT=$(SIGNOFF_OUT) STEPPING_SDC= \
	    COMMIT=$$commit && \
	$(MAKE) handoff-views STEPPING=eco STEPPING_RESULTS=$(ECO_RESULTS) STEPPING_OUT=$(ECO_OUT) \
	    STEPPING_SDC=constraints/jhd_slice_eco.sdc COMMIT=$$commit && \
	$(MAKE) handoff-views STEPPING=1g STEPPING_RESULTS=$(GRADE_RESULTS) STEPPING_OUT=$(GRADE_OUT) STEPPING_SDC= \
	    JHD_GRADE=1g COMMIT=$$commit

# Sessions run three at a time. Logs and the views' constraints stay in
# handoff/work, out of the hand-off folder.
handoff-views:
	@dir=$(HANDOFF)/$(STEPPING); work=$(HANDOFF)/work/$(STEPPING); \
	rm -rf $$dir $$work; mkdir -p $$dir $$work; \
	for view in odb gds def v; do cp $(STEPPING_RESULTS)/6_final.$$view $$dir/jhd_slice.$$view || exit 1; done; \
	for corner in SS TT FF; do cp $(STEPPING_OUT)/parasitics/$$corner.spef $$dir/jhd_slice_$$corner.spef || exit 1; done; \
	cp flow/pin_order.txt constraints/jhd_slice.sdc $(STEPPING_SDC) $$dir/ || exit 1; \
	grep -v '^set_driving_cell\|^set_load' constraints/jhd_slice.sdc > $$work/views.sdc; \
	views="$(CURDIR)/$$work/views.sdc $(if $(STEPPING_SDC),$(CURDIR)/$(STEPPING_SDC))"; \
	own="$(CURDIR)/constraints/jhd_slice.sdc $(if $(STEPPING_SDC),$(CURDIR)/$(STEPPING_SDC))"; \
	session() { \
	    JHD_DEF=$$dir/jhd_slice.def JHD_SPEF=$$dir/jhd_slice_$$2.spef JHD_CORNER=$$2 JHD_VIEW_MODE=$$3 \
	        JHD_VIEW_SDC="$$4" JHD_VIEW_DIR=$$dir \
	        openroad -exit -no_init -threads $(THREADS) flow/write_views.tcl > $$work/views_$$1.log 2>&1; \
	}; \
	session SS SS liberty "$$views" & session TT TT liberty "$$views" & session FF FF liberty "$$views" & wait; \
	session func TT func "$$own" & session shift TT shift "$$own" & wait; \
	status=0; \
	for name in SS TT FF func shift; do \
	    grep -q "^VIEWS DONE $$name$$" $$work/views_$$name.log \
	        || { tail -3 $$work/views_$$name.log; echo "views $$name: no end line"; status=1; }; \
	done; \
	[ $$status = 0 ] || exit 1; \
	$(PYTHON) scripts/handoff_manifest.py --folder $$dir --stepping $(STEPPING) --layout $(STEPPING_RESULTS) \
	    --run $(RUN_NAME) --commit '$(or $(COMMIT),$(HANDOFF_COMMIT))'

# Reads each stepping's Liberty views and abstract back in sessions of their
# own and compares them with the routed layout and its sign-off parasitics
views-check:
	@status=0; \
	$(PYTHON) scripts/views_check.py --stepping base --views $(HANDOFF)/base --def $(RESULTS)/6_final.def \
	    --parasitics $(SIGNOFF_OUT)/parasitics --work $(HANDOFF)/check/base --threads $(THREADS) || status=1; \
	$(PYTHON) scripts/views_check.py --stepping eco --views $(HANDOFF)/eco --def $(ECO_RESULTS)/6_final.def \
	    --parasitics $(ECO_OUT)/parasitics --sdc constraints/jhd_slice_eco.sdc --work $(HANDOFF)/check/eco \
	    --threads $(THREADS) || status=1; \
	JHD_GRADE=1g $(PYTHON) scripts/views_check.py --stepping 1g --views $(HANDOFF)/1g --def $(GRADE_RESULTS)/6_final.def \
	    --parasitics $(GRADE_OUT)/parasitics --work $(HANDOFF)/check/1g --threads $(THREADS) || status=1; \
	exit $$status

# Clock insertion delay and skew at the registers, port registers and
# memories, at every corner
CLOCK_RESULTS ?= $(RESULTS)
CLOCK_OUT     ?= $(SIGNOFF_OUT)
CLOCK_LOG     ?= clock_tree

clock-tree-report:
	@for corner in SS TT FF; do \
	    log=$(BUILD)/$(CLOCK_LOG)_$$corner.log; \
	    JHD_DEF=$(CLOCK_RESULTS)/6_final.def JHD_SPEF=$(CLOCK_OUT)/parasitics/$$corner.spef JHD_CORNER=$$corner \
	        JHD_SDC=constraints/jhd_slice.sdc openroad -exit -no_init -threads 1 scripts/clock_tree_report.tcl \
	        > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	    grep -q "^CLOCK DONE" $$log || { echo "clock tree report at $$corner: no end line"; exit 1; }; \
	    grep "^CLOCK \|^OFFSET \|^PORTS \|^SLEW " $$log; \
	done

# Hold slack at FF by endpoint class and at the port groups, extracted against
# the placement estimate, in both modes
HOLD_RESULTS ?= $(RESULTS)
HOLD_OUT     ?= $(SIGNOFF_OUT)
HOLD_LOG     ?= hold_margin

hold-margin-report:
	@for mode in func shift; do \
	    log=$(BUILD)/$(HOLD_LOG)_$$mode.log; \
	    JHD_DEF=$(HOLD_RESULTS)/6_final.def JHD_SPEF=$(HOLD_OUT)/parasitics/FF.spef JHD_MODE=$$mode \
	        JHD_SDC=constraints/jhd_slice.sdc openroad -exit -no_init -threads $(THREADS) scripts/hold_margin_report.tcl \
	        > $$log 2>&1 || { tail -3 $$log; exit 1; }; \
	    grep -q "^HOLD DONE" $$log || { echo "hold margin report in $$mode: no end line"; exit 1; }; \
	    grep "^HOLD \|^PORT \|^CHANGE \|^DROP " $$log; \
	done

# Workload power of the sign-off by cell class, with the memories' clock pins,
# fixed figures and enable duties apart. POWER_SIGNOFF names another sign-off
# folder, and POWER_LIMITS the limits that give its fixed figures (the
# grade's: signoff/jhd_slice_1g.limits.toml).
POWER_SIGNOFF ?= $(SIGNOFF_OUT)
POWER_LIMITS  ?= signoff/jhd_slice.limits.toml

power-classes:
	$(PYTHON) scripts/power_classes.py --signoff $(POWER_SIGNOFF) --limits $(POWER_LIMITS) \
	    --liberty $(FLOW_HOME)/platforms/asap7/lib/NLDM

ci: model-test four-state internal-checks signoff-function flow-ci flow-equiv signoff-early ci-1g

# The grade's flow through global placement with its checks, and its early
# sign-off, since it is a level of its own
ci-1g:
	$(GRADE_MAKE) flow-ci
	signoff run signoff/jhd_slice_1g.toml --early $(GRADE_RESULTS)/$(CI_STAGE).def -j $(JOBS) --out $(BUILD)/signoff/early-1g

-include tools/flow.mk

# Layout picture of the README: the routed slice drawn by flow/picture.tcl
doc-picture:
	cd $(RESULTS) && JHD_PICTURE_STAGE=6_final QT_QPA_PLATFORM=offscreen openroad -exit -no_init $(CURDIR)/flow/picture.tcl
	convert $(RESULTS)/jhd_slice_routed.png -resize 900x -colors 64 doc/images/jhd_slice_routed.png

clean:
	rm -rf $(SIM_DIR)

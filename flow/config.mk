# ==============================================================================
# config.mk    Layout flow settings of the slice
# ==============================================================================

JHD_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
JHD_ROOT     := $(abspath $(JHD_FLOW_DIR)/..)

export DESIGN_NAME     = jhd_slice
export DESIGN_NICKNAME = jhd_slice
export PLATFORM        = asap7

export VERILOG_FILES = $(sort $(wildcard $(JHD_ROOT)/rtl/*.sv))
export SDC_FILE      = $(JHD_ROOT)/constraints/jhd_slice.sdc

# ------------------------------------------------------------------------------
# Libraries and corners
# ------------------------------------------------------------------------------

export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

JHD_MEMORIES = fakeram_256x128 fakeram_256x64 fakeram7_64x256
JHD_MEMORY_DIR = $(FLOW_HOME)/platforms/asap7

export ADDITIONAL_LEFS = $(foreach m,$(JHD_MEMORIES),$(JHD_MEMORY_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(JHD_MEMORIES),$(JHD_MEMORY_DIR)/lib/NLDM/$(m).lib)

# The memories have one typical view, so both corners read it.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL = $(JHD_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL     = $(JHD_FLOW_DIR)/pin_order.tcl
export JHD_PIN_ORDER     = $(JHD_FLOW_DIR)/pin_order.txt

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

export MACRO_PLACEMENT_TCL = $(JHD_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO    = 1 1
export MACRO_ROWS_HALO_X   = 1
export MACRO_ROWS_HALO_Y   = 1

export PDN_TCL = $(JHD_FLOW_DIR)/pdn.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY = 0.55

# Flops become scan flops before placement and are stitched after it. The
# clock tree hook stitches them again, leaf by leaf, once the tree is built.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(JHD_FLOW_DIR)/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL         = $(JHD_FLOW_DIR)/scan_stitch.tcl
export JHD_SCAN_CHAINS               = 8

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The hook takes the memories off the clock before the tree and hangs them on
# the register tree after it, then reads the constraints again and repairs.
export PRE_CTS_TCL             = $(JHD_FLOW_DIR)/cts.tcl
export POST_CTS_TCL            = $(JHD_FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export JHD_SDC                 = $(SDC_FILE)
export JHD_MEMORY_CLOCK_GATE   = ICGx5_ASAP7_75t_L

# Hold is repaired to 10 ps over the 5 ps uncertainty, since an endpoint left
# near the margin lost at most 9.5 ps from the global route estimate to
# extraction at the fast corner (run hold-margin).
export HOLD_SLACK_MARGIN = 10

# Setup is repaired to 15 ps over the estimate. Hold repair stops padding a
# path once its setup slack falls to this margin, and on the port input
# m_axis_tready it had padded the egress valid register's path, 77 ps over
# its hold need at FF, down to a setup slack of 0 estimated and -3.5 ps
# extracted at SS.
export SETUP_SLACK_MARGIN = 15

# Slew is repaired 30% inside the 140 ps limit, to 98 ps, so that the late
# change's 100 ps limit costs few cells (counts in run route-lanes3).
export SLEW_MARGIN = 30

# Every output is driven from its pin: a hook after global routing buffers
# each output port net that reaches farther than half the bound from its
# pin, with the buffer in the first row above the pin (specification,
# section 8.1: a port net of at most 8 um span and 12 um of wire).
export POST_GLOBAL_ROUTE_TCL = $(JHD_FLOW_DIR)/global_route.tcl
export JHD_PORT_NET_SPAN     = 8
export JHD_PORT_BUFFER       = BUFx6f_ASAP7_75t_R

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The outline is fixed at the specification's core (section 8), so that every
# release and the grade fit the same spine slot with the same pins. The
# floorplan's own sizing from the synthesized area is reported, not used.
export JHD_CORE_SIZE = 406.944 162.540

# ------------------------------------------------------------------------------
# The 1 GHz grade
# ------------------------------------------------------------------------------

# The grade's transition limit is 100 ps from its first layout, so slew is
# repaired 10% inside it, to 90 ps, as the late change does for the second
# 900 MHz stepping.
ifeq ($(JHD_GRADE),1g)
export SLEW_MARGIN = 10
endif

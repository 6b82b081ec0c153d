# Mothwort-EQ top level flow settings

export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# Design
# The tile is a hard macro here, read from its abstract and timing views.
export PLATFORM = asap7
export DESIGN_NAME = mothwort_eq
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/eq_pkg.sv \
  $(filter-out $(PROJECT_ROOT)/rtl/eq_pkg.sv $(PROJECT_ROOT)/rtl/eq_tile%,$(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_ROOT)/constraints/mothwort_eq.func.sdc
# The flow unsets SDC_FILE after synthesis, and the floorplan reads it again
export TOP_SDC_FILE = $(SDC_FILE)

# Tile views, written by the tile flow one corner a session
TILE_VIEW_DIR ?= $(PROJECT_ROOT)/build/views
export TILE_LEF ?= $(TILE_VIEW_DIR)/eq_tile.lef
export TILE_LIB_SS ?= $(TILE_VIEW_DIR)/eq_tile_slow.lib
export TILE_LIB_TT ?= $(TILE_VIEW_DIR)/eq_tile_typical.lib
export TILE_LIB_FF ?= $(TILE_VIEW_DIR)/eq_tile_fast.lib
export ADDITIONAL_LEFS = $(TILE_LEF)
TILE_GDS ?= $(PROJECT_ROOT)/build/orfs/eq_tile/results/asap7/eq_tile/base/6_final.gds
export ADDITIONAL_GDS = $(TILE_GDS)
export ADDITIONAL_LIBS = $(TILE_LIB_SS)

# Leave scan_en switching in the flow's timing, so that hold repair covers shift
export SCAN_EN_FREE = 1

# Libraries and corners
# LVT gives the flops and clock buffers, and SLVT is only taken by timing repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = SS FF
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_LIB_SS)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_LIB_FF)
export TT_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TILE_LIB_TT)

# Keep flops to cells with a scan twin
# The platform assigns DONT_USE_CELLS after this file, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# Synthesis, with the tile as a black box
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = eq_tile
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_L ENA:CLK:GCLK SE

# Floorplan
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/top_scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
# The placer's congestion estimate saw a sixth of the bins overflow and spent
# 50 rounds inflating cells, while global routing of that placement overflowed
# only in 34 bins, all in one strip beside the upper-left tiles.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_port_registers.tcl
export PRE_RESIZE_TCL = $(FLOW_SCRIPTS)/top_port_registers_release.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/top_scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/top_place.tcl

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/top_final_report.tcl

# Clock tree
# The tree builder makes the top's own register and clock-gate trees from the
# clk pin with the tiles disconnected. The trunk to the tiles and to those
# trees is built after it by script, of BUFx12 on wires estimated on M5.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/top_cts_prepare.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Mean register arrival inside the tile from its clock pin, at SS, TT and FF,
# on the routed tile (run E, with its clock entry buffer; one corner a
# session), by which the trunk matches the top's trees to the tiles'
export TILE_INSERTION_SS ?= 230.1
export TILE_INSERTION_TT ?= 172.5
export TILE_INSERTION_FF ?= 140.1
export TILE_REGISTERS ?= 1533

# Repair after the tree
# Timing is repaired in POST_CTS_TCL, once the constraints have been read
# again, because the port budgets count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/top_cts.tcl
export HOLD_SLACK_MARGIN = 5
export SETUP_SLACK_MARGIN = 20


# Global routing
# The repair after the tree leaves hold misses of up to 85 ps at FF, mostly
# on scan inputs (RSZ-0064), and repair at global routing then mends about 13
# of its moves a minute. They are mended first by plain buffers.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_hold_mend.tcl

# Repair after global routing mends slew, capacitance, setup and hold on the
# routed estimates of the long sample and coefficient buses
export SKIP_INCREMENTAL_REPAIR = 0

# Leave a third of the slew limit to the coupling that extraction adds on the
# long window and broadcast nets. Run N's repair met the limit on the router's
# estimates, and extraction then read 234 pins over it, up to 457 ps.
export SLEW_MARGIN = 30
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/top_grt_repair.tcl

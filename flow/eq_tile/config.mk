# Equalizer tile flow settings

export PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))../..)
export FLOW_SCRIPTS = $(PROJECT_ROOT)/flow/scripts

# Design
export PLATFORM = asap7
export DESIGN_NAME = eq_tile
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/eq_pkg.sv \
  $(sort $(wildcard $(PROJECT_ROOT)/rtl/eq_tile*.sv)) \
  $(wildcard $(PROJECT_ROOT)/rtl/eq_slicer.sv)
export SDC_FILE = $(PROJECT_ROOT)/constraints/eq_tile.func.sdc

# Leave scan_en switching in the flow's timing, so that hold repair covers shift
export SCAN_EN_FREE = 1

# Libraries and corners
# LVT gives the flops and clock buffers, and SLVT is only taken by timing repair.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = SS FF
export SS_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FF_LIB_FILES = $(BC_NLDM_LIB_FILES)
export TT_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Keep flops to cells with a scan twin
# The platform assigns DONT_USE_CELLS after this file, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_SCRIPTS)/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1000
export SYNTH_DONT_USE_CELLS = *_ASAP7_75t_SL
export SYNTH_CLOCK_GATE = ICGx1_ASAP7_75t_L ENA:CLK:GCLK SE

# Floorplan
export TILE_UTILIZATION = 58
export TILE_ASPECT_RATIO = 0.75
export PRE_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/tile_floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/tile_io.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_replace.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/tile_pdn.tcl
export MAX_ROUTING_LAYER = M5

# Placement
export PLACE_DENSITY_LB_ADDON = 0.20
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/connect_supplies.tcl
export SCAN_BUFFER_CELL = BUFx2_ASAP7_75t_L

# Clock tree
# The tree builder puts the six clock gates on one tree of their own, builds a
# tree below each gate and balances every branch, gated or free, with delay
# buffers. BUFx12 gave the narrowest spread of register arrivals.
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/clock_wires.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L

# Repair after the tree
# POST_CTS_TCL puts one buffer between the clock pin and the tree, then
# repairs timing with the constraints read again, because the port budgets
# count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/tile_cts.tcl
export TILE_SDC := $(SDC_FILE)

# Repair hold to 13 ps beyond the uncertainty, so that the tile keeps 6 ps
# at sign-off. In run D the worst scan shift path lost 6.0 ps from the repair
# at global routing to the extracted layout, most of it in the clock's
# arrival at its launch register behind a clock gate.
export HOLD_SLACK_MARGIN = 13

# Keep 40 ps of setup in every repair. From global routing to the extracted
# layout, the worst paths from window_valid moved by up to 20 ps either way,
# mostly in the clock's arrival at their capture registers.
export SETUP_SLACK_MARGIN = 40

# Routing
# Keep every wire between y = 0.256 and 64.085 um, the band that the tile's
# abstract has closed since run D, so that the abstract stays the same from
# one route to the next. The margins outside it stay free for the top.
export TILE_WIRING_BOX = 0.256 64.085
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/tile_wiring_box.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/tile_wiring_box_end.tcl

# Take out single power-grid cuts that the router leaves in a spacing
# violation with a signal wire on M3. A first route of the tile with the
# clock entry buffer ended on one such violation, between the scan enable
# tree and a VSS via stack under an M5 strap, through all 64 iterations.
export REPAIR_PDN_VIA_LAYER = M3

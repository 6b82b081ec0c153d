# Equalizer tile flow

PROJECT_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
TILE_WORK := $(PROJECT_ROOT)/build/orfs/eq_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/eq_tile/base

ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/eq_tile/config.mk \
  WORK_HOME=$(TILE_WORK) NUM_CORES=$(NUM_CORES)

# Flow target that writes each database
stage_3_place = place
stage_4_cts = cts
stage_5_1_grt = grt
stage_5_route = route
stage_6_final = finish

.PHONY: synth floorplan place cts grt route finish report views early clean

synth floorplan place cts grt route:
	$(ORFS) $@

# The flow merges the GDS again on every call, since the merge depends on a
# phony check, and a new GDS of the same layout would make the tile's sign-off
# and every check that names it start again: merge only a GDS that is missing
# or older than the final DEF
finish:
	$(ORFS) $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.sdc
	if [ -f $(TILE_RESULTS)/6_final.gds ] && [ $(TILE_RESULTS)/6_final.gds -nt $(TILE_RESULTS)/6_final.def ]; then \
	  echo "finish: the tile's GDS is newer than its final DEF"; \
	else \
	  $(ORFS) finish; \
	fi

# Print slack, clock arrivals, utilization and cell counts of one stage
TILE_REPORT_SOURCE ?= 3_place
report: $(stage_$(TILE_REPORT_SOURCE))
	$(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/tile_report.tcl \
	  TILE_REPORT_SOURCE=$(TILE_REPORT_SOURCE) RUN_LOG_NAME_STEM=report_$(TILE_REPORT_SOURCE)

# Write the abstract and one timing view per corner, each in its own session,
# named by the corner's role. Views of the routed tile (6_final) go to
# build/views, where the top and its sign-off read them. Views of the placed
# tile go to build/views.placed and serve only the top's synthesis and early
# checks in CI.
TILE_VIEW_SOURCE ?= 6_final
ifeq ($(TILE_VIEW_SOURCE),6_final)
  TILE_VIEW_DIR = $(PROJECT_ROOT)/build/views
else
  TILE_VIEW_DIR = $(PROJECT_ROOT)/build/views.placed
endif
view_names = SS:slow TT:typical FF:fast

views: $(stage_$(TILE_VIEW_SOURCE))
	mkdir -p $(TILE_VIEW_DIR)
	for view in $(view_names); do \
	  corner=$${view%%:*}; \
	  $(ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/tile_views.tcl \
	    RUN_LOG_NAME_STEM=views_$(TILE_VIEW_SOURCE)_$$corner CORNERS=$$corner \
	    TILE_VIEW_SOURCE=$(TILE_VIEW_SOURCE) TILE_VIEW_DIR=$(TILE_VIEW_DIR) \
	    TILE_VIEW_NAME=$${view#*:} || exit 1; \
	done
	echo $(TILE_VIEW_SOURCE) > $(TILE_VIEW_DIR)/source

# Check constraints and taps of the placed tile
early: place
	cd $(PROJECT_ROOT) && signoff run signoff/eq_tile.toml --early build/orfs/eq_tile/results/asap7/eq_tile/base/3_place.odb

clean:
	rm -rf $(TILE_WORK)

# Release 1.2: smaller drive where the slack allows, on a copy of the 1.0
# tile's filled database in a folder of its own, then fill, report and stream
POWER_WORK = $(PROJECT_ROOT)/build/eco_power_tile
POWER_RESULTS = $(POWER_WORK)/results/asap7/eq_tile/base
POWER_ORFS = $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/eq_tile/config.mk \
  WORK_HOME=$(POWER_WORK) NUM_CORES=$(NUM_CORES)
POWER_FILES = 1_2_yosys.v 6_1_fill.odb 6_1_fill.sdc 6_final.sdc

# Setup slack kept on the extracted layout of the start database, where the
# selection read the same 40.6 ps as sign-off: 10 ps of closing margin and
# 5 ps for the stubs to the resized cells' pins, which are routed again
ECO_POWER_SETUP ?= 15
ECO_POWER_SLEW ?= 100
ECO_ROUTE_MOVABLE ?= 400

# Rounds of the routing check. The routing session does not hold new wires
# to corner spacing against the held ones, which it reads as special wires,
# so the checker finds such markers on M2 after each round: run X's sixth
# attempt went from 136 to 42 to 5 markers in the three rounds of the
# default.
ECO_ROUTE_ROUNDS ?= 6

.PHONY: eco-power views-power

eco-power: $(POWER_RESULTS)/6_eco_power.done

$(POWER_RESULTS)/6_eco_power_route.done: $(TILE_RESULTS)/6_final.odb
	rm -rf $(POWER_WORK)
	mkdir -p $(POWER_RESULTS)
	cd $(TILE_RESULTS) && cp -p $(POWER_FILES) $(POWER_RESULTS)/
	$(POWER_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/power_tile.tcl RUN_LOG_NAME_STEM=6_0_eco_power \
	  ECO_POWER_SETUP=$(ECO_POWER_SETUP) ECO_POWER_SLEW=$(ECO_POWER_SLEW) \
	  ECO_ROUTE_MOVABLE=$(ECO_ROUTE_MOVABLE) ROUTE_CHANGED_ROUNDS=$(ECO_ROUTE_ROUNDS)
	$(POWER_ORFS) do-6_report
	cd $(POWER_RESULTS) && cp -p 6_1_fill.odb 6_1_route.odb && cp -p 6_final.spef 6_1_route.spef
	touch $@

# Swap the data path cells of paths under the margin to SLVT on the routed
# wires' extraction, then report and stream again. Run X's routing left
# -8.8 ps where the selection had kept 15 ps on the released wires.
ECO_POWER_SETUP_MARGIN ?= 13
$(POWER_RESULTS)/6_eco_power.done: $(POWER_RESULTS)/6_eco_power_route.done
	$(POWER_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/eco/power_setup.tcl RUN_LOG_NAME_STEM=6_0_eco_power_setup \
	  ECO_POWER_SETUP_MARGIN=$(ECO_POWER_SETUP_MARGIN) ECO_POWER_SETUP_GOAL=10 ECO_POWER_HOLD_GOAL=6
	$(POWER_ORFS) do-6_report do-gds
	touch $@

# Views of the 1.2 tile, one session a corner, for the 1.2 top
POWER_VIEW_DIR = $(PROJECT_ROOT)/build/views_power

views-power: $(POWER_VIEW_DIR)/source

$(POWER_VIEW_DIR)/source: $(POWER_RESULTS)/6_eco_power.done
	mkdir -p $(POWER_VIEW_DIR)
	for view in $(view_names); do \
	  corner=$${view%%:*}; \
	  $(POWER_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/tile_views.tcl \
	    RUN_LOG_NAME_STEM=views_6_final_$$corner CORNERS=$$corner \
	    TILE_VIEW_SOURCE=6_final TILE_VIEW_DIR=$(POWER_VIEW_DIR) \
	    TILE_VIEW_NAME=$${view#*:} || exit 1; \
	done
	echo 6_final > $@

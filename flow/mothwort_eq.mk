# Mothwort-EQ top level flow

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4

TOP_WORK = $(TOP_ROOT)/build/orfs/mothwort_eq
TOP_RESULTS = $(TOP_WORK)/results/asap7/mothwort_eq/base

TOP_MAKE = $(MAKE) -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/mothwort_eq/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(NUM_CORES)

.PHONY: synth floorplan place cts grt route finish report early clean-top port-path-trial eco eco-ports eco-hold eco-outputs eco-flat eco-all eco-drive

synth floorplan place cts grt route finish:
	$(TOP_MAKE) $@

# Print slack, cell counts, the notch check and the scan chains of the placed top
report: place
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_report_placed.tcl \
	  RUN_LOG_NAME_STEM=3_report_placed

# Check constraints and taps of the placed top
early: place
	cd $(TOP_ROOT) && signoff run signoff/mothwort_eq.toml --early $(TOP_RESULTS)/3_place.odb

clean-top:
	$(TOP_MAKE) clean_all

# Print slack, clock arrivals and cell counts of one later stage
TOP_REPORT_SOURCE ?= 4_cts
report-stage:
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_report.tcl \
	  TOP_REPORT_SOURCE=$(TOP_REPORT_SOURCE) RUN_LOG_NAME_STEM=report_$(TOP_REPORT_SOURCE)

# Trial of the port path repeaters on the global routing database, on
# placement estimates, written nowhere
TOP_PORT_PATH_SPACING ?= 80
port-path-trial:
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_port_paths_trial.tcl \
	  TOP_PORT_PATH_SPACING=$(TOP_PORT_PATH_SPACING) \
	  RUN_LOG_NAME_STEM=port_path_trial_$(TOP_PORT_PATH_SPACING)

# Swap the cells of paths under the setup margin at SS to SLVT on the filled
# database, then make the final report and the GDS again
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_TILE_MARGIN ?= 70
eco:
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_setup.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_setup TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  TOP_ECO_TILE_MARGIN=$(TOP_ECO_TILE_MARGIN)
	$(TOP_MAKE) do-6_report $(stage_gds)

# Buffer the output ports that logic drives and delay the output buffers of
# ports under the hold margin at FF, routing only the changed nets, then make
# the final report and the GDS again
TOP_ECO_HOLD_MARGIN ?= 3
TOP_ECO_TILE_HOLD_MARGIN ?= 15
TOP_ECO_CLOCK_REACH ?= 50
TOP_ECO_CLOCK_BALANCE ?= 1
# Port paths to tiles under this setup margin get their repeaters laid again,
# one BUFx16f every TOP_ECO_PORT_PATH_SPACING um (top_port_paths.tcl). The
# margin is the tile pins' margin of the setup ECO, since the tile's view
# reads these paths late as it reads the others: run Y's scan_in[7] to
# u_tile_14 kept more than 10 ps on the views and missed by 13.8 ps flat.
TOP_ECO_PORT_PATH_MARGIN ?= $(TOP_ECO_TILE_MARGIN)
TOP_ECO_PORT_PATH_SPACING ?= 80
# The nets of cells within this many um of a new cell, with up to so many
# pins, are routed again with the new ones (top_eco_ports.tcl)
TOP_ECO_NEIGHBOUR_HALO ?= 1.0
TOP_ECO_NEIGHBOUR_PINS ?= 8
eco-ports:
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_ports.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_ports TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  TOP_ECO_CLOCK_BALANCE=$(TOP_ECO_CLOCK_BALANCE) \
	  TOP_ECO_TILE_HOLD_MARGIN=$(TOP_ECO_TILE_HOLD_MARGIN) TOP_ECO_TILE_MARGIN=$(TOP_ECO_TILE_MARGIN) \
	  TOP_ECO_CLOCK_REACH=$(TOP_ECO_CLOCK_REACH) \
	  TOP_ECO_PORT_PATH_MARGIN=$(TOP_ECO_PORT_PATH_MARGIN) TOP_ECO_PORT_PATH_SPACING=$(TOP_ECO_PORT_PATH_SPACING) \
	  TOP_ECO_NEIGHBOUR_HALO=$(TOP_ECO_NEIGHBOUR_HALO) TOP_ECO_NEIGHBOUR_PINS=$(TOP_ECO_NEIGHBOUR_PINS) \
	  $(if $(TOP_ECO_REROUTE_NETS),TOP_ECO_REROUTE_NETS="$(TOP_ECO_REROUTE_NETS)")
	$(TOP_MAKE) do-6_report $(stage_gds)

# Swap capture-side clock buffers to SLVT while the worst hold misses, without
# moving a wire, then make the final report and the GDS again
eco-hold:
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_hold.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_hold TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN)
	$(TOP_MAKE) do-6_report $(stage_gds)

# Swap to SLVT the drivers of output ports whose transition at the pin is
# over TOP_ECO_OUTPUT_SLEW ps at SS with the constraints' loads, without
# moving a wire, then make the final report and the GDS again
TOP_ECO_OUTPUT_SLEW ?= 280
TOP_ECO_OUTPUT_HOLD_MARGIN ?= 20
eco-outputs:
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_outputs.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_outputs TOP_ECO_OUTPUT_SLEW=$(TOP_ECO_OUTPUT_SLEW) \
	  TOP_ECO_OUTPUT_HOLD_MARGIN=$(TOP_ECO_OUTPUT_HOLD_MARGIN)
	$(TOP_MAKE) do-6_report $(stage_gds)

# Mend what flat timing misses, by threshold voltage swaps of the top's cells
# chosen on the design linked flat (top_eco_flat.tcl), without moving a wire,
# then make the final report and the GDS again
TILE_RESULTS = $(TOP_ROOT)/build/orfs/eq_tile/results/asap7/eq_tile/base
TOP_LOGS = $(TOP_WORK)/logs/asap7/mothwort_eq/base
TOP_ECO_FLAT_SETUP_MARGIN ?= 5
TOP_ECO_FLAT_HOLD_MARGIN ?= 2
eco-flat:
	mkdir -p $(TOP_LOGS)
	TOP_RESULTS=$(TOP_RESULTS) TILE_RESULTS=$(TILE_RESULTS) TOP_LOGS=$(TOP_LOGS) \
	  FLAT_ECO_SWAPS=$(TOP_RESULTS)/6_0_eco_flat.swaps FLAT_ECO_THREADS=$(NUM_CORES) \
	  FLAT_ECO_SETUP_MARGIN=$(TOP_ECO_FLAT_SETUP_MARGIN) FLAT_ECO_HOLD_MARGIN=$(TOP_ECO_FLAT_HOLD_MARGIN) \
	  $(TOP_ROOT)/flow/scripts/top_eco_flat.sh
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_flat_apply.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_flat TOP_ECO_FLAT_SWAPS=$(TOP_RESULTS)/6_0_eco_flat.swaps
	$(TOP_MAKE) do-6_report $(stage_gds)

# The closing stages on the filled database, once: the setup ECO, the port
# and clock ECO with its routing, the setup ECO again on the new extraction,
# and the hold ECO for what that extraction moved (run P: hold -1.4 ps on one
# scan input of the top, after the port and clock ECO split a leaf net),
# the output slew ECO (run Q: 331.1 ps at soft_data[484] at SS), and last the
# flat timing ECO (run Y: flat setup -13.8 ps and hold -6.1 ps at two tile
# pins where the tile's views gave more than 0).
# Only the last stage's GDS is streamed.
# Each stage rewrites the filled database in place, so its inputs are saved
# on its first start and put back when a build cut off inside the stage is
# started again; a stamp marks each finished stage.
CLOSING_STAGES = 1_setup:eco 2_ports:eco-ports 3_setup:eco 4_hold:eco-hold 5_outputs:eco-outputs 6_flat:eco-flat
STAGE_FILES = 6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.spef 6_final.sdc 6_final.v 6_final.def
CLOSING_GDS ?= 1
stage_gds = $(if $(filter 1,$(CLOSING_GDS)),do-gds)

eco-all: $(TOP_RESULTS)/6_eco.done

$(TOP_RESULTS)/6_eco.done:
	set -e; \
	for stage in $(CLOSING_STAGES); do \
	  name=$${stage%%:*}; target=$${stage#*:}; saved=$(TOP_RESULTS)/closing/$$name; \
	  if [ -f $$saved/done ]; then echo "Closing stage $$name: done before"; continue; fi; \
	  if [ -f $$saved/inputs ]; then \
	    echo "Closing stage $$name: started again from its saved inputs"; \
	    for file in $(STAGE_FILES); do cp -p $$saved/$$file $(TOP_RESULTS)/$$file; done; \
	  else \
	    mkdir -p $$saved; \
	    for file in $(STAGE_FILES); do cp -p $(TOP_RESULTS)/$$file $$saved/$$file; done; \
	    touch $$saved/inputs; \
	  fi; \
	  $(MAKE) -f $(TOP_ROOT)/flow/mothwort_eq.mk $$target CLOSING_GDS=0; \
	  rm -f $$saved/*.odb $$saved/*.spef $$saved/*.def $$saved/*.v $$saved/*.sdc; \
	  touch $$saved/done; \
	done
	$(TOP_MAKE) do-gds
	touch $@

# Release 1.1: buffer every output port by its pin on a copy of the 1.0
# database, route the changed nets alone, then fill, report and stream it
ECO_WORK = $(TOP_ROOT)/build/eco_drive
ECO_RESULTS = $(ECO_WORK)/results/asap7/mothwort_eq/base
ECO_MAKE = $(MAKE) -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/mothwort_eq/config.mk \
	WORK_HOME=$(ECO_WORK) \
	NUM_CORES=$(NUM_CORES)
ECO_FILES = 1_2_yosys.v 6_1_fill.odb 6_1_fill.sdc 6_final.sdc
ECO_DRIVE_SLEW ?= 70
# Repeaters go where a new cell's input is over this on the placement
# estimate, 84 ps inside the flow's slew margin of 224 ps: on run V's
# extraction the estimate read up to 95 ps low on detoured wires (165 ps
# estimated, 260 ps extracted), and no buffer input estimated at 140 ps or
# less was over 186 ps
ECO_DRIVE_INPUT_SLEW ?= 140
ECO_SETUP_MARGIN ?= 10
ECO_HOLD_MARGIN ?= 5
ECO_ROUTE_MOVABLE ?= 60

eco-drive: $(ECO_RESULTS)/6_eco_drive.done

$(ECO_RESULTS)/6_eco_drive.done: $(TOP_RESULTS)/6_eco.done
	rm -rf $(ECO_WORK)
	mkdir -p $(ECO_RESULTS)
	cd $(TOP_RESULTS) && cp -p $(ECO_FILES) $(ECO_RESULTS)/
	$(ECO_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/eco/drive_outputs.tcl RUN_LOG_NAME_STEM=6_0_eco_drive \
	  ECO_DRIVE_SLEW=$(ECO_DRIVE_SLEW) ECO_DRIVE_INPUT_SLEW=$(ECO_DRIVE_INPUT_SLEW) \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	  ECO_ROUTE_MOVABLE=$(ECO_ROUTE_MOVABLE)
	$(ECO_MAKE) do-6_report do-gds
	touch $@

# Release 1.2: the 1.2 tile's views and GDS, and smaller drive where the slack
# allows, on a copy of the 1.1 database in a folder of its own
POWER_WORK = $(TOP_ROOT)/build/eco_power_top
POWER_RESULTS = $(POWER_WORK)/results/asap7/mothwort_eq/base
POWER_TILE_VIEWS = $(TOP_ROOT)/build/views_power
POWER_TILE_GDS = $(TOP_ROOT)/build/eco_power_tile/results/asap7/eq_tile/base/6_final.gds
POWER_MAKE = $(MAKE) -j 1 -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(TOP_ROOT)/flow/mothwort_eq/config.mk \
	WORK_HOME=$(POWER_WORK) NUM_CORES=$(NUM_CORES) \
	TILE_VIEW_DIR=$(POWER_TILE_VIEWS) TILE_GDS=$(POWER_TILE_GDS)
ECO_POWER_SETUP ?= 20
ECO_POWER_SLEW ?= 100
ECO_POWER_MOVABLE ?= 60
# Cell families that the top's ECO resizes, none by default, since the top's
# power is not in its cells' drive (eco/power_top.tcl)
ECO_POWER_TOP_FAMILIES ?=

.PHONY: eco-power

eco-power: $(POWER_RESULTS)/6_eco_power.done

# The 1.2 tile must keep the 1.0 tile's abstract, since the top's database
# holds that one, and the timing of its ports within 1 ps, since the top's
# budgets rest on it
$(POWER_RESULTS)/6_eco_power.done: $(ECO_RESULTS)/6_eco_drive.done $(POWER_TILE_VIEWS)/source
	cmp $(TOP_ROOT)/build/views/eq_tile.lef $(POWER_TILE_VIEWS)/eq_tile.lef
	status=0; for view in slow typical fast; do \
	  python3 $(TOP_ROOT)/scripts/compare_views.py --tolerance 1.0 $(TOP_ROOT)/build/views/eq_tile_$$view.lib \
	    $(POWER_TILE_VIEWS)/eq_tile_$$view.lib > $(POWER_TILE_VIEWS)/compare_$$view.txt || status=1; \
	  cat $(POWER_TILE_VIEWS)/compare_$$view.txt; \
	done; exit $$status
	rm -rf $(POWER_WORK)
	mkdir -p $(POWER_RESULTS)
	cd $(ECO_RESULTS) && cp -p $(ECO_FILES) $(POWER_RESULTS)/
	$(POWER_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/eco/power_top.tcl RUN_LOG_NAME_STEM=6_0_eco_power \
	  ECO_POWER_SETUP=$(ECO_POWER_SETUP) ECO_POWER_SLEW=$(ECO_POWER_SLEW) \
	  ECO_ROUTE_MOVABLE=$(ECO_POWER_MOVABLE) ECO_POWER_TOP_FAMILIES="$(ECO_POWER_TOP_FAMILIES)"
	$(POWER_MAKE) do-6_report do-gds
	touch $@

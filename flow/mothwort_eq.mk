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

.PHONY: synth floorplan place cts grt route finish report early clean-top eco eco-ports eco-hold eco-outputs eco-all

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

# Swap the cells of paths under the setup margin at SS to SLVT on the filled
# database, then make the final report and the GDS again
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_TILE_MARGIN ?= 70
eco:
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_setup.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_setup TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) \
	  TOP_ECO_TILE_MARGIN=$(TOP_ECO_TILE_MARGIN)
	$(TOP_MAKE) do-6_report do-gds

# Buffer the output ports that logic drives and delay the output buffers of
# ports under the hold margin at FF, routing only the changed nets, then make
# the final report and the GDS again
TOP_ECO_HOLD_MARGIN ?= 3
TOP_ECO_TILE_HOLD_MARGIN ?= 15
TOP_ECO_CLOCK_REACH ?= 50
TOP_ECO_CLOCK_BALANCE ?= 1
eco-ports:
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_ports.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_ports TOP_ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  TOP_ECO_CLOCK_BALANCE=$(TOP_ECO_CLOCK_BALANCE) \
	  TOP_ECO_TILE_HOLD_MARGIN=$(TOP_ECO_TILE_HOLD_MARGIN) TOP_ECO_TILE_MARGIN=$(TOP_ECO_TILE_MARGIN) \
	  TOP_ECO_CLOCK_REACH=$(TOP_ECO_CLOCK_REACH) \
	  $(if $(TOP_ECO_REROUTE_NETS),TOP_ECO_REROUTE_NETS="$(TOP_ECO_REROUTE_NETS)")
	$(TOP_MAKE) do-6_report do-gds

# Swap capture-side clock buffers to SLVT while the worst hold misses, without
# moving a wire, then make the final report and the GDS again
eco-hold:
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_hold.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_hold TOP_ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN)
	$(TOP_MAKE) do-6_report do-gds

# Swap to SLVT the drivers of output ports whose transition at the pin is
# over TOP_ECO_OUTPUT_SLEW ps at SS with the constraints' loads, without
# moving a wire, then make the final report and the GDS again
TOP_ECO_OUTPUT_SLEW ?= 280
TOP_ECO_OUTPUT_HOLD_MARGIN ?= 20
eco-outputs:
	$(TOP_MAKE) run RUN_SCRIPT=$(TOP_ROOT)/flow/scripts/top_eco_outputs.tcl \
	  RUN_LOG_NAME_STEM=6_0_eco_outputs TOP_ECO_OUTPUT_SLEW=$(TOP_ECO_OUTPUT_SLEW) \
	  TOP_ECO_OUTPUT_HOLD_MARGIN=$(TOP_ECO_OUTPUT_HOLD_MARGIN)
	$(TOP_MAKE) do-6_report do-gds

# The closing stages on the filled database, once: the setup ECO, the port
# and clock ECO with its routing, the setup ECO again on the new extraction,
# and the hold ECO for what that extraction moved (run P: hold -1.4 ps on one
# scan input of the top, after the port and clock ECO split a leaf net),
# and last the output slew ECO (run Q: 331.1 ps at soft_data[484] at SS).
# The stamp keeps a later make from running them on their own result.
eco-all: $(TOP_RESULTS)/6_eco.done

$(TOP_RESULTS)/6_eco.done:
	$(MAKE) -f $(TOP_ROOT)/flow/mothwort_eq.mk eco
	$(MAKE) -f $(TOP_ROOT)/flow/mothwort_eq.mk eco-ports
	$(MAKE) -f $(TOP_ROOT)/flow/mothwort_eq.mk eco
	$(MAKE) -f $(TOP_ROOT)/flow/mothwort_eq.mk eco-hold
	$(MAKE) -f $(TOP_ROOT)/flow/mothwort_eq.mk eco-outputs
	touch $@

# Mothwort-EQ build

SHELL := /bin/bash
export TMPDIR ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow

# thread counts, pinned so that runs repeat
JOBS ?= 4
TILE_CORES ?= 6
TOP_CORES ?= 8
TOP_ROUTE_CORES ?= 12

TILE_RESULTS = build/orfs/eq_tile/results/asap7/eq_tile/base
TOP_RESULTS = build/orfs/mothwort_eq/results/asap7/mothwort_eq/base

.PHONY: all ci cases model-check function function-tile function-top \
  tile-place views-placed top-synth early early-tile early-top \
  floorplan-check flow-check tile-final views top-final signoff \
  signoff-tile signoff-top scan-shift four-state power flat-timing \
  figures pictures proofs clean

all: ci

# Reference model and generated cases
cases:
	python3 model/gen_cases.py

model-check:
	python3 -m pytest -q model/test_model.py
	python3 model/gen_cases.py --check

# Benches, mutants and coverage at both levels
function: function-tile function-top

function-tile:
	signoff run signoff/eq_tile.toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/eq_tile.function -j $(JOBS)

function-top:
	signoff run signoff/mothwort_eq.toml --only lock,design,bench,mutants,coverage \
	  --out build/signoff/mothwort_eq.function -j $(JOBS)

# Formal proofs on the RTL
# Set INVERTER_SHIFT_LOAD to compare a copy whose shift_s loads on another
# condition, for example to see the proof fail.
FORMAL_WORK ?= build/formal

proofs:
	FORMAL_WORK=$(FORMAL_WORK) formal/inverter_shift.sh

# Tile through placement, with its report
tile-place:
	$(MAKE) -f flow/eq_tile.mk place report NUM_CORES=$(TILE_CORES)

# Views of the placed tile, which serve the top's synthesis in CI
views-placed: tile-place
	$(MAKE) -f flow/eq_tile.mk views TILE_VIEW_SOURCE=3_place NUM_CORES=$(TILE_CORES)

# Top through synthesis, on the placed tile's views
# Synthesis reads the tile's views as a black box with its timing.
top-synth: views-placed
	$(MAKE) -f flow/mothwort_eq.mk synth NUM_CORES=$(TOP_CORES) \
	  TILE_VIEW_DIR=$(CURDIR)/build/views.placed

# Constraints and taps before routing
early: early-tile early-top

early-tile: tile-place
	signoff run signoff/eq_tile.toml --early $(TILE_RESULTS)/3_place.odb \
	  --out build/signoff/eq_tile.early -j $(JOBS)

early-top: top-synth
	signoff run signoff/mothwort_eq.toml --early $(TOP_RESULTS)/1_2_yosys.v \
	  --out build/signoff/mothwort_eq.early -j $(JOBS)

# Placed tile and flow settings against the floorplan and scan plan
floorplan-check: tile-place
	scripts/check_floorplan.sh

# Constraints, placement and supplies of each placed level
# The top is checked only where its placed database exists, since CI places
# the tile alone.
flow-check: tile-place
	status=0; \
	$(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) run NUM_CORES=$(TILE_CORES) \
	  DESIGN_CONFIG=$(CURDIR)/flow/eq_tile/config.mk WORK_HOME=$(CURDIR)/build/checks/eq_tile \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks \
	  FLOW_CHECK_DB=$(CURDIR)/$(TILE_RESULTS)/3_place.odb \
	  FLOW_CHECK_SDC=$(CURDIR)/constraints/eq_tile.func.sdc || status=1; \
	if [ -f $(TOP_RESULTS)/3_place.odb ]; then \
	  $(MAKE) -j 1 --no-print-directory -C $(FLOW_HOME) run NUM_CORES=$(TOP_CORES) \
	    DESIGN_CONFIG=$(CURDIR)/flow/mothwort_eq/config.mk WORK_HOME=$(CURDIR)/build/checks/mothwort_eq \
	    RUN_SCRIPT=$(CURDIR)/flow/scripts/flow_checks.tcl RUN_LOG_NAME_STEM=flow_checks \
	    FLOW_CHECK_DB=$(CURDIR)/$(TOP_RESULTS)/3_place.odb \
	    FLOW_CHECK_SDC=$(CURDIR)/constraints/mothwort_eq.func.sdc || status=1; \
	else \
	  echo "flow-check: no placed top, the tile alone was checked"; \
	fi; \
	exit $$status

# Continuous integration: model, benches and mutants beside the tile flow
ci:
	$(MAKE) model-check
	$(MAKE) -j 2 function early floorplan-check flow-check proofs

# Tile to GDS, then its views from the routed database
tile-final:
	$(MAKE) -f flow/eq_tile.mk finish NUM_CORES=$(TILE_CORES)

views: tile-final
	$(MAKE) -f flow/eq_tile.mk views TILE_VIEW_SOURCE=6_final NUM_CORES=$(TILE_CORES)

# Top to GDS on the routed tile's views, then the closing ECO stages on its
# filled database (setup, port and clock with routing, setup again, hold,
# output slew).
# Global routing and what comes before it run on TOP_CORES threads, detailed
# routing and what follows on TOP_ROUTE_CORES, as top runs O and P did.
top-final: views
	$(MAKE) -f flow/mothwort_eq.mk grt NUM_CORES=$(TOP_CORES)
	$(MAKE) -f flow/mothwort_eq.mk finish NUM_CORES=$(TOP_ROUTE_CORES)
	$(MAKE) -f flow/mothwort_eq.mk eco-all NUM_CORES=$(TOP_ROUTE_CORES)

# Sign-off of each level
# The top's sign-off reads the tile's own power from the tile's run.
signoff-tile: tile-final
	signoff run signoff/eq_tile.toml --out build/signoff/eq_tile -j $(JOBS)

signoff-top: top-final signoff-tile
	signoff run signoff/mothwort_eq.toml --out build/signoff/mothwort_eq -j $(JOBS)

# Scan chains of both levels, shifted on the final netlists
scan-shift: top-final
	SCAN_THREADS=$(JOBS) scripts/scan_shift.sh tile
	SCAN_THREADS=$(JOBS) scripts/scan_shift.sh top

# No control output unknown after reset, on the RTL and the final netlists
four-state: top-final
	scripts/four_state.sh rtl
	scripts/four_state.sh gates

# Workload power of both levels at TT, and its ratios
power: top-final
	POWER_THREADS=$(JOBS) scripts/power_workloads.sh

# Flat timing across the hierarchy, and the SLVT share, utilization and port
# skew of both levels
flat-timing: top-final
	scripts/flat_timing.sh

figures: top-final
	scripts/design_figures.sh

# Picture of the routed top for the run records, its own wires over the tiles
pictures: top-final
	$(PYTHON_EXE) scripts/layout_picture.py $(TOP_RESULTS)/6_final.gds runs/mothwort_eq_routed.png --depth 1

# Every level from a clean checkout to GDS, sign-off and the design's own
# checks. Run it with -k to see every failure in one pass.
signoff: signoff-tile signoff-top scan-shift four-state power flat-timing figures

clean:
	rm -rf build/orfs build/signoff build/views build/views.placed

# Views for chip integration from the routed databases, then their read-back
# Build the routed levels and the tile's views first. TOP_RESULTS, TILE_RESULTS
# and HANDOFF_TILE_VIEWS name the folders that the views are made from.
HANDOFF_TILE_VIEWS ?= build/views
HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK_DIR ?= build/handoff_check
HANDOFF_THREADS ?= 3
handoff_settings = HANDOFF_TOP_RESULTS=$(TOP_RESULTS) HANDOFF_TILE_RESULTS=$(TILE_RESULTS) \
  HANDOFF_TILE_VIEWS=$(HANDOFF_TILE_VIEWS) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS)

.PHONY: handoff handoff-check

handoff:
	$(handoff_settings) scripts/handoff.sh
	$(handoff_settings) scripts/handoff_check.sh

handoff-check:
	$(handoff_settings) scripts/handoff_check.sh

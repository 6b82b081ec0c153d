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
  signoff-tile signoff-top signoff-drive eco-drive scan-shift scan-shift-tile scan-shift-top \
  four-state four-state-rtl four-state-gates power flat-timing figures output-drive \
  output-drive-1.0 pictures proofs clean eco-power-tile views-power eco-power-top \
  signoff-power-tile signoff-power-top power-breakdown flat-timing-1.2 clock-compare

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
# The views are written again only for a newer routed tile, since the top's
# synthesis reads them and would start over on a new time stamp.
tile-final:
	$(MAKE) -f flow/eq_tile.mk finish NUM_CORES=$(TILE_CORES)

views: tile-final
	if [ build/views/source -nt $(TILE_RESULTS)/6_final.odb ] && grep -qx 6_final build/views/source; then \
	  echo "views: the tile's views are newer than its routed database"; \
	else \
	  $(MAKE) -f flow/eq_tile.mk views TILE_VIEW_SOURCE=6_final NUM_CORES=$(TILE_CORES); \
	fi

# Top to GDS on the routed tile's views, then the closing ECO stages on its
# filled database (setup, port and clock with routing, setup again, hold,
# output slew). This is the 1.0 database.
# Global routing and what comes before it run on TOP_CORES threads, detailed
# routing and what follows on TOP_ROUTE_CORES, as top runs O and P did. Once
# the closing stages have begun, the flow before them is not asked again,
# since they rewrite its last database.
top-final: views
	if [ ! -d $(TOP_RESULTS)/closing ]; then \
	  $(MAKE) -f flow/mothwort_eq.mk grt NUM_CORES=$(TOP_CORES) && \
	  $(MAKE) -f flow/mothwort_eq.mk finish NUM_CORES=$(TOP_ROUTE_CORES); \
	fi
	$(MAKE) -f flow/mothwort_eq.mk eco-all NUM_CORES=$(TOP_ROUTE_CORES)

# Release 1.1: a buffer by every output pin, as an ECO on a copy of the 1.0
# database, in a folder of its own. It runs alone (the top's sign-off waits
# for it, below), so its routing gets the detailed routing's thread count;
# the release 1.2 ECOs keep ECO_CORES.
ECO_CORES ?= 8
DRIVE_CORES ?= $(TOP_ROUTE_CORES)
ECO_RESULTS = build/eco_drive/results/asap7/mothwort_eq/base

eco-drive: top-final
	$(MAKE) -f flow/mothwort_eq.mk eco-drive NUM_CORES=$(DRIVE_CORES)

# Run a check once on its inputs: a stamp newer than every file of the first
# argument marks a pass, so that make signoff started again after a cut skips
# what passed. A sign-off names the GDS too, which the flow writes after the
# database, and a top's sign-off the tile's stamp, since its levels check
# reads the tile's sign-off of the same GDS.
STAMPS = build/stamps
define once
	@mkdir -p $(STAMPS)
	@if [ -f $(STAMPS)/$@ ] && ls $(1) >/dev/null 2>&1 && [ -z "$$(find $(1) -newer $(STAMPS)/$@)" ]; then \
	  echo "$@: passed before on $(1)"; \
	else \
	  rm -f $(STAMPS)/$@ && $(2) && touch $(STAMPS)/$@; \
	fi
endef

# Sign-off of the tile, of the 1.0 top and of the 1.1 ECO
# The top's sign-off reads the tile's own power from the tile's run.
signoff-tile: tile-final
	$(call once,$(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.gds,signoff run signoff/eq_tile.toml --out build/signoff/eq_tile -j $(JOBS))

# The 1.0 top's sign-off waits for the ECO although it does not read it: the
# ECO's routing check needs about 31 GB (run W), and the two side by side
# would leave too little of a 47 GB machine.
signoff-top: top-final signoff-tile | eco-drive
	$(call once,$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds $(STAMPS)/signoff-tile,signoff run signoff/mothwort_eq.toml --out build/signoff/mothwort_eq -j $(JOBS))

signoff-drive: eco-drive signoff-tile
	$(call once,$(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds $(STAMPS)/signoff-tile,signoff run signoff/mothwort_eq_drive.toml --out build/signoff/mothwort_eq_drive -j $(JOBS))

# Release 1.2: the power ECO on a copy of the tile of both releases, its
# views, then the power ECO on a copy of the 1.1 top with that tile
POWER_TILE_RESULTS = build/eco_power_tile/results/asap7/eq_tile/base
POWER_TOP_RESULTS = build/eco_power_top/results/asap7/mothwort_eq/base
POWER_TILE_VIEWS = build/views_power

eco-power-tile: tile-final
	$(MAKE) -f flow/eq_tile.mk eco-power NUM_CORES=$(ECO_CORES)

views-power: eco-power-tile
	$(MAKE) -f flow/eq_tile.mk views-power NUM_CORES=$(TILE_CORES)

eco-power-top: eco-drive views-power
	$(MAKE) -f flow/mothwort_eq.mk eco-power NUM_CORES=$(ECO_CORES)

signoff-power-tile: eco-power-tile
	$(call once,$(POWER_TILE_RESULTS)/6_final.odb $(POWER_TILE_RESULTS)/6_final.gds,signoff run signoff/eq_tile_power.toml --out build/signoff/eq_tile_power -j $(JOBS))

signoff-power-top: eco-power-top signoff-power-tile
	$(call once,$(POWER_TOP_RESULTS)/6_final.odb $(POWER_TOP_RESULTS)/6_final.gds $(STAMPS)/signoff-power-tile,signoff run signoff/mothwort_eq_power.toml --out build/signoff/mothwort_eq_power -j $(JOBS))

# The design's own checks run on the released databases: the tile, and the
# top with its output drive ECO
RELEASE_TILE = $(TILE_RESULTS)
RELEASE_TOP = $(ECO_RESULTS)
RELEASE_VIEWS = build/views
release_tile = FLAT_TILE_ODB=$(RELEASE_TILE)/6_final.odb FLAT_TILE_NETLIST=$(RELEASE_TILE)/6_final.v

# Scan chains shifted on the final netlists, the tile's beside the top's flow
scan-shift: scan-shift-tile scan-shift-top

scan-shift-tile: tile-final
	$(call once,$(RELEASE_TILE)/6_final.v,SCAN_THREADS=$(JOBS) SCAN_TILE_NETLIST=$(RELEASE_TILE)/6_final.v scripts/scan_shift.sh tile)

scan-shift-top: eco-drive
	$(call once,$(RELEASE_TOP)/6_final.v $(RELEASE_TILE)/6_final.v,SCAN_THREADS=$(JOBS) SCAN_TILE_NETLIST=$(RELEASE_TILE)/6_final.v SCAN_TOP_NETLIST=$(RELEASE_TOP)/6_final.v scripts/scan_shift.sh top)

# No control output unknown after reset, on the RTL and the final netlists
four-state: four-state-rtl four-state-gates

four-state-rtl:
	scripts/four_state.sh rtl

four-state-gates: eco-drive
	$(call once,$(RELEASE_TOP)/6_final.v $(RELEASE_TILE)/6_final.v,FOUR_STATE_TILE_NETLIST=$(RELEASE_TILE)/6_final.v FOUR_STATE_TOP_NETLIST=$(RELEASE_TOP)/6_final.v scripts/four_state.sh gates)

# Workload power of both levels at TT, and its ratios
power: eco-drive
	$(call once,$(RELEASE_TOP)/6_final.odb $(RELEASE_TILE)/6_final.odb,POWER_THREADS=$(JOBS) POWER_TILE_NETLIST=$(RELEASE_TILE)/6_final.v POWER_TILE_ODB=$(RELEASE_TILE)/6_final.odb POWER_TOP_NETLIST=$(RELEASE_TOP)/6_final.v POWER_TOP_ODB=$(RELEASE_TOP)/6_final.odb scripts/power_workloads.sh)

# Power of the full-load workload by level, unit and class
power-breakdown: power
	POWER_THREADS=$(JOBS) POWER_TILE_NETLIST=$(RELEASE_TILE)/6_final.v POWER_TOP_NETLIST=$(RELEASE_TOP)/6_final.v \
	  scripts/power_breakdown.sh

# Flat timing across the hierarchy, and the SLVT share, utilization and port
# skew of both levels
flat-timing: eco-drive
	$(call once,$(RELEASE_TOP)/6_final.odb $(RELEASE_TILE)/6_final.odb,$(release_tile) FLAT_TOP_ODB=$(RELEASE_TOP)/6_final.odb FLAT_TOP_NETLIST=$(RELEASE_TOP)/6_final.v scripts/flat_timing.sh)

# Flat timing of the release 1.2 databases, and their clock against the
# released ones: the capacitance of every clock net of both levels and the
# flat clock arrival at each port register, which may move by 2 ps at most
flat-timing-1.2: eco-power-top
	$(call once,$(POWER_TOP_RESULTS)/6_final.odb $(POWER_TILE_RESULTS)/6_final.odb,FLAT_OUT=build/flat_1.2 FLAT_TILE_ODB=$(POWER_TILE_RESULTS)/6_final.odb FLAT_TILE_NETLIST=$(POWER_TILE_RESULTS)/6_final.v FLAT_TOP_ODB=$(POWER_TOP_RESULTS)/6_final.odb FLAT_TOP_NETLIST=$(POWER_TOP_RESULTS)/6_final.v scripts/flat_timing.sh)

clock-compare: flat-timing flat-timing-1.2
	python3 scripts/clock_compare.py \
	  --def $(RELEASE_TOP)/6_final.def $(POWER_TOP_RESULTS)/6_final.def \
	  --spef build/flat/mothwort_eq.spef build/flat_1.2/mothwort_eq.spef \
	  --def $(RELEASE_TILE)/6_final.def $(POWER_TILE_RESULTS)/6_final.def \
	  --spef build/flat/eq_tile.spef build/flat_1.2/eq_tile.spef \
	  --skew build/flat/port_skew_SS.txt build/flat_1.2/port_skew_SS.txt | tee build/clock_compare.txt

figures: eco-drive
	$(call once,$(RELEASE_TOP)/6_final.odb $(RELEASE_TILE)/6_final.odb,$(release_tile) FIGURES_TILE_ODB=$(RELEASE_TILE)/6_final.odb FIGURES_TOP_ODB=$(RELEASE_TOP)/6_final.odb FLAT_TOP_NETLIST=$(RELEASE_TOP)/6_final.v scripts/design_figures.sh)

# Transition, slew and budgets at the top's output pins, on the released
# database and, for the comparison, on the top before its output drive ECO
output-drive: eco-drive
	$(call once,$(RELEASE_TOP)/6_final.odb,DRIVE_ODB=$(RELEASE_TOP)/6_final.odb DRIVE_VIEWS=$(RELEASE_VIEWS) DRIVE_OUT=build/output_drive DRIVE_PARALLEL=3 DRIVE_THREADS=3 scripts/output_drive.sh)

output-drive-1.0: top-final
	DRIVE_ODB=$(TOP_RESULTS)/6_final.odb DRIVE_OUT=build/output_drive_1.0 DRIVE_PARALLEL=3 DRIVE_THREADS=3 \
	  scripts/output_drive.sh || echo "output-drive-1.0: the 1.0 database misses the 1.1 targets"
	test -s build/output_drive_1.0/output_drive.csv

# Picture of the routed top for the run records, its own wires over the tiles
pictures: eco-drive
	$(PYTHON_EXE) scripts/layout_picture.py $(RELEASE_TOP)/6_final.gds runs/mothwort_eq_routed.png --depth 1

# Every level from a clean checkout to GDS, the output drive ECO, sign-off
# of the tile, the top and the top with its ECO, and the design's own checks
# on the released databases. The release 1.2 power ECO and its checks
# (signoff-power-tile, signoff-power-top, clock-compare) stay targets of
# their own. Run it with -k to see every failure in one pass, and with -j 4
# so that independent steps run side by side.
signoff: signoff-tile signoff-top signoff-drive scan-shift four-state power flat-timing figures output-drive

clean:
	rm -rf build/orfs build/eco_drive build/eco_power_tile build/eco_power_top build/signoff build/stamps \
	  build/views build/views.placed build/views_power

# Views for chip integration from the routed databases, then their read-back
# Build the routed levels and the tile's views first. HANDOFF_TOP_RESULTS,
# HANDOFF_TILE_RESULTS and HANDOFF_TILE_VIEWS name the folders that the views
# are made from, the released ones by default.
HANDOFF_TILE_VIEWS ?= $(RELEASE_VIEWS)
HANDOFF_TILE_RESULTS ?= $(RELEASE_TILE)
HANDOFF_DIR ?= build/handoff
HANDOFF_CHECK_DIR ?= build/handoff_check
HANDOFF_THREADS ?= 3
HANDOFF_TOP_RESULTS ?= $(RELEASE_TOP)
handoff_settings = HANDOFF_TOP_RESULTS=$(HANDOFF_TOP_RESULTS) HANDOFF_TILE_RESULTS=$(HANDOFF_TILE_RESULTS) \
  HANDOFF_TILE_VIEWS=$(HANDOFF_TILE_VIEWS) HANDOFF_DIR=$(HANDOFF_DIR) \
  HANDOFF_CHECK_DIR=$(HANDOFF_CHECK_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS)

.PHONY: handoff handoff-check

handoff:
	$(handoff_settings) scripts/handoff.sh
	$(handoff_settings) scripts/handoff_check.sh

handoff-check:
	$(handoff_settings) scripts/handoff_check.sh

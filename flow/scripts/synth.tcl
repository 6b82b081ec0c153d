# Synthesis with clock gates
source $::env(SCRIPTS_DIR)/synth_preamble.tcl

# Keep logic on the flow's first threshold voltage; timing repair swaps cells later
foreach pattern [env_var_or_empty SYNTH_DONT_USE_CELLS] {
  lappend lib_dont_use_args -dont_use $pattern
  lappend abc_args -dont_use $pattern
}

read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Keep named modules whole
foreach module [env_var_or_empty SYNTH_KEEP_MODULES] {
  setattr -mod -set keep_hierarchy 1 $module
}

# Map arrays to flops as declared
# Inside synth, the memory passes join words that load together into one wide
# word and drop bit columns that are always written as constants, so the flops
# take the names of other words and bits (result[1][0] for result[4][0],
# carry_q[0][1] for carry_q[0][2]). Mapped here, every flop keeps its word and
# bit.
memory_collect
memory_map

# Elaborate to fine-grained cells
set synth_args [concat [env_var_or_empty SYNTH_ARGS] \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
if { $::env(SYNTH_HIERARCHICAL) } {
  synth -run :fine {*}$synth_args
  convert_liberty_areas
  keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
  synth -flatten -run coarse:fine {*}$synth_args
} else {
  synth -flatten -run :fine {*}$synth_args
}
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print
renames -wire
opt -purge

# Gate the clock of every register group that shares an enable
# The test enable of each gate is tied low here and joined to scan_en with the
# scan flops, so that the netlist stays equivalent to the RTL.
if { [env_var_exists_and_non_empty SYNTH_CLOCK_GATE] } {
  lassign $::env(SYNTH_CLOCK_GATE) gate_cell gate_pins test_pin
  clockgate -pos $gate_cell $gate_pins -tie_lo $test_pin
}

# Map latches and flops
if { [env_var_exists_and_non_empty LATCH_MAP_FILE] } {
  techmap -map $::env(LATCH_MAP_FILE)
}
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# Map logic
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
if { $::env(SYNTH_INSBUF) } {
  insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
}

# Report and write
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

# COARSE AND FINE SYNTHESIS
# Carry chains are mapped to Kogge-Stone lookahead, since the kit has no adder cells.
set synth_args [list -top $::env(DESIGN_NAME) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten {*}$synth_args -run :fine
synth {*}$synth_args -run fine:check
chformal -remove
delete t:\$print

# Registers take the names of the wires that they drive, as in the RTL.
renames -wire
opt -purge

# CLOCK GATES
# The gate's test enable is tied low here and moved to scan_en in the floorplan stage,
# once scan_en is a net that the flow can buffer.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# REGISTERS
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$liberty_args {*}$dont_use_args
opt

# LOGIC
setundef -zero
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
  set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

# TIES AND CHECKS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

# AMMER-XBAR synthesis

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
set top $::env(DESIGN_NAME)
set reports $::env(REPORTS_DIR)

# Read the elaborated design
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $top

# Keep each unit below the top as its own module until the stat
foreach module [tee -q -s result.string select -list-mod =$top/* %M =A:blackbox %d =A:liberty_cell %d] {
  setattr -mod -set keep_hierarchy 1 $module
}

# Map operators and registers
set extra_map "-extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v"
synth -top $top -flatten -run :fine {*}$extra_map
synth -top $top -run fine: {*}$extra_map
chformal -remove
opt -purge
techmap -map $::env(LATCH_MAP_FILE)

# Gate enabled registers
# The cell's test enable is tied low here and moved to test_mode after the
# floorplan, because clockgate can only tie the pin.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Map to the library
# ABC maps without its buffering step, because the floorplan removes every
# synthesis buffer (REMOVE_ABC_BUFFERS) and those of the stock area script,
# about 5,100 of them, only counted against the cell ceiling.
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
set abc_args [lreplace $abc_args 1 1 [file join [file dirname $::env(SYNTH_SCRIPT)] abc_area.script]]
abc {*}$abc_args
splitnets
opt_clean -purge

# Name registers after the signals they drive
yosys rename -wire -suffix _reg t:sg13g2_*df*

# Report each unit before flattening
tee -o $reports/synth_units.txt stat {*}$lib_args -top $top

# Flatten and clean up
setattr -mod -unset keep_hierarchy
flatten
opt_clean -purge
splitnets
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Check and write
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v

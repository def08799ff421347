source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# COARSE SYNTHESIS
# Units above the keep size stay apart so that cells are counted by unit, and
# constants still cross their boundaries.
set kogge_stone $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
synth -run :fine
convert_liberty_areas
keep_hierarchy -min_cost $::env(SYNTH_MINIMUM_KEEP_SIZE)
synth -flatten -hieropt -run coarse:fine -extra-map $kogge_stone
synth -top $::env(DESIGN_NAME) -run fine: -extra-map $kogge_stone
chformal -remove
delete t:\$print
renames -wire
opt -purge

# FLIP-FLOPS AND LATCHES
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero

# GATES
# Yosys's own ABC script keeps the GF(2^8) XOR trees as XOR cells. The
# platform's area script rebuilds them from NAND gates at about 1.5 times the
# cell count, which crowded the first placement.
abc -D $::env(ABC_CLOCK_PERIOD_IN_PS) {*}$lib_args {*}$lib_dont_use_args -constr $::env(OBJECTS_DIR)/abc.constr
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)
splitnets
opt_clean -purge

# REPORTS AND NETLIST
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc

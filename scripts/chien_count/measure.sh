#!/bin/sh
# Usage: measure.sh NAME RTL_DIR
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
name=$1
rtl=$(cd "$2" && pwd)
# Results go to build/chien_count/NAME.
out=$root/build/chien_count/$name
rm -rf "$out"
mkdir -p "$out"
cd "$out"
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
kogge_stone=$FLOW_HOME/platforms/common/lcu_kogge_stone.v

# SYNTHESIS
# The FEC decoder alone, with the flow's synthesis commands and register
# stubs for the solver, the codeword buffer and the syndrome unit.
files="$rtl/gf_pkg.sv $rtl/clock_gate.sv $rtl/fec_chien.sv $rtl/fec_decoder.sv $rtl/fec_evaluator.sv $rtl/fec_root_queue.sv \
$root/scripts/fec_timing/solver_stub.sv $root/scripts/fec_timing/buffer_stub.sv $here/syndrome_stub.sv"
printf 'set_driving_cell sky130_fd_sc_hd__buf_1\nset_load 5\n' > abc.constr
cat > synth.ys <<YOSYS
read_liberty -lib $lib
read_slang --keep-hierarchy --unroll-limit=1000000 $files --top fec_decoder
hierarchy -check -top fec_decoder
synth -run :fine
# keep_hierarchy needs a cost for the clock gate cell, which the flow
# derives from the Liberty areas.
setattr -mod -set gate_cost_equivalent 10 =sky130_fd_sc_hd__sdlclkp_1
keep_hierarchy -min_cost 2000
synth -flatten -hieropt -run coarse:fine -extra-map $kogge_stone
synth -top fec_decoder -run fine: -extra-map $kogge_stone
opt -purge
dfflibmap -liberty $lib
opt
setundef -zero
abc -D 12800 -liberty $lib -dont_use *lpflow* -dont_use *probe* -constr abc.constr
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
insbuf -buf sky130_fd_sc_hd__buf_4 A X
splitnets
opt_clean -purge
tee -q -o stat.txt stat -liberty $lib
check -assert -mapped
write_verilog -noattr -nohex -nodec netlist.v
YOSYS
yosys -q -l synth.log synth.ys

# TIMING
# Ideal clock, no wire load. The second run takes ABC's buffers out.
LIB=$lib sta -no_init -no_splash -exit $here/sta.tcl > sta.log 2>&1 || { tail -20 sta.log; exit 1; }
BUFFERS=removed LIB=$lib TECH_LEF=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef \
CELL_LEF=$FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef \
  openroad -no_init -no_splash -threads 1 -exit $here/sta.tcl > sta_unbuffered.log 2>&1 || { tail -20 sta_unbuffered.log; exit 1; }
grep -E "^(PATH|DEPTH)" sta.log
echo "without ABC's buffers:"
grep -E "^(PATH|DEPTH)" sta_unbuffered.log
grep -q "^PATH counted_to_error" sta.log
grep -q "^PATH counted_to_error" sta_unbuffered.log

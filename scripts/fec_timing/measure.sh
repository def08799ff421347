#!/bin/sh
# Placed worst slack of each upstream FEC unit.
# Usage: measure.sh NAME RTL_DIR
# Synthesizes the aligner and the FEC decoder from RTL_DIR with the hierarchy
# kept, the solver and the codeword buffer replaced by the register stubs in
# this folder, maps every flop to a scan flop, places the netlist alone in
# OpenROAD and prints UNIT lines, and FROM lines with the worst path into
# each unit from each unit. WRAPPER names another top-level wrapper, for a
# version whose aligner ports differ. REUSE=1 places the netlist of an
# earlier run again, and DENSITY sets the global placement target density
# (0.65 unless given). Results go to build/fec_timing/NAME.
set -e
here=$(cd "$(dirname "$0")" && pwd)
name=$1
rtl=$(cd "$2" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/fec_timing/$name
wrapper=${WRAPPER:-$here/upstream_front.sv}
if [ "${REUSE:-0}" != 1 ]; then
  rm -rf "$out"
fi
mkdir -p "$out"
cd "$out"
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# SYNTHESIS
if [ "${REUSE:-0}" != 1 ]; then
files="$rtl/gf_pkg.sv $(ls $rtl/aligner_header_select.sv 2>/dev/null) $rtl/burst_aligner.sv $rtl/clock_gate.sv $here/buffer_stub.sv $rtl/fec_chien.sv \
$rtl/fec_decoder.sv $rtl/fec_evaluator.sv $rtl/fec_root_queue.sv $rtl/fec_syndrome.sv $here/solver_stub.sv $wrapper"
cat > synth.ys <<YOSYS
read_liberty -lib $lib
read_slang --keep-hierarchy --unroll-limit=1000000 $files --top upstream_front
hierarchy -top upstream_front
synth -top upstream_front
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_N_ 01
techmap -map $here/scan_map.v
opt_clean
abc -D 12800 -liberty $lib -dont_use *lpflow* -dont_use *probe*
opt_clean
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
tee -q -o stat.txt stat -liberty $lib
write_verilog -noattr netlist.v
YOSYS
yosys -q -l synth.log synth.ys
if grep -Eq "__(dfxtp|edfxtp|dfrtp|dfstp|dfbbn|dfbbp|dfrbp|dfsbp|dfxbp|dlx)|\\\$_DFF" netlist.v; then
  echo "FAIL: a rising-edge flop is not a scan flop"
  exit 1
fi
awk '/^=== /{module=$2} / cells$/{print module, $1}' stat.txt > cells.txt
fi

# PLACEMENT AND REPAIR
UNIT_DIR=$out openroad -exit -no_init -threads 2 $here/place.tcl > place.log 2>&1 || { tail -20 place.log; exit 1; }
grep -E "^(UNIT|FROM|INSTANCES)" place.log
grep -q "^INSTANCES" place.log

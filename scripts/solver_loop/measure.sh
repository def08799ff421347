#!/bin/sh
# Placed worst slack of the solver loop.
# Usage: measure.sh NAME SOURCE_DIR [KEEP_MODULES...]
# Synthesizes SOURCE_DIR/gf_mul*.sv and SOURCE_DIR/fec_solver*.sv flat, except
# KEEP_MODULES, maps every flop to sky130_fd_sc_hd__sdfxtp_1, places the solver
# alone in OpenROAD and prints LOOP_SLACK lines. Results go to build/solver_loop/NAME.
set -e
here=$(cd "$(dirname "$0")" && pwd)
name=$1
source_dir=$(cd "$2" && pwd)
shift 2
keep="$*"
root=$(cd "$here/../.." && pwd)
out=$root/build/solver_loop/$name
# REUSE=1 places the netlist of an earlier run again. DENSITY sets the
# global placement target density (0.65 unless given).
if [ "${REUSE:-0}" != 1 ]; then
  rm -rf "$out"
fi
mkdir -p "$out"
cd "$out"
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
files=$(ls $source_dir/gf_mul*.sv $source_dir/fec_solver*.sv | tr '\n' ' ')
echo "$files" > files.txt

# SYNTHESIS
if [ "${REUSE:-0}" != 1 ]; then
{
  echo "read_liberty -lib $lib"
  echo "read_slang --keep-hierarchy $files --top fec_solver"
  echo "hierarchy -top fec_solver"
  for module in $keep; do
    echo "select -assert-min 1 ${module}*"
    echo "setattr -mod -set keep_hierarchy 1 ${module}*"
  done
  echo "synth -flatten -top fec_solver"
  echo "dfflegalize -cell \$_DFF_P_ 01"
  echo "techmap -map $here/scan_map.v"
  echo "opt_clean"
  echo "abc -D 12800 -liberty $lib -dont_use *lpflow* -dont_use *probe*"
  echo "opt_clean"
  echo "check -assert"
  echo "tee -o stat.txt stat -liberty $lib -top fec_solver"
  echo "write_verilog -noattr synth_netlist.v"
} > synth.ys
yosys -q -l synth.log synth.ys

# Every scan enable goes to a scan_en port, held low in the functional
# constraints as in the block, and every scan input to the flop's own output.
sed -e 's/^module fec_solver(/module fec_solver(scan_en, /' \
    -e '/^module fec_solver(/a\  input scan_en;' \
    -e 's/\.SCE(1.h0)/.SCE(scan_en)/' synth_netlist.v > netlist.v
test "$(grep -c '\.SCE(scan_en)' netlist.v)" -eq "$(grep -c 'sdfxtp_1 ' netlist.v)"
grep -q "sdfxtp_1" netlist.v
if grep -Eq "^ *\.[A-Z_0-9]+\([0-9]+'[bh]" netlist.v; then
  echo "FAIL: a cell pin other than a scan enable is tied to a constant"
  exit 1
fi
fi
if grep -Eq "__(dfxtp|edfxtp|dfrtp|dfstp|dfbbn|dfbbp|dfrbp|dfsbp|dfxbp|dlx)|\\\$_DFF" netlist.v; then
  echo "FAIL: a flop is not a scan flop"
  exit 1
fi

# PLACEMENT AND REPAIR
openroad -exit -no_init -threads 2 $here/place.tcl > place.log 2>&1 || { tail -20 place.log; exit 1; }
grep -E "^(LOOP_SLACK|CELLS|INSTANCES|REG2REG)" place.log
grep -q "^LOOP_SLACK after_repair_timing_margin" place.log

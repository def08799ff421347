#!/bin/bash
# reset_xcheck.sh [--netlist FILE] [--replace FILE]... [--out DIR] [--cycles N]
set -u
cd "$(dirname "$0")/.."

netlist=""
replacements=()
out=build/reset_xcheck
cycles=1000
while [ $# -gt 0 ]; do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --cycles) cycles=$2; shift 2 ;;
    *) echo "reset_xcheck: unknown argument $1"; exit 2 ;;
  esac
done

for tool in yosys iverilog vvp python3; do
  if ! command -v $tool > /dev/null; then
    echo "reset_xcheck: FAIL, $tool is not installed"
    exit 1
  fi
done
cells=${PDK_ROOT:-}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
for file in $cells/primitives.v $cells/sky130_fd_sc_hd.v $cells/sky130_fd_sc_hd__blackbox.v; do
  if [ ! -f $file ]; then
    echo "reset_xcheck: FAIL, the kit's cell model $file is missing"
    exit 1
  fi
done
mkdir -p $out

# DESIGN
# Icarus cannot elaborate the RTL's packed parameter arrays, so the RTL is
# elaborated by the flow's own front end (slang in Yosys) and written out as
# plain Verilog with its processes kept: registers, muxes and memories, with no
# optimization that could turn an unknown into a constant.
if [ -z "$netlist" ]; then
  if ! files=$(python3 scripts/design_files.py); then
    echo "reset_xcheck: FAIL, no RTL file list"
    exit 1
  fi
  for replacement in "${replacements[@]}"; do
    name=$(basename $replacement)
    if ! echo " $files " | grep -q "/$name "; then
      echo "reset_xcheck: FAIL, $name is not an RTL file of the design"
      exit 1
    fi
    files=$(echo " $files " | sed "s| [^ ]*/$name | $(realpath $replacement) |")
  done
  design=$out/mpcp_rtl.v
  cat > $out/elaborate.ys <<YOSYS
read_verilog -lib sim/sky130_sram_1kbyte_1rw1r_32x256_8.v sim/sky130_sram_2kbyte_1rw1r_32x512_8.v
read_verilog -lib $cells/sky130_fd_sc_hd__blackbox.v
read_slang $files --top mpcp --unroll-limit=1000000
hierarchy -top mpcp
proc
opt_clean
write_verilog -noattr $design
YOSYS
  echo "reset_xcheck: RTL, $(echo $files | wc -w) files"
  for replacement in "${replacements[@]}"; do
    echo "reset_xcheck: $replacement in place of the design's own $(basename $replacement)"
  done
  if ! yosys -q -l $out/elaborate.log $out/elaborate.ys > /dev/null 2>&1; then
    echo "reset_xcheck: FAIL, Yosys could not elaborate the RTL, see $out/elaborate.log"
    exit 1
  fi
else
  if [ ! -s "$netlist" ]; then
    echo "reset_xcheck: FAIL, netlist $netlist is missing or empty"
    exit 1
  fi
  design=$netlist
  echo "reset_xcheck: netlist $netlist"
fi

# SIMULATION
# UNIT_DELAY gives the kit's flip-flops and latches 1 ns from clock to
# output, so that gated clocks never race their data in a netlist.
if ! iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s reset_xcheck_tb -o $out/sim.vvp \
    scripts/reset_xcheck_tb.sv $design sim/sky130_sram_1kbyte_1rw1r_32x256_8.v \
    sim/sky130_sram_2kbyte_1rw1r_32x512_8.v $cells/primitives.v $cells/sky130_fd_sc_hd.v \
    > $out/compile.log 2>&1; then
  echo "reset_xcheck: FAIL, Icarus could not compile the design, see $out/compile.log"
  exit 1
fi

# The three runs are independent, so they run side by side.
start=$SECONDS
for scenario in both core axi; do
  vvp -n $out/sim.vvp +scenario=$scenario +cycles=$cycles > $out/$scenario.log 2>&1 &
done
wait
echo "reset_xcheck: $cycles clk cycles in each run, $((SECONDS - start)) s for the three"

passed=0
failed=0
for scenario in both core axi; do
  grep "^reset_xcheck $scenario:" $out/$scenario.log
  verdict=$(grep "^RESET XCHECK $scenario " $out/$scenario.log | tail -1)
  if [ "$verdict" = "RESET XCHECK $scenario PASS" ]; then
    passed=$((passed + 1))
    echo "reset_xcheck: $scenario passed"
  else
    failed=$((failed + 1))
    echo "reset_xcheck: $scenario FAILED: ${verdict:-no verdict, see $out/$scenario.log}"
  fi
done

echo "reset_xcheck: $passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/sh
# Timing of the aligner's look-ahead into the syndrome lanes.
# Usage: measure.sh NAME RTL_DIR
# Synthesizes the aligner and the FEC decoder from RTL_DIR under the wrapper
# and stubs of scripts/fec_timing (hierarchy kept, solver and codeword buffer
# as register stubs), maps every rising-edge flop to sky130_fd_sc_hd__sdfxtp_1
# and the logic with abc -D 12800 to the ss_100C_1v60 Liberty without the
# lpflow and probe cells, with the flow's ABC driver (buf_1) and load (5 fF),
# as flow/synth.tcl's ABC step does, then times the
# netlist in OpenSTA with no wires (sta.tcl): 12.8 ns clock, 0.4 ns setup
# uncertainty, 5% derates (constraints.tcl). Register outputs then drive their
# whole fanout unbuffered, so the netlist is also placed alone and buffered by
# repair_design (place.tcl, as scripts/fec_timing/place.tcl) and the repaired
# netlist timed again with no wires. Prints SLACK lines for the stages synth,
# placed (placement parasitics) and repaired (no wires), each with its path's
# cells (depth, launching flop included). WRAPPER names another wrapper, for
# a version whose aligner ports differ. REUSE=1 times the netlist of an
# earlier run again, and DENSITY sets the global placement target density
# (0.65 unless given). Results go to build/syndrome_lanes/NAME.
set -e
here=$(cd "$(dirname "$0")" && pwd)
timing=$(cd "$here/../fec_timing" && pwd)
name=$1
rtl=$(cd "$2" && pwd)
root=$(cd "$here/../.." && pwd)
out=$root/build/syndrome_lanes/$name
if [ "${REUSE:-0}" != 1 ]; then
  rm -rf "$out"
fi
mkdir -p "$out"
cd "$out"
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

# SYNTHESIS
if [ "${REUSE:-0}" != 1 ]; then
files="$rtl/gf_pkg.sv $(ls $rtl/aligner_header_select.sv 2>/dev/null) $rtl/burst_aligner.sv $rtl/clock_gate.sv $timing/buffer_stub.sv $rtl/fec_chien.sv \
$rtl/fec_decoder.sv $rtl/fec_evaluator.sv $rtl/fec_root_queue.sv $rtl/fec_syndrome.sv $timing/solver_stub.sv \
${WRAPPER:-$timing/upstream_front.sv}"
echo "$files" > files.txt
# ABC's driver and load as the flow's synthesis preamble writes them for sky130hd
printf 'set_driving_cell sky130_fd_sc_hd__buf_1\nset_load 5\n' > abc.constr
cat > synth.ys <<YOSYS
read_liberty -lib $lib
read_slang --keep-hierarchy --unroll-limit=1000000 $files --top upstream_front
hierarchy -top upstream_front
synth -top upstream_front
rename -wire
dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_N_ 01
techmap -map $timing/scan_map.v
opt_clean
abc -D 12800 -liberty $lib -constr $out/abc.constr -dont_use *lpflow* -dont_use *probe*
opt_clean
hilomap -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
tee -q -o stat.txt stat -liberty $lib
write_verilog -noattr netlist.v
YOSYS
yosys -q -l synth.log synth.ys
if grep -Eq "^ *(sky130_fd_sc_hd__(dfxtp|edfxtp|dfrtp|dfstp|dfbbn|dfbbp|dfrbp|dfsbp|dfxbp|dlx)|\\\\\\\$_DFF)" netlist.v; then
  echo "FAIL: a rising-edge flop is not a scan flop"
  exit 1
fi
fi

# STATIC TIMING, NO WIRES
# The netlist as ABC leaves it: register outputs keep their whole fanout.
LIBERTY=$lib NETLIST=$out/netlist.v STAGE=synth sta -no_init -no_splash -exit $here/sta.tcl > sta_synth.log 2>&1 \
  || { tail -20 sta_synth.log; exit 1; }
grep -E "^(SLACK|CELLS)" sta_synth.log

# ELECTRICAL REPAIR, THEN NO WIRES AGAIN
# Placed alone and buffered by repair_design as in scripts/fec_timing, with
# figures from placement parasitics, then the repaired netlist with no wires.
UNIT_DIR=$out FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} openroad -exit -no_init -threads 2 $here/place.tcl > place.log 2>&1 \
  || { tail -20 place.log; exit 1; }
LIBERTY=$lib NETLIST=$out/repaired.v STAGE=repaired sta -no_init -no_splash -exit $here/sta.tcl > sta_repaired.log 2>&1 \
  || { tail -20 sta_repaired.log; exit 1; }
grep -E "^(SLACK|CELLS)" sta_repaired.log place.log | sed 's/^[a-z_]*\.log://'
grep -q "^SLACK repaired  lanes " sta_repaired.log

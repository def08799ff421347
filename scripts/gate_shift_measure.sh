#!/bin/sh
# Usage: [PLACE=1] [ABC_D=12800] gate_shift_measure.sh NAME GATE_BUILDER_SV
# Synthesis follows flow/synth.tcl for this one unit, and OpenSTA times it at
# ss_100C_1v60 without wires, or with placement parasitics when PLACE=1.
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
name=$1
source=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
out=$root/build/gate_shift/$name
rm -rf "$out"
mkdir -p "$out"
cd "$out"
lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
kogge_stone=$FLOW_HOME/platforms/common/lcu_kogge_stone.v
dont_use="-dont_use *probe* -dont_use *lpflow*"
printf 'set_driving_cell sky130_fd_sc_hd__buf_1\nset_load 5\n' > abc.constr

cat > synth.ys <<YOSYS
read_liberty -lib $lib
read_slang -D SYNTHESIS --compat=vcs --ignore-assertions $source --top gate_builder
hierarchy -check -top gate_builder
synth -flatten -top gate_builder -extra-map $kogge_stone
opt -purge
dfflibmap -liberty $lib $dont_use
opt
setundef -zero
abc -D ${ABC_D:-12800} -liberty $lib $dont_use -constr abc.constr
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
splitnets
opt_clean -purge
rename -wire -suffix _reg t:*df*
check -assert -mapped
tee -o stat.txt stat -liberty $lib
write_verilog -noattr -nohex -nodec netlist.v
YOSYS
yosys -q -l synth.log synth.ys

platform=$FLOW_HOME/platforms/sky130hd
cat > sta.tcl <<STA
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_liberty $lib
read_verilog netlist.v
link_design gate_builder
create_clock -name clk -period 12.8 [get_ports clk]
set_clock_uncertainty -setup 0.4 [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_transition 1.0 [current_design]
# Inputs come from registers of the neighbouring units: they arrive at the
# clock-to-Q of the block's slowest flop on this path (sedfxbp_2, 1.56 ns),
# driven as the block's SDC drives its inputs.
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set_input_delay 1.56 -clock clk \$inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X \$inputs
proc report_stage {stage} {
  set regs_ck [all_registers -clock_pins]
  set regs_d [all_registers -data_pins]
  set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
  set new {first_group_* second_group_* first_middle_zero* second_middle_zero*}
  set changed [concat {gate_first_start*_reg gate_second_start*_reg} \$new]
  foreach {label from to} [list \
    reg2reg      regs   {} \
    in2reg       inputs {} \
    first_start  regs   {gate_first_start*_reg} \
    second_start regs   {gate_second_start*_reg} \
    new_regs     regs   \$new \
    new_regs_in  inputs \$new \
    others       regs   [list -not \$changed] \
  ] {
    if {\$to eq {}} {
      set ends \$regs_d
    } elseif {[lindex \$to 0] eq "-not"} {
      set skip {}
      foreach pattern [lindex \$to 1] {
        foreach pin [get_pins -quiet \$pattern/D] { lappend skip [get_full_name \$pin] }
      }
      set ends {}
      foreach pin \$regs_d {
        if {[lsearch -exact \$skip [get_full_name \$pin]] < 0} { lappend ends \$pin }
      }
    } else {
      set ends {}
      foreach pattern \$to {
        foreach pin [get_pins -quiet \$pattern/D] { lappend ends \$pin }
      }
      if {[llength \$ends] == 0} { continue }
    }
    set starts [expr {\$from eq "regs" ? \$regs_ck : \$inputs}]
    puts "PATH \$stage \$label"
    report_checks -path_delay max -from \$starts -to \$ends -format full -fields {fanout} -digits 3
    set p [lindex [find_timing_paths -path_delay max -from \$starts -to \$ends] 0]
    puts [format "SLACK %s %s %.3f" \$stage \$label [get_property \$p slack]]
  }
}
# As synthesized, and after repair_design alone (slew, capacitance and
# fanout buffering with no wires), which buffers offer_load's enable net.
report_stage raw
repair_design
report_stage buffered
STA
# PLACE=1 also places the buffered netlist alone, as the solver loop's
# measurement does (square core at 60% utilization, pins on met2 and met3,
# global placement at density 0.65), and times it with placement parasitics.
if [ "${PLACE:-0}" = 1 ]; then
  cat >> sta.tcl <<STA
initialize_floorplan -utilization 60 -aspect_ratio 1 -core_space 5 -site unithd
make_tracks
source $platform/setRC.tcl
set_wire_rc -signal -layer met2
set_wire_rc -clock -layer met3
place_pins -hor_layers met3 -ver_layers met2
global_placement -skip_io -density 0.65
place_pins -hor_layers met3 -ver_layers met2
global_placement -incremental -skip_io -density 0.65
estimate_parasitics -placement
report_stage placed
STA
fi
openroad -exit -no_init -no_splash -threads 1 sta.tcl > sta.log 2>&1 || { tail -20 sta.log; exit 1; }

grep -E "Chip area|cells$|Number of cells" stat.txt | sed 's/^ */STAT /' | head -3
echo "STAT flops $(grep -Eo 'sky130_fd_sc_hd__[a-z]*df[a-z0-9_]*' netlist.v | wc -l)"
grep "^SLACK" sta.log
# Logic depth: cell outputs between the startpoint's Q and the endpoint.
awk '/^PATH /{label=$2" "$3; depth=0; start=""; end=""}
     /^Startpoint:/{start=$2}
     /^Endpoint:/{end=$2}
     /\/(X|Y|COUT|SUM|Q_N) \(sky130/{depth++}
     /slack \(/{print "DEPTH", label, depth, start, "->", end}' sta.log

#!/bin/sh
# Cycle-for-cycle equivalence of two solver versions, register for register.
# Usage: equiv.sh GOLD_DIR GATE_DIR LOG
# Each folder holds its own gf_mul*.sv and fec_solver*.sv. Registers are
# matched by name, so equiv_simple proves every next state and output from
# equal register values. Anything equiv_simple leaves open fails the proof,
# as does a time-out.
gold=$(cd "$1" && pwd)
gate=$(cd "$2" && pwd)
log=$3
script=${log%.log}.ys
cat > "$script" <<YOSYS
read_slang $(ls $gold/gf_mul*.sv $gold/fec_solver*.sv | tr '\n' ' ') --top fec_solver
prep -top fec_solver
rename fec_solver gold
design -stash gold

read_slang $(ls $gate/gf_mul*.sv $gate/fec_solver*.sv | tr '\n' ' ') --top fec_solver
prep -top fec_solver
rename fec_solver gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple -undef
equiv_status -assert
YOSYS
timeout 2700 yosys -q -l "$log" "$script"
status=$?
grep -E "Found [0-9]+ unproven|Proved [0-9]+ previously|Of those cells|Equivalence successfully proven|ERROR" "$log" | sed 's/^ *//'
if [ $status -eq 0 ] && grep -q "Equivalence successfully proven" "$log"; then
  echo "VERDICT PROVEN"
  exit 0
fi
echo "VERDICT FAILED (yosys exit $status)"
exit 1

#!/bin/sh
# Usage: [MAXSTEPS=8] gate_shift_equiv.sh GOLD_SV GATE_SV LOG
# A fetched GATE can wait any number of cycles before it is offered, so output
# equality alone is not inductive. The induction also proves, and assumes for
# its earlier steps, that each gold register equals the gate register of the
# same name. An induction that does not close in MAXSTEPS fails.
here=$(cd "$(dirname "$0")" && pwd)
gold=$(cd "$(dirname "$1")" && pwd)/$(basename "$1")
gate=$(cd "$(dirname "$2")" && pwd)/$(basename "$2")
log=$3
base=${log%.log}
maxsteps=${MAXSTEPS:-8}

# REGISTERS OF THE GOLD VERSION
cat > "$base.regs.ys" <<YOSYS
read_slang $gold --top gate_builder
prep -top gate_builder
tee -q -o $base.regs.txt select -list t:\$*ff* %co:+[Q] w:* %i
YOSYS
yosys -q -l "$base.regs.log" "$base.regs.ys" || { echo "VERDICT FAILED (gold registers)"; exit 1; }
regs=$(sed 's|^gate_builder/||' "$base.regs.txt")
if [ -z "$regs" ]; then
  echo "VERDICT FAILED (no gold registers listed)"
  exit 1
fi
proves=""
for reg in $regs; do
  proves="$proves -prove gold.$reg gate.$reg"
done
echo "invariants: $(echo $regs | wc -w) gold registers matched by name"

# MITER AND INDUCTION
cat > "$base.ys" <<YOSYS
read_slang $gold --top gate_builder
prep -top gate_builder
rename gate_builder gold
design -stash gold

read_slang $gate --top gate_builder
prep -top gate_builder
rename gate_builder gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_assert gold gate miter
hierarchy -top miter
dffunmap
# every gold register must exist by name in the gate version
select -assert-count $(echo $regs | wc -w) $(for reg in $regs; do printf 'w:gate.%s ' "$reg"; done)
sat -verify -tempinduct -prove-asserts -set-init-zero -maxsteps $maxsteps $proves -show-inputs -show-outputs -dump_vcd $base.vcd miter
YOSYS
timeout 2700 yosys -q -l "$log" "$base.ys"
status=$?
grep -E "Induction step proven|failed|SUCCESS|FAIL|ERROR|Reached maximum" "$log" | sed 's/^ *//' | sort | uniq -c
if [ $status -eq 0 ] && grep -q "Induction step proven: SUCCESS" "$log"; then
  echo "VERDICT PROVEN"
  exit 0
fi
echo "VERDICT FAILED (yosys exit $status)"
exit 1

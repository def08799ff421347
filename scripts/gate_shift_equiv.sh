#!/bin/sh
# Sequential equivalence of two GATE builder versions, every output in every
# cycle from the all-zero state, with every input free (rst_n included).
# Usage: gate_shift_equiv.sh GOLD_SV GATE_SV LOG
# Both files are read with read_slang, joined in a miter (miter -equiv
# -flatten -make_assert) and proved by temporal induction (sat -tempinduct
# -set-init-zero). Output equality alone is not inductive, because a fetched
# GATE can wait any number of cycles before it is offered, so the induction
# also proves, and assumes for its earlier steps, that every register of the
# gold version equals the register of the same name in the gate version. The
# gate version's own registers get no invariant: the induction length must
# cover them. An induction that does not close within MAXSTEPS (default 8)
# steps fails the proof, as does a counterexample or a time-out.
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

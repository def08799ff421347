#!/bin/sh
# Cycle-for-cycle equivalence of two versions of an FEC unit.
# Usage: equiv.sh GOLD_DIR GATE_DIR TOP LOG FILE...
# Each folder holds its own copy of the named RTL files, which are read with
# TOP as the top. Registers are matched by name and equiv_simple proves every
# next state and output from equal register values. SEQ (1 unless given) lets
# it look that many clocks back through registers that only one version has.
# PARAMS passes parameter overrides to read_slang (-G NAME=VALUE).
# BLACKBOX names modules (with wildcards, as the hierarchy names them) that
# are cut out of both versions: their outputs become free inputs, shared by
# the two versions, and their inputs are compared like any other wire.
# UNDEF= (empty) proves two-valued, without modelling undefined values.
# Anything left unproven fails, as does a time-out.
gold=$(cd "$1" && pwd)
gate=$(cd "$2" && pwd)
top=$3
log=$4
shift 4
files="$*"
script=${log%.log}.ys
gold_files=$(for file in $files; do printf '%s ' "$gold/$file"; done)
gate_files=$(for file in $files; do printf '%s ' "$gate/$file"; done)
blackbox=""
cut=""
for module in ${BLACKBOX:-}; do
  blackbox="$blackbox
select -assert-min 1 $module
blackbox $module"
  cut="$cut
expose -cut t:$module %co t:$module %d
delete t:$module"
done
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
cat > "$script" <<YOSYS
read_liberty -lib $cells
read_liberty -lib $srams/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty -lib $srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_slang --keep-hierarchy --unroll-limit=1000000 ${PARAMS:-} $gold_files --top $top
hierarchy -top $top
$blackbox
prep -top $top
flatten
$cut
rename $top gold
design -stash gold

read_liberty -lib $cells
read_liberty -lib $srams/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty -lib $srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_slang --keep-hierarchy --unroll-limit=1000000 ${PARAMS:-} $gate_files --top $top
hierarchy -top $top
$blackbox
prep -top $top
flatten
$cut
rename $top gate
design -stash gate

design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple ${UNDEF--undef} -seq ${SEQ:-1}
equiv_status -assert
YOSYS
timeout 3600 yosys -q -l "$log" "$script"
status=$?
grep -E "Found [0-9]+ unproven|Proved [0-9]+ previously|Of those cells|Equivalence successfully proven|ERROR" "$log" | sed 's/^ *//'
if [ $status -eq 0 ] && grep -q "Equivalence successfully proven" "$log"; then
  echo "VERDICT PROVEN"
  exit 0
fi
echo "VERDICT FAILED (yosys exit $status)"
exit 1

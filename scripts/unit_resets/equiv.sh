#!/bin/sh
# Usage: [KEEP="module ..."] equiv.sh GOLD_DIR GATE_DIR LOG
# Cycle-for-cycle equivalence of two versions of the block at the ports of
# mpcp. Each folder holds its own copy of every RTL file of design.json.
# mpcp and fec_decoder keep their logic, with the modules named in KEEP. Every
# instance of any other module is cut out (expose -evert): each of its inputs
# becomes an output named after the instance and port and is compared, and
# each of its outputs becomes a free input that both versions share. Registers
# and wires are matched by name (equiv_make). equiv_simple proves each output and
# next state from equal matched values, looking up to two clocks back through
# registers that only one version has; equiv_induct proves what is left by
# induction over all matched values at once. Wires named in UNMATCHED, whose
# meaning the change alters on purpose inside the block, are left unmatched.
# Anything unproven fails, as does a time-out.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
gold=$(cd "$1" && pwd)
gate=$(cd "$2" && pwd)
log=$3
script=${log%.log}.ys
keep="mpcp fec_decoder ${KEEP:-}"
files=$(python3 -c "import json; print(' '.join(f.split('/', 1)[1] for f in json.load(open('$root/design.json'))['files']))")
present() {
  for file in $files; do
    [ -f "$1/$file" ] && printf '%s ' "$1/$file"
  done
}

# CUT MODULES
modules=$(sed -n 's/^ *module *\([A-Za-z0-9_]*\).*/\1/p' $(present "$gold") | sort -u)
cut=""
for module in $modules; do
  case " $keep " in *" $module "*) continue ;; esac
  cut="$cut t:$module t:$module\$*"
done

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
srams=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib
read_version() {
  cat <<YOSYS
read_liberty -lib $cells
read_liberty -lib $srams/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib
read_liberty -lib $srams/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_slang --keep-hierarchy --unroll-limit=1000000 $(present "$1") --top mpcp
hierarchy -top mpcp
proc
setattr -unset keep_hierarchy t:*
setattr -mod -set keep_hierarchy 1 $(echo $cut | sed 's/t://g')
flatten
expose -evert $cut
opt_clean
rename mpcp $2
design -stash $2
YOSYS
}

# PROOF
# INDUCTION=0 leaves out equiv_induct. Where equiv_simple leaves a cell that
# really differs, the induction over the whole block took over 28 GB.
induction="equiv_induct ${UNDEF--undef} -seq 2"
if [ "${INDUCTION:-1}" = 0 ]; then
  induction=""
fi
printf '%s\n' ${UNMATCHED:-} > ${log%.log}.unmatched
{
  read_version "$gold" gold
  read_version "$gate" gate
  cat <<YOSYS
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make -blacklist ${log%.log}.unmatched gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple ${UNDEF--undef} -short -seq 2
$induction
equiv_status -assert
YOSYS
} > "$script"
timeout 5400 yosys -q -l "$log" "$script"
status=$?
grep -E "Found [0-9]+ unproven|Proved [0-9]+ previously|Of those cells|Equivalence successfully proven|ERROR" "$log" | sed 's/^ *//'
if [ $status -eq 0 ] && grep -q "Equivalence successfully proven" "$log"; then
  echo "VERDICT PROVEN"
  exit 0
fi
echo "VERDICT FAILED (yosys exit $status)"
exit 1

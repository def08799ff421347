#!/bin/sh
# Cycle-for-cycle equivalence of two versions of the block around the
# aligner's look-ahead: mpcp, the smallest common parent of the aligner and
# the FEC decoder, whose ports are unchanged.
# Usage: equiv.sh GOLD_DIR GATE_DIR LOG
# Each folder holds its own copy of every RTL file of design.json. Every
# module that mpcp, burst_aligner and fec_decoder instantiate, other than
# these three, is the same in both versions and is cut out as a black box
# (KEEP names more modules to keep): the logic behind each of its outputs
# reads a free input (NAME.i) shared by the two versions, and its inputs are
# compared like any other signal. The cut output wires themselves are left
# undriven, so equiv_make makes them undefined and their own $equiv cells
# compare nothing. Registers and wires are matched by name (equiv_make).
# equiv_simple proves each output and next state from equal matched values,
# looking up to two clocks back (-seq 2) through registers that only one
# version has, with input cones cut where the two versions share logic
# (-short); equiv_induct then proves what is left by induction over all
# matched values at once: if they are all equal in one clock, they are all
# equal in the next. Undefined values are modelled unless UNDEF= (empty) is
# given. Anything left unproven fails, as does a time-out.
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
gold=$(cd "$1" && pwd)
gate=$(cd "$2" && pwd)
log=$3
script=${log%.log}.ys
keep="mpcp burst_aligner fec_decoder ${KEEP:-}"
files=$(python3 -c "import json; print(' '.join(f.split('/', 1)[1] for f in json.load(open('$root/design.json'))['files']))")
present() {
  for file in $files; do
    [ -f "$1/$file" ] && printf '%s ' "$1/$file"
  done
}
modules=$(sed -n 's/^ *module *\([A-Za-z0-9_]*\).*/\1/p' $(present "$gold") | sort -u)
blackbox=""
cut=""
kept_files=$(for module in $keep; do grep -l "^ *module *$module\b" $(present "$gold"); done)
for module in $modules; do
  case " $keep " in *" $module "*) continue ;; esac
  # Only modules that a kept module instantiates; the rest go with their parent.
  grep -Eq "^ *$module( |#|\$)" $kept_files || continue
  blackbox="$blackbox
select -assert-min 1 $module*
blackbox $module*"
  cut="$cut
expose -cut t:$module* %co t:$module* %d
delete t:$module*"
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
$blackbox
setattr -mod -unset keep_hierarchy
prep -top mpcp
flatten
$cut
rename mpcp $2
design -stash $2
YOSYS
}
{
  read_version "$gold" gold
  read_version "$gate" gate
  cat <<YOSYS
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
async2sync
equiv_simple ${UNDEF--undef} -short -seq 2
equiv_induct ${UNDEF--undef} -seq 2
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

#!/bin/bash
# =============================================================================
# equiv.sh : eqcheck of a layout netlist against the RTL
# =============================================================================
#
# usage: equiv.sh TOP "RTL" NETLIST WORK "HELD INPUTS" "REMOVED OUTPUTS" [STAGES]

# eqcheck refuses links in its path and inputs in its own folder, so it runs
# in the real folder with everything one folder below.

set -euo pipefail

top=$1
rtl=$2
netlist=$3
work=$4
held=${5:-}
removed=${6:-}
stages=${7:-build/$top/synth/stages}
root=$PWD

mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------
read -r -a libs <<< "$(tclsh <<< 'source flow/kit.tcl; puts [concat [kit_libs SS] [macro_libs $kit_macros]]')"
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# -----------------------------------------------------------------------------
# Reference
# -----------------------------------------------------------------------------
remove_args=()
for port in $removed; do
  remove_args+=(--remove-port "$port")
done
read -r -a rtl_files <<< "$rtl"
gatesyn ref --top "$top" "${lib_args[@]}" "${remove_args[@]}" --threads "${THREADS:-4}" \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${rtl_files[@]/#/$root/}"

# An x in the reference (unwritten memory words, undriven nets) may take any
# value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
  golden_x=dont_care
fi

# -----------------------------------------------------------------------------
# Netlist copy without the removed outputs
# -----------------------------------------------------------------------------
# eqcheck rejects a latch with no partner in the reference (control hazard).
# Scan lockup latches feed scan inputs alone, which scan_en held at 0 leaves
# unread, so the copy takes each as a wire from D to Q.
python3 - "$netlist" "$work/in/net.v" $removed <<'PY'
import re, sys
source, target, removed = sys.argv[1], sys.argv[2], sys.argv[3:]
text = open(source).read()
lockup = re.compile(r'^\s*DLL\w+\s+(scan_lockup_\d+)\s*\((.*?)\);', re.S | re.M)
def as_wire(match):
    pins = dict(re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', match.group(2)))
    return f' assign {pins["Q"]} = {pins["D"]};'
text, lockups = lockup.subn(as_wire, text)
print(f'scan lockup latches taken as wires: {lockups}')
for port in removed:
    header = re.search(r'module\s+\w+\s*\((.*?)\);', text, re.S)
    ports = [p.strip() for p in header.group(1).split(',') if p.strip() != port]
    text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
    text = re.sub(r'\boutput(\s*\[[^\]]*\])?\s+' + re.escape(port) + r'\s*;', r'wire\1 ' + port + ';', text)
open(target, 'w').write(text)
PY

cp -r "$stages" "$work/in/stages"

# -----------------------------------------------------------------------------
# Job
# -----------------------------------------------------------------------------
quoted_libs=$(printf "'%s', " "${libs[@]}")
constants=""
for input in $held; do
  constants+="$input: 0, "
done
sed -e "s|@TOP@|$top|g" \
    -e "s|@LIBS@|${quoted_libs%, }|" \
    -e "s|@IGNORED@|'TAPCELL_ASAP7_75t_R'|" \
    -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@CONSTANTS@|${constants%, }|" \
    -e "s|@THREADS@|${THREADS:-4}|" \
    "$root/tools/equiv.yaml" | grep -v '^#' > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml

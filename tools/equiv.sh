#!/bin/bash
# tools/equiv.sh NETLIST OUT STAGES THREADS: eqcheck of a netlist against the RTL of design.json
set -euo pipefail

netlist=$1
out=$2
stages=$3
threads=$4
for input in "$netlist" "$stages/ladder.txt" design.json; do
    if [ ! -e "$input" ]; then
        echo "equiv: FAIL, $input is missing" >&2
        exit 1
    fi
done

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$out"
work=$(readlink -f "$out")
stages=$(readlink -f "$stages")
rm -rf "$work/in" "$work/report.json"
mkdir "$work/in"

kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz" \
           "$kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" \
           "$kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" \
           "$kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
done
libs+=("$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$kit/fakeram7_256x32.lib" "$kit/fakeregfile_128x64.lib")

read -r top rtl < <(python3 -c 'import json; d = json.load(open("design.json")); print(d["top"], *d["files"])')

# Reference without the scan outputs, which only the stitched netlist drives
lib_options=()
for lib in "${libs[@]}"; do
    lib_options+=(--lib "$lib")
done
gatesyn ref --top "$top" --threads "$threads" "${lib_options[@]}" --remove-port scan_out \
    --findings "$work/in/ref.found" -o "$work/in/ref.v" $rtl > "$work/ref.log" 2>&1 \
    || { echo "equiv: FAIL, no reference of the RTL (see $work/ref.log)" >&2; exit 1; }

# An X of the RTL may take any value where the reference holds one.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/ref.found"; then
    golden_x=dont_care
fi

# Netlist copy with scan_out turned into an inner wire
python3 - "$netlist" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(');')
head, listed = re.subn(r',\s*scan_out\b', '', head, count=1)
body, declared = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', lambda m: 'wire ' + (m.group(1) or '') + 'scan_out;', body, count=1)
if not (listed and declared):
    sys.exit(f"equiv: FAIL, scan_out not found among the ports of {sys.argv[1]}")
open(sys.argv[2], 'w').write(head + sep + body)
PY

quoted=$(printf "'%s', " "${libs[@]}")
sed -e "s|@TOP@|$top|" -e "s|@LIBS@|${quoted%, }|" -e "s|@GOLDEN_X@|$golden_x|" \
    -e "s|@STAGES@|$stages|" -e "s|@THREADS@|$threads|" tools/equiv.yaml > "$work/job.yaml"

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -m1 'Verdict' eqcheck.out || tail -5 eqcheck.out
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL, eqcheck exit $status on $netlist (see $work/eqcheck.out)" >&2
    exit 1
fi
echo "equiv: PASS, $netlist"

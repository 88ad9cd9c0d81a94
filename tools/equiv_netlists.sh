#!/bin/bash
# tools/equiv_netlists.sh GOLDEN REVISED OUT THREADS: eqcheck of two netlists in functional mode
set -euo pipefail

golden=$1
revised=$2
out=$3
threads=$4
for input in "$golden" "$revised" design.json; do
    if [ ! -e "$input" ]; then
        echo "equiv: FAIL, $input is missing" >&2
        exit 1
    fi
done

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$out"
work=$(readlink -f "$out")
rm -rf "$work/in" "$work/report.json"
mkdir "$work/in"

# The installed kit holds every cell of both netlists, the withdrawn ones too.
kit=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    libs+=("$kit/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz" \
           "$kit/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz" \
           "$kit/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz" \
           "$kit/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
done
libs+=("$kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$kit/fakeram7_256x32.lib" "$kit/fakeregfile_128x64.lib")
top=$(python3 -c 'import json; print(json.load(open("design.json"))["top"])')

# scan_out becomes an inner wire in both: the stitched chains drive it in
# one, and a tie in the other.
for pair in "golden:$golden" "revised:$revised"; do
    python3 - "${pair#*:}" "$work/in/${pair%%:*}.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, sep, body = text.partition(');')
head, listed = re.subn(r',\s*scan_out\b', '', head, count=1)
body, declared = re.subn(r'\boutput\s+(\[[^\]]*\]\s*)?scan_out\s*;', lambda m: 'wire ' + (m.group(1) or '') + 'scan_out;', body, count=1)
if not (listed and declared):
    sys.exit(f"equiv: FAIL, scan_out not found among the ports of {sys.argv[1]}")
open(sys.argv[2], 'w').write(head + sep + body)
PY
done

quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['in/golden.v']
  - ['in/revised.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: replace
coarse_cells: true
clock: ['clk_core', 'clk_apb']
constants: {scan_en: 0, scan_mode: 0}
control_rule: off
budget_wall_s: 1800
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
YAML

cd "$work"
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -m1 'Verdict' eqcheck.out || tail -5 eqcheck.out
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL, eqcheck exit $status on $revised against $golden (see $work/eqcheck.out)" >&2
    exit 1
fi
echo "equiv: PASS, $revised equals $golden"

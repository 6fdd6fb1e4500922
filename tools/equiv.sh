#!/bin/bash
set -u

cd "$(dirname "$0")/.."
repo=$PWD

netlist=$(realpath -e "${NETLIST:-build/bzura/final.v}" 2> /dev/null)
flow_synth=${SYNTH_NETLIST:-build/bzura/synth.v}
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-1800}

fail() {
  echo "equiv: FAIL $*"
  exit 1
}

for tool in gatesyn eqcheck python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "$netlist" ] || fail "no netlist ${NETLIST:-build/bzura/final.v}"

# Resolve the folder first, because the checker refuses a path through a symbolic link
mkdir -p "${EQUIV_DIR:-build/equiv}" || fail "cannot make ${EQUIV_DIR:-build/equiv}"
work=$(realpath "${EQUIV_DIR:-build/equiv}")
rm -rf "$work/in" "$work/synth" "$work/job.yaml" "$work/report.json" "$work/eqcheck.log" "$work/run.log"
mkdir -p "$work/in"

# LIBRARIES
# SS views as in synthesis, SRAMs last
lib_dir=$platform/lib/NLDM
libraries=()
for vt in L R SL; do
  libraries+=("$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib"
    "$lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz"
    "$lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz"
    "$lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz")
done
for macro in fakeram7_128x64 fakeram7_64x28 fakeram7_64x256; do
  libraries+=("$lib_dir/$macro.lib")
done
for library in "${libraries[@]}"; do
  [ -f "$library" ] || fail "no library $library"
done

# REFERENCE
# Leave scan_out out of both sides, because the RTL ties it low and the netlist drives it from the chains.
sources=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' design.json) \
  || fail "cannot read the file list of design.json"
mapfile -t sources <<< "$sources"
if ! gatesyn ref --top bzura $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "${sources[@]/#/$repo/}" > "$work/ref.log" 2>&1; then
  tail -n 20 "$work/ref.log"
  fail "reference not written, see $work/ref.log"
fi

# STAGES
# Write the synthesis stages as hints, because without them the routed netlist was still open after
# 14 minutes. The checker takes them as a guide only, and stages that do not fit cost time.
if ! BUILD_DIR="$work/synth" STAGES_DIR="$work/in/stages" THREADS=$threads \
    gatesyn tools/equiv_stages.tcl > "$work/synth.log" 2>&1; then
  tail -n 20 "$work/synth.log"
  fail "synthesis with stages failed, see $work/synth.log"
fi
if ! cmp -s "$work/synth/synth.v" "$flow_synth"; then
  echo "equiv: note: the synthesis here differs from $flow_synth, so the stages may not fit"
fi
needed=$(sed -n 's/^# the job needs //p' "$work/in/stages/hints.lec")

# NETLIST COPY
if ! python3 - "$netlist" "$work/in/net.v" << 'EOF'
import re
import sys

text = open(sys.argv[1]).read()
header = re.search(r'^module\s+bzura\s*\((.*?)\);', text, re.S | re.M)
if not header:
    sys.exit('no module bzura')
ports = [port.strip() for port in header.group(1).split(',')]
if 'scan_out' not in ports:
    sys.exit('bzura has no port scan_out')
ports.remove('scan_out')
text = text[:header.start(1)] + ', '.join(ports) + text[header.end(1):]
text, count = re.subn(r'^(\s*)output(\s+\[15:0\])?\s+scan_out\s*;', r'\1wire\2 scan_out;', text, count=1, flags=re.M)
if count != 1:
    sys.exit('no declaration of scan_out')
# CLOCK NETWORK
# Take the tree builder's buffers and its copies of unit gates out of the copy that is proved, because
# eqcheck found no relation between registers through a clock gate behind buffers behind another gate,
# or through copies of one gate. Both are identities of the clock network. Sign-off's equivalence
# check proves the routed netlist as it stands.
pattern = re.compile(r'^\s*(BUF\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);\n', re.S | re.M)
buffers = {}
for m in pattern.finditer(text):
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', m.group(3))}
    name = m.group(2).strip()
    # The tree builder's copies of a hand-placed buffer are named clone_N_NAME and drive clknet_clone_*
    if name.startswith(('clkbuf', 'clk_')) or name.startswith('\\clk') or pins.get('Y', '').startswith('clknet_clone_'):
        buffers[pins['Y']] = (pins['A'], m.span())
def source(net):
    seen = 0
    while net in buffers and seen < 64:
        net = buffers[net][0]
        seen += 1
    return net
spans = sorted(span for _, span in buffers.values())
pieces = []
last = 0
for start, end in spans:
    pieces.append(text[last:start])
    last = end
pieces.append(text[last:])
text = ''.join(pieces)
def rename(m):
    net = m.group(2).strip()
    if net in buffers:
        return '.%s(%s )' % (m.group(1), source(net))
    return m.group(0)
text = re.sub(r'\.(\w+)\(([^()]*)\)', rename, text)
print('removed', len(buffers), 'clock buffers', file=sys.stderr)

# GATE COPIES
# Move the loads of each gate copy to its original, which has the same clock, enable and test enable
# once the buffers are gone
# The repair may buffer a copy's enable or test enable on its own, with a buffer or a pair of
# inverters, so these are traced back through both to the net that they share
data_buffers = {}
for m in pattern.finditer(text):
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', m.group(3))}
    if 'Y' in pins and 'A' in pins:
        data_buffers[pins['Y']] = pins['A']
inverters = {}
for m in re.finditer(r'^\s*(INV\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);', text, re.S | re.M):
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', m.group(3))}
    if 'Y' in pins and 'A' in pins:
        inverters[pins['Y']] = pins['A']
def driver(net):
    seen = 0
    while seen < 64:
        if net in data_buffers:
            net = data_buffers[net]
        elif net in inverters and inverters[net] in inverters:
            net = inverters[inverters[net]]
        else:
            break
        seen += 1
    return net
gates = {}
copies = {}
for m in re.finditer(r'^\s*(ICG\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);', text, re.S | re.M):
    pins = {pin: net.strip() for pin, net in re.findall(r'\.(\w+)\(([^()]*)\)', m.group(3))}
    key = (pins.get('CLK'), driver(pins.get('ENA')), driver(pins.get('SE')))
    if re.search(r'_q\d$', m.group(2).strip()):
        copies[pins['GCLK']] = key
    else:
        gates[key] = pins['GCLK']
merged = {net: gates[key] for net, key in copies.items() if key in gates}
if len(merged) != len(copies):
    sys.exit('a clock gate copy has no original')
def merge(m):
    net = m.group(2).strip()
    if net in merged and m.group(1) != 'GCLK':
        return '.%s(%s )' % (m.group(1), merged[net])
    return m.group(0)
text = re.sub(r'\.(\w+)\(([^()]*)\)', merge, text)
print('merged', len(merged), 'clock gate copies', file=sys.stderr)
open(sys.argv[2], 'w').write(text)
EOF
then
  fail "netlist copy not written from $netlist"
fi

# JOB
# The rule on clock and reset pulses is off because of the two clocks. Crossings are not checked here.
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" << EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'bzura'
verilog_design2_top: 'bzura'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
clock_gates: as_enables
threads: $threads
budget_wall_s: $budget
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Keys that the stages need
while IFS= read -r key; do
  [ -z "$key" ] || grep -qxF "$key" "$work/job.yaml" || fail "the stages need '$key', which the job lacks"
done <<< "$needed"

# PROOF
# Exit 0 alone is a proof. A real difference can also end as 2, no answer.
start=$(date +%s)
(cd "$work" && timeout $((budget + 300)) eqcheck --config job.yaml) > "$work/run.log" 2>&1
code=$?
seconds=$(( $(date +%s) - start ))
verdict=$(grep -o 'Verdict: .*' "$work/run.log" | tail -n 1)
[ -n "$verdict" ] || verdict="no verdict (exit $code)"

if [ "$code" -ne 0 ]; then
  grep -E 'diagnosis|Found difference' "$work/run.log" | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | head -n 8
  echo "equiv: FAIL $(basename "$netlist") in ${seconds} s, $verdict"
  exit 1
fi
echo "equiv: PASS $(basename "$netlist") in ${seconds} s, $verdict"

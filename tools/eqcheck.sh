#!/bin/bash
# Equivalence of a layout netlist with the RTL, in two proofs that chain: the RTL against the
# synthesized netlist, guided by the synthesis' stages, then the synthesized netlist against the
# layout's, register by register.
# eqcheck.sh GATESYN EQCHECK SOURCES SYNTH_NETLIST STAGES LAYOUT_NETLIST DIR [NAMES]
# NAMES pairs layout instances with the synthesized netlist's registers, a pair a line: spare flops
# that an ECO took for new registers keep their spare names in the layout, and the proof's copy of
# the layout netlist takes the register names instead.
set -euo pipefail
gatesyn=$1
eqcheck=$2
sources=$(realpath "$3")
synth_netlist=$(realpath "$4")
stages=$(realpath "$5")
layout_netlist=$(realpath "$6")
work=$(realpath -m "$7")
names=${8:+$(realpath "$8")}
top=oberalp_tx

# eqcheck refuses a path through a link and inputs in its working folder: each proof runs in the
# real folder, with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/rtl/in" "$work/layout/in"

libs=()
for vt in R L SL; do
  for group in AO INVBUF OA SIMPLE SEQ; do
    libs+=("$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib* | head -1)")
  done
done
libs+=("$FLOW_HOME"/platforms/asap7/lib/NLDM/fakeregfile_{128x64,32x46}.lib)
lib_list=$(printf "'%s', " "${libs[@]}" | sed 's/, $//')

# A netlist without its scan outputs and without tap cells, which hold no logic
strip_scan_outputs() {
  python3 - "$1" "$2" <<'EOF'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\n\s*TAPCELL_ASAP7_75t_\w+\s+\S+\s*\([^;]*\);', '', text)
header = re.search(r'module\s+\w+\s*\(([^;]*)\);', text)
ports = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', header.group(1))
text = text[:header.start(1)] + ports + text[header.end(1):]
text, count = re.subn(r'\boutput(\s+\[\d+:\d+\])?\s+scan_out\s*;', r'wire\1 scan_out;', text)
if count != 1:
    sys.exit('eqcheck.sh: no scan_out port in ' + sys.argv[1])
open(sys.argv[2], 'w').write(text)
EOF
}

# Job keys common to both proofs: both clocks count, scan enable is held low, and both designs
# start from their resets.
common_keys() {
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$lib_list]"
  echo "clock: ['clk', 'reg_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "reset: {rst_n: 0, reg_rst_n: 0}"
  echo "reset_cycles: 4"
  echo "threads: 8"
  echo "budget_wall_s: 900"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
}

# The RTL against the synthesized netlist
cd "$work/rtl"
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
"$gatesyn" ref --top $top "${lib_flags[@]}" --remove-port scan_out --all-boxes \
  --findings in/findings.txt -o in/reference.v $(cat "$sources") > ref.log 2>&1 \
  || { tail -20 ref.log; exit 1; }
strip_scan_outputs "$synth_netlist" in/synth.v
cp -r "$stages" in/stages
{
  echo "input_paths:"
  echo "  - ['in/reference.v', 'in/reference.v.boxes']"
  echo "  - ['in/synth.v', 'in/reference.v.boxes']"
  common_keys
  echo "mode: replace"
  echo "coarse_cells: true"
  # The RTL reads past the end of some words, where it gives x; such an x may take any value, and a
  # register without a reset may hold any value once the reset has been seen.
  echo "golden_x: dont_care"
  echo "unset_registers: chosen_after_reset"
  echo "hints: ['in/stages']"
} > job.yaml
"$eqcheck" --config job.yaml

# The synthesized netlist against the layout's. The layout keeps every register's name, and its
# unused spare flops and lockup latches feed only the scan path, which the held scan enable shuts.
# The restart revision's register sits on spare flops, which keep their spare names; it reads the
# request fields, which no reset sets, so, as in the proof above, a register that no reset sets may
# hold any value once the reset has been seen.
cd "$work/layout"
cp ../rtl/in/synth.v ../rtl/in/reference.v.boxes in/
strip_scan_outputs "$layout_netlist" in/layout.v
if [ -n "$names" ]; then
  python3 - "$names" in/layout.v in/synth.v <<'EOF'
import re, sys
pairs = [line.split() for line in open(sys.argv[1]) if line.strip() and not line.startswith("#")]
text = open(sys.argv[2]).read()
synth = open(sys.argv[3]).read()
for pair in pairs:
    if len(pair) != 2:
        sys.exit(f"eqcheck.sh: can't read the pair {pair} in {sys.argv[1]}")
    spare, register = pair
    # the register's instance in the synthesized netlist: its RTL name and synthesis's suffix
    found = set(re.findall(r"\n\s*\w+\s+\\(" + re.escape(register) + r"(?:\$\S*)?)\s*\(", synth))
    if len(found) != 1:
        sys.exit(f"eqcheck.sh: {register} names {len(found)} registers of the synthesized netlist")
    register = found.pop()
    text, count = re.subn(r"(\n\s*\w+\s+)" + re.escape(spare) + r"(\s*\()",
                          lambda match: match.group(1) + "\\" + register + " " + match.group(2), text)
    if count != 1:
        sys.exit(f"eqcheck.sh: {spare} stands {count} times in the layout netlist")
open(sys.argv[2], "w").write(text)
print(f"eqcheck.sh: {len(pairs)} spare flops take their registers' names")
EOF
fi
{
  echo "input_paths:"
  echo "  - ['in/synth.v', 'in/reference.v.boxes']"
  echo "  - ['in/layout.v', 'in/reference.v.boxes']"
  common_keys
  echo "mode: replace"
  echo "unset_registers: chosen_after_reset"
} > job.yaml
"$eqcheck" --config job.yaml

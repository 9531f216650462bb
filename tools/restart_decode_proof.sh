#!/bin/bash
# The restart register of the patched register file against the access-cycle form of the request.
# Both are synthesized and proved equal from reset, with every input free after it, so that the
# register is high in exactly the cycles of the access-cycle decode.
# restart_decode_proof.sh GATESYN EQCHECK SOURCE_DIR FORM_PATCH DIR [CANDIDATE_PATCH]
set -euo pipefail
gatesyn=$1
eqcheck=$2
source_dir=$(realpath "$3")
form_patch=$(realpath "$4")
work=$(realpath -m "$5")
candidate_patch=${6:+$(realpath "$6")}
files="oberalp_pkg.sv sync_2ff.sv clock_gate.sv register_file.sv"

rm -rf "$work"
mkdir -p "$work/golden/rtl" "$work/candidate/rtl" "$work/run/in"
for name in $files; do
  cp "$source_dir/rtl/$name" "$work/golden/rtl/"
  cp "$source_dir/rtl/$name" "$work/candidate/rtl/"
done
patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d "$work/golden" < "$form_patch"
if [ -n "$candidate_patch" ]; then
  patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d "$work/candidate" < "$candidate_patch"
fi

libs=("$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib)
for group in AO INVBUF OA SIMPLE; do
  libs+=("$(ls "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib* | head -1)")
done
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done
for side in golden candidate; do
  (cd "$work/$side/rtl" && "$gatesyn" --top register_file "${lib_flags[@]}" --same-polarity \
    -o "$work/run/in/$side.v" $files > "$work/$side/synth.log" 2>&1) \
    || { tail -20 "$work/$side/synth.log"; exit 1; }
done

# The register file's own reset starts both; the clock gate's test enable is held low.
cd "$work/run"
{
  echo "input_paths:"
  echo "  - ['in/golden.v']"
  echo "  - ['in/candidate.v']"
  echo "verilog_design1_top: 'register_file'"
  echo "verilog_design2_top: 'register_file'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: reset"
  echo "clock: ['clk']"
  echo "reset: {reset: 1}"
  echo "reset_cycles: 2"
  echo "constants: {test_enable: 0}"
  echo "golden_x: dont_care"
  echo "unset_registers: chosen_after_reset"
  echo "threads: 4"
  echo "budget_wall_s: 600"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > job.yaml
"$eqcheck" --config job.yaml

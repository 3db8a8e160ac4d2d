#!/usr/bin/env bash
# Load path of tests/handover_load with a patched handover, synthesized, against the load path's RTL:
#   bash tools/handover_load_equiv.sh PATCH|none OUT_FOLDER [unset_registers value]
# Exit status 0 only where eqcheck proves the two equal.
set -euo pipefail

patch_file=$1
out=$2
unset_registers=${3:-fixed}
top=hos_load_path
budget_s=${EQUIV_WALL_S:-900}

rtl="rtl/hos_clock_gate.sv rtl/hos_sync.sv rtl/hos_reset_sync.sv rtl/hos_lane_input.sv rtl/hos_elastic_buffer.sv
  rtl/hos_lane_lock.sv rtl/hos_deskew_line.sv rtl/hos_nco_table.sv rtl/hos_nco.sv rtl/hos_cmul.sv rtl/hos_lane_regs.sv
  rtl/hos_lane.sv rtl/hos_handover.sv rtl/hos_tracker_regs.sv"
wrapper=tests/handover_load/hos_load_path.sv

# RVT cells at SS are enough for the RTL's one library cell and for synthesis
libs=$(printf 'source flow/platform.tcl\nputs [cell_libs SS {RVT}]\n' | \
  PLATFORM_DIR=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7} tclsh)
lib_flags=$(for lib in $libs; do printf -- '--lib %s ' "$lib"; done)

rm -rf "$out"
mkdir -p "$out/in" "$out/changed"
cp -r rtl "$out/changed/rtl"
if [ "$patch_file" != none ]; then
  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=- -d "$out/changed" -i "$PWD/$patch_file"
fi

# Reference of the RTL, and the changed copy in gates with every register kept by name
gatesyn ref --top $top $lib_flags --findings "$out/in/ref.findings" -o "$out/in/ref.v" $rtl $wrapper \
  > "$out/ref.log" 2>&1 || { cat "$out/ref.log"; exit 1; }
gatesyn --top $top $lib_flags --threads 4 --same-polarity --registers keep --provable --stages "$out/in/stages" \
  -o "$out/in/net.v" $(for file in $rtl; do echo "$out/changed/$file"; done) $wrapper \
  > "$out/synth.log" 2>&1 || { cat "$out/synth.log"; exit 1; }

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $top"
  echo "verilog_design2_top: $top"
  echo "liberty_files: [$(for lib in $libs; do printf "'%s', " "$lib"; done | sed 's/, $//')]"
  echo "coarse_cells: true"
  echo "golden_x: free"
  echo "registers: free"
  echo "unset_registers: $unset_registers"
  echo "mode: reset"
  echo "reset: {core_srst_n: 0}"
  echo "reset_cycles: 8"
  echo "clock: [core_clk, lane_rclk]"
  echo "control_rule: off"
  echo "hints: ['in/stages']"
  echo "threads: 4"
  echo "budget_wall_s: $budget_s"
  echo "report_json: report.json"
} > "$out/job.yaml"

# eqcheck refuses a path through a link and inputs in its own folder
cd "$(realpath "$out")"
start=$(date +%s)
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict:' eqcheck.out | sed 's/^.*\] //' | cut -c1-400 || true
echo "handover load equiv: $patch_file, exit $status after $(( $(date +%s) - start )) s"
exit $status

#!/usr/bin/env bash
# Connection, route table and link state cases
set -euo pipefail

cd "$(dirname "$0")/.."
out=${OUT:-build/conn_cases}
rtl=${RTL:-rtl}
macros=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
export TMPDIR=${TMPDIR:-/tmp}
mkdir -p "$out"

fail() {
  echo "FAIL conn cases, $*"
  exit 1
}

# Check the tools and the kit models
for tool in verilator timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
for file in "$macros/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v"; do
  [[ -f "$file" ]] || fail "missing $file"
done

# Write plain models of the clock gate and the cells that the RTL instantiates
cat > "$out/cells.v" <<'CELLS'
module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_or3_2 (output X, input A, input B, input C);
  assign X = A | B | C;
endmodule

module sg13g2_and2_1 (output X, input A, input B);
  assign X = A & B;
endmodule

module sg13g2_nor2b_1 (output Y, input A, input B_N);
  assign Y = ~(A | ~B_N);
endmodule

module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = GATE | SCE;
  assign GCLK = CLK & enable_latch;
endmodule
CELLS

# Build twice, once with the RTL and once with the synchronizer model
# The link state case needs bits of one synchronizer that resolve apart,
# which the RTL synchronizer never shows in simulation.
build() {
  local name=$1 sync=$2
  shift 2
  local sources=("$rtl/ax_pkg.sv")
  for file in "$rtl"/*.sv; do
    [[ "$file" == */ax_pkg.sv || "$file" == */ax_sync.sv ]] || sources+=("$file")
  done
  echo "run_conn_cases: building $name from $rtl with $sync"
  verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps -DFUNCTIONAL "$@" \
    --top-module conn_cases_tb -j "${JOBS:-2}" -MAKEFLAGS "OPT_FAST=-O0 OPT_GLOBAL=-O0" --Mdir "$out/$name" \
    -o conn_cases_tb "${sources[@]}" "$sync" "$macros/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$macros/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$out/cells.v" tests/conn_cases_tb.sv \
    > "$out/$name.log" 2>&1 || { grep -E '%Error' "$out/$name.log" | head -20; fail "Verilator build of $name failed"; }
}
build rtl_sync "$rtl/ax_sync.sv"
build skew_sync tests/ax_sync_skew.sv -DCONN_SYNC_SKEW

[[ -n "${BUILD_ONLY:-}" ]] && { echo "run_conn_cases: built"; exit 0; }

# Run the cases named on the command line, or all of them
all=(dest_before_accept wait_port_down collision_awt mixed_rate_grant collision_late_break reset_sram_pins
     rate_change_pacing rate_change_back rate_change_restart link_state_cross)
cases=("$@")
(( ${#cases[@]} )) || cases=("${all[@]}")
status=0
for name in "${cases[@]}"; do
  binary=$out/rtl_sync/conn_cases_tb
  [[ "$name" == link_state_cross ]] && binary=$out/skew_sync/conn_cases_tb
  echo "run_conn_cases: running $name"
  set +e
  # shellcheck disable=SC2086
  timeout "${CASE_TIMEOUT:-300}" "$binary" +case="$name" ${PLUSARGS:-} > "$out/$name.log" 2>&1
  code=$?
  set -e
  grep -E ' us  ' "$out/$name.log" | grep -E 'ERROR|received|runs|trials|entries|resets|stream|edges' | head -30 || true
  if (( code == 124 )); then
    echo "FAIL conn case $name, timed out"
    status=1
    continue
  fi
  verdicts=$(grep -E '^(PASS|FAIL) conn case' "$out/$name.log" || true)
  if [[ -z "$verdicts" ]]; then
    echo "FAIL conn case $name, no verdict (exit $code)"
    status=1
    continue
  fi
  echo "$verdicts"
  if grep -q '^FAIL' <<< "$verdicts" || (( code != 0 )); then
    status=1
  fi
done
if (( status == 0 )); then
  echo "PASS conn cases"
else
  echo "FAIL conn cases"
fi
exit $status

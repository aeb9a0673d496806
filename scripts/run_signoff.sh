#!/usr/bin/env bash
# Full sign-off of the routed design
set -uo pipefail

cd "$(dirname "$0")/.."
config=${CONFIG:-signoff/ammer_xbar.toml}
jobs=${JOBS:-8}
# The placed design is the base variant's. The final layout is the fourth
# round of the timing ECO on the routed design (variant eco4); FINAL=eco
# judges the first round and FINAL=base the routed design before the ECO.
results=${FLOW_RESULTS:-build/flow/results/ihp-sg13g2/ammer_xbar/base}
final=${FINAL:-eco4}
final_odb=build/flow/results/ihp-sg13g2/ammer_xbar/$final/6_final.odb
out=build/signoff/full_$final
mkdir -p build/signoff

passed=()
failed=()

# Run one check and keep its verdict
check() {
  local name="$1"
  shift
  echo "run_signoff: $name"
  local start=$SECONDS
  if "$@"; then
    passed+=("$name")
    echo "run_signoff: $name passed in $((SECONDS - start)) s"
  else
    failed+=("$name")
    echo "run_signoff: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Check that the routed database is there
if [[ ! -f "$final_odb" ]]; then
  echo "run_signoff: no routed database at $final_odb"
  echo "run_signoff: 0 passed, 1 failed"
  exit 1
fi

# Start the strict antenna check of the final GDS beside the rest
# It takes about 45 minutes on this die and reads only the GDS.
antenna_out=build/signoff/antenna_$final
THREADS=4 bash scripts/check_antenna_strict.sh "${final_odb%.odb}.gds" ammer_xbar "$antenna_out" \
  > build/signoff/antenna_$final.log 2>&1 &
antenna_pid=$!

# Run the sign-off command on every level, mode and corner
# RECORD=1 writes the figures file runs/signoff.csv
check signoff signoff run "$config" -D final="$final" -j "$jobs" --out "$out" ${RECORD:+--record}

# Run the project's own scripts on the final design
check scan-shift bash tests/run_scan_shift.sh "$final_odb"
check fourstate bash tests/run_fourstate.sh
check clock-trees python3 scripts/clock_tree_figures.py --odb "$final_odb" --jobs 2 \
  --spef slow="$out/parasitics/slow_1p08V_125C.spef" fast="$out/parasitics/fast_1p32V_m40C.spef"
check rate-switch bash tests/run_rate_switch.sh
check placed-timing make -f flow/flow.mk check-placed-timing
check floorplan python3 scripts/check_floorplan.py --odb "$results/3_3_place_gp.odb" --config flow/config.mk
check antenna-strict wait "$antenna_pid"
tail -n 12 "build/signoff/antenna_$final.log"

for name in "${failed[@]}"; do
  echo "run_signoff: failed $name"
done
echo "run_signoff: ${#passed[@]} passed, ${#failed[@]} failed"
[[ ${#failed[@]} -eq 0 ]]

#!/usr/bin/env bash
# Hand-off views of the final layout
set -euo pipefail

cd "$(dirname "$0")/.."
final=${FINAL:-eco4}
jobs=${JOBS:-4}
results=build/flow/results/ihp-sg13g2/ammer_xbar/$final
signoff_out=build/signoff/full_$final
out=${HANDOFF_DIR:-build/handoff}
pin_table=${PIN_TABLE:-doc/pin_order.rst}
# The constraints must be those that the layout was built and signed off
# with. CONSTRAINTS_DIR names another folder of them while the checkout's
# own have moved on.
constraints=$(realpath -m "${CONSTRAINTS_DIR:-constraints}")
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export PDK_ROOT=${PDK_ROOT:-/opt/pdk}
export TMPDIR=${TMPDIR:-/tmp}

corners=(slow typ fast)
declare -A spef=(
  [slow]=slow_1p08V_125C.spef
  [typ]=typ_1p20V_25C.spef
  [fast]=fast_1p32V_m40C.spef
)
modes=(func3g func1g5 shift)

# Check the inputs
# The SPEF files are the sign-off run's extraction, so they are taken only
# when that run read this very database.
for file in "$results/6_final.odb" "$results/6_final.gds" "$signoff_out/layout/final.odb"; do
  if [[ ! -f "$file" ]]; then
    echo "write_handoff: $file is missing; run 'make signoff' first"
    exit 1
  fi
done
for file in "$constraints/ammer_xbar.sdc" "$constraints/scan.sdc" "$constraints/switch_enables.sdc"; do
  if [[ ! -f "$file" ]]; then
    echo "write_handoff: $file is missing; CONSTRAINTS_DIR must hold the three SDC files"
    exit 1
  fi
done
if ! cmp -s "$results/6_final.odb" "$signoff_out/layout/final.odb"; then
  echo "write_handoff: the sign-off run in $signoff_out read another database than $results/6_final.odb;" \
    "run 'make signoff' again"
  exit 1
fi
for corner in "${corners[@]}"; do
  if [[ ! -s "$signoff_out/parasitics/${spef[$corner]}" ]]; then
    echo "write_handoff: $signoff_out/parasitics/${spef[$corner]} is missing"
    exit 1
  fi
done

# Clear the output folder
# It is removed whole, so a folder that holds anything but an earlier set
# of views is left alone.
if [[ -d "$out" && -n "$(ls -A "$out")" && ! -d "$out/logs" ]]; then
  echo "write_handoff: $out holds other files; name an empty folder or an earlier hand-off in HANDOFF_DIR"
  exit 1
fi
rm -rf "$out"
mkdir -p "$out/logs"

# Copy the database, the layout and the parasitics
cp "$results/6_final.odb" "$out/ammer_xbar.odb"
cp "$results/6_final.gds" "$out/ammer_xbar.gds"
for corner in "${corners[@]}"; do
  cp "$signoff_out/parasitics/${spef[$corner]}" "$out/ammer_xbar.$corner.spef"
done

# Load every output port in a copy of the parasitics
# The models are written from these copies, because write_timing_model
# sets the ports' set_load aside and would leave out the port nets' wire
# delay at the load. The timing of sample ports below uses the same load.
load=0.0234
mkdir -p "$out/loaded"
for corner in "${corners[@]}"; do
  awk -v load=$load '
    /^\*C_UNIT/ { cap = load / ($2 * ($3 == "FF" ? 0.001 : 1.0)) }
    /^\*D_NET/ { count = 0; ports = 0; inside = 1 }
    inside {
      block[++count] = $0
      if ($1 == "*P" && $3 == "O") port[++ports] = $2
      if ($1 != "*END") next
      for (i = 1; i <= count; i++) {
        line = block[i]
        if (i == 1 && ports) {
          split(line, field, " ")
          line = sprintf("%s %s %.6g", field[1], field[2], field[3] + ports * cap)
        }
        print line
        if (line == "*CAP")
          for (j = 1; j <= ports; j++) printf "0 %s %.6g\n", port[j], cap
      }
      inside = 0
      next
    }
    { print }
  ' "$out/ammer_xbar.$corner.spef" > "$out/loaded/ammer_xbar.$corner.spef"
  echo "write_handoff: $corner parasitics loaded with $load pF on every output"
done

# Write the pin order and the table of the integration notes
if ! openroad -python -no_splash -exit scripts/write_pin_order.py --odb "$results/6_final.odb" \
     --pins "$out/ammer_xbar.pins" --table "$pin_table" > "$out/logs/ammer_xbar.pins.log" 2>&1 \
   || ! grep -q "^write_pin_order: table written" "$out/logs/ammer_xbar.pins.log"; then
  echo "write_handoff: pin order FAILED, see $out/logs/ammer_xbar.pins.log"
  exit 1
fi
grep "^write_pin_order: [0-9]" "$out/logs/ammer_xbar.pins.log"

# Write the OpenROAD views, several sessions at a time
sessions=("physical - - $out/ammer_xbar")
for mode in "${modes[@]}"; do
  sessions+=("sdc $mode - $out/ammer_xbar.$mode.sdc")
  for corner in "${corners[@]}"; do
    sessions+=("timing $mode $corner $out/ammer_xbar.$mode.$corner.lib")
  done
done
run_session() {
  local view=$1 mode=$2 corner=$3 file=$4
  local log="$out/logs/$(basename "$file").log"
  local spef_file=""
  [[ "$corner" != "-" ]] && spef_file="$out/loaded/ammer_xbar.$corner.spef"
  if VIEW=$view MODE=$mode CORNER=$corner ODB="$results/6_final.odb" SPEF="$spef_file" LOAD=$load OUT="$file" \
       CONSTRAINTS="$constraints" \
       openroad -exit -no_init -threads 2 flow/handoff.tcl > "$log" 2>&1 \
     && grep -q "^handoff.tcl: wrote" "$log"; then
    echo "write_handoff: $view $mode $corner written"
  else
    echo "write_handoff: $view $mode $corner FAILED, see $log"
    return 1
  fi
}
export -f run_session
export results out load constraints
status=0
printf '%s\n' "${sessions[@]}" | xargs -P "$jobs" -L 1 bash -c 'run_session "$@"' _ || status=1
rm -rf "$out/loaded"
if [[ $status -ne 0 ]]; then
  echo "write_handoff: a session failed"
  exit 1
fi

# Time sample ports flat and through each timing model
mkdir -p "$out/compare"
python3 scripts/check_handoff.py "$out" --write-harness "$out/compare/harness.v"
declare -A mode_ports=(
  [func3g]="phy0_rx_dword[*] phy4_rx_valid phy9_event[*] phy0_tx_dword[*] phy11_resp[*] apb_wdata[*] apb_rdata[*]"
  [func1g5]="phy0_rx_dword[*] phy4_rx_valid phy9_event[*] phy0_tx_dword[*] phy11_resp[*] apb_wdata[*] apb_rdata[*]"
  [shift]="scan_in scan_out phy0_rx_dword[*] phy0_tx_dword[*]"
)
declare -A mode_clocks=([func3g]="fab_a link_a pclk" [func1g5]="fab_b link_b pclk" [shift]="tck")
for mode in "${modes[@]}"; do
  for corner in "${corners[@]}"; do
    for kind in flat model; do
      printf '%s\t%s\t%s\t%s\t%s\n' "$kind" "$mode" "$corner" "${mode_ports[$mode]}" "${mode_clocks[$mode]}"
    done
  done
done > "$out/compare/sessions.tsv"
compare_session() {
  local kind mode corner ports clocks
  IFS=$'\t' read -r kind mode corner ports clocks <<< "$1"
  local file="$out/compare/$mode.$corner.$kind.txt"
  local model=""
  [[ "$kind" == model ]] && model="$out/ammer_xbar.$mode.$corner.lib"
  if MODE=$mode CORNER=$corner LOAD=$load ODB="$results/6_final.odb" SPEF="$out/ammer_xbar.$corner.spef" \
       CONSTRAINTS="$constraints" \
       LEF="$out/ammer_xbar.lef" MODEL="$model" HARNESS="$out/compare/harness.v" OUT="$file" \
       PORTS="$ports" CLOCKS="$clocks" \
       openroad -exit -no_init -threads 2 flow/handoff_compare.tcl > "$file.log" 2>&1 \
     && grep -q "^handoff_compare.tcl: [0-9]* figures" "$file.log"; then
    echo "write_handoff: $kind timing of $mode $corner written"
  else
    echo "write_handoff: $kind timing of $mode $corner FAILED, see $file.log"
    return 1
  fi
}
export -f compare_session
if ! tr '\n' '\0' < "$out/compare/sessions.tsv" | xargs -0 -P "$jobs" -n 1 bash -c 'compare_session "$1"' _; then
  echo "write_handoff: a timing session failed"
  exit 1
fi

# Write the manifest
{
  echo "AMMER-XBAR hand-off views"
  echo "========================="
  echo
  echo "Written by scripts/write_handoff.sh from the layout of flow variant"
  echo "$final, commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD -- rtl flow constraints scripts || echo ' with local changes')."
  echo "The constraints were read from ${CONSTRAINTS_DIR:-constraints}."
  echo "ammer_xbar.odb is the routed database that the sign-off run judged."
  echo "The SPEF files are the sign-off run's extraction ($signoff_out)."
  echo "ammer_xbar.pins gives every signal pin by edge and position, with its"
  echo "direction, layer and centre, and $pin_table is its table."
  echo "The timing models carry the tree's insertion as clock tree path arcs,"
  echo "which count on a propagated clock, and nominal delays: the 5% OCV"
  echo "derate of the block's constraints is not in them, so derate the cell"
  echo "where a model is used. The output arcs are written with $load pF on"
  echo "every output port and hold the port nets' wire delay at that load. At"
  echo "a heavier load they are early by about the net's resistance times the"
  echo "extra load, and their transition is the last driver's, before the"
  echo "port's wire. compare/ holds the sample ports' timing, flat and through"
  echo "each model."
  echo
  echo "::"
  echo
  (cd "$out" && sha256sum ammer_xbar.* | sed 's/^/   /')
} > "$out/MANIFEST.rst"

# Check the views against each other
python3 scripts/check_handoff.py "$out" --table "$pin_table"

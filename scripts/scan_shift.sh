#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)

usage() {
  echo "usage: $0 NETLIST CHAINS_FILE OUT_DIR [--break CHAIN | --skip CHAIN] [--seed N]"
  echo "scan_shift: FAIL, bad arguments"
  exit 1
}

positional=()
extra=()
while [ $# -gt 0 ]; do
  case "$1" in
    --break|--skip|--seed)
      [ $# -ge 2 ] || usage
      extra+=("$1" "$2")
      shift 2
      ;;
    -*) usage ;;
    *)
      positional+=("$1")
      shift
      ;;
  esac
done
[ ${#positional[@]} -eq 3 ] || usage
netlist=${positional[0]}
chains=${positional[1]}
out=${positional[2]}

compile_timeout=${SCAN_SHIFT_COMPILE_TIMEOUT:-240}
sim_timeout=${SCAN_SHIFT_SIM_TIMEOUT:-480}

for tool in python3 iverilog vvp timeout; do
  command -v "$tool" >/dev/null || { echo "scan_shift: FAIL, missing tool: $tool"; exit 1; }
done

for file in "$netlist" "$chains"; do
  [ -s "$file" ] || { echo "scan_shift: FAIL, missing or empty file: $file"; exit 1; }
done

models=("$root"/tests/cases/icg_cell_model.v "$root"/rtl/models/*.v)
for file in "${models[@]}"; do
  [ -s "$file" ] || { echo "scan_shift: FAIL, missing model: $file"; exit 1; }
done

# the kit's behavioural cell models, read where they lie
kit_dirs=()
for dir in "${FLOW_HOME:-}/platforms/asap7/verilog" "${PDK_ROOT:-}/asap7"; do
  if [ -d "$dir" ] && [ -n "$(find "$dir" -name 'asap7sc7p5t_*.v' -print -quit)" ]; then
    kit_dirs+=(--kit "$dir")
  fi
done
[ ${#kit_dirs[@]} -gt 0 ] || { echo "scan_shift: FAIL, no ASAP7 cell models under \$FLOW_HOME or \$PDK_ROOT"; exit 1; }

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -f "$out"/scan_shift_tb.v "$out"/cells.v "$out"/netlist_break.v "$out"/netlist.path "$out"/*.log "$out"/scan_shift.vvp

# testbench, cell library and any broken netlist
model_args=()
for file in "${models[@]}"; do
  model_args+=(--model "$file")
done
if ! timeout 300 python3 "$root/scripts/scan_shift.py" "$netlist" "$chains" "$out" \
    "${kit_dirs[@]}" "${model_args[@]}" "${extra[@]}" > "$out/prepare.log" 2>&1; then
  tail -5 "$out/prepare.log"
  echo "scan_shift: FAIL, testbench not built, see $out/prepare.log"
  exit 1
fi
grep -E "^break:" "$out/prepare.log" || true
sim_netlist=$(cat "$out/netlist.path")

# compile
status=0
timeout "$compile_timeout" iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb \
  "$out/scan_shift_tb.v" "$sim_netlist" "$out/cells.v" "${models[@]}" > "$out/compile.log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  echo "scan_shift: FAIL, compile timed out after ${compile_timeout}s, see $out/compile.log"
  exit 1
fi
if [ "$status" -ne 0 ] || [ ! -s "$out/scan_shift.vvp" ]; then
  tail -5 "$out/compile.log"
  echo "scan_shift: FAIL, compile error, see $out/compile.log"
  exit 1
fi
if grep -q "sorry" "$out/compile.log"; then
  echo "scan_shift: FAIL, Icarus left a construct unsupported, see $out/compile.log"
  exit 1
fi

# simulate
status=0
timeout "$sim_timeout" vvp -n "$out/scan_shift.vvp" > "$out/sim.log" 2>&1 || status=$?
if [ "$status" -eq 124 ]; then
  echo "scan_shift: FAIL, simulation timed out after ${sim_timeout}s, see $out/sim.log"
  exit 1
fi
grep -E "^chain " "$out/sim.log" || true
expected=$(grep -E "^chain [0-9]+ " "$out/prepare.log" | awk '{print $2}' | sort -u | wc -l)
reported=$(grep -E "^chain [0-9]+ " "$out/sim.log" | awk '{print $2}' | sort -u | wc -l)
failed=$(grep -E "^chain [0-9]+ .*: FAIL" "$out/sim.log" | awk '{print $2}' | sort -nu | paste -sd, - || true)
if [ "$status" -ne 0 ]; then
  echo "scan_shift: FAIL, simulator exit status $status, see $out/sim.log"
  exit 1
fi
if [ "$reported" -ne "$expected" ]; then
  echo "scan_shift: FAIL, $reported of $expected chains reported, see $out/sim.log"
  exit 1
fi
if [ -n "$failed" ]; then
  echo "scan_shift: FAIL chains $failed, see $out/sim.log"
  exit 1
fi
if ! grep -qx "SCAN SHIFT PASS" "$out/sim.log"; then
  echo "scan_shift: FAIL, no verdict in $out/sim.log"
  exit 1
fi
echo "scan_shift: PASS"

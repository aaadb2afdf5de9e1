#!/usr/bin/env bash
# usage: tests/top/top_units.sh [first_seed [last_seed]]
set -euo pipefail
cd "$(dirname "$0")/../.."

first_seed=${1:-1}
last_seed=${2:-$first_seed}
build=build/top/units
failed=0

design_files=$(python3 -c 'import json; print(" ".join(f for f in json.load(open("design.json"))["files"] if not f.endswith("hsb_pkg.sv")))')
model_files=$(echo tb/models/*.v)

# bench name, top, sources
benches=(
  "bus_station hsb_bus_station_tb rtl/hsb_bus_station.sv tests/top/hsb_bus_station_tb.sv"
  "axi_hub hsb_axi_hub_tb rtl/hsb_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.v rtl/hsb_quiet_station.sv
   rtl/hsb_axi_side_station.sv rtl/hsb_axi_hub.sv tests/top/hsb_axi_hub_tb.sv"
  "ahb_bridge hsb_ahb_bridge_tb rtl/hsb_sync.sv rtl/hsb_reset_sync.sv rtl/hsb_ahb_bridge.sv rtl/hsb_registers.sv
   tests/top/hsb_ahb_bridge_tb.sv"
  "top_smoke hsb_top_smoke_tb $design_files $model_files tests/top/hsb_top_smoke_tb.sv"
)

for entry in "${benches[@]}"; do
  read -r -a words <<< "${entry//$'\n'/ }"
  name=${words[0]}
  top=${words[1]}
  sources=("${words[@]:2}")
  mkdir -p "$build/$name"
  if ! verilator --binary --timing --assert -Wno-fatal -j 2 --threads 1 --Mdir "$build/$name" -o sim \
       --top-module "$top" rtl/hsb_pkg.sv "${sources[@]}" > "$build/$name/build.log" 2>&1; then
    echo "$name: build failed, see $build/$name/build.log"
    failed=1
    continue
  fi
  for seed in $(seq "$first_seed" "$last_seed"); do
    log=$build/$name/seed$seed.log
    timeout 300 "$build/$name/sim" +verilator+quiet +verilator+seed+"$seed" > "$log" 2>&1 || true
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
    if grep -q 'BENCH FAIL' "$log" || [ "$verdict" != "BENCH PASS" ]; then
      echo "$name seed $seed: FAIL, see $log"
      failed=1
    else
      echo "$name seed $seed: $(grep -v '^BENCH\|^- ' "$log" | tail -n 1)"
    fi
  done
done

exit $failed

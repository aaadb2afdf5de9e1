#!/usr/bin/env bash
# usage: tests/unit/lane_datapath.sh [first_seed [last_seed]]
set -euo pipefail
cd "$(dirname "$0")/../.."

first_seed=${1:-1}
last_seed=${2:-$first_seed}
build=build/lane_dp
failed=0

# bench name, top, parameter override (or -), sources
benches=(
  "combiner4 hsb_combiner_tb -GSLICES=4 rtl/hsb_combiner.sv tests/unit/hsb_combiner_tb.sv"
  "combiner3 hsb_combiner_tb -GSLICES=3 rtl/hsb_combiner.sv tests/unit/hsb_combiner_tb.sv"
  "combiner2 hsb_combiner_tb -GSLICES=2 rtl/hsb_combiner.sv tests/unit/hsb_combiner_tb.sv"
  "combiner1 hsb_combiner_tb -GSLICES=1 rtl/hsb_combiner.sv tests/unit/hsb_combiner_tb.sv"
  "scale_search hsb_scale_search_tb - rtl/hsb_scale_search.sv tests/unit/hsb_scale_search_tb.sv"
  "packer hsb_packer_tb - rtl/hsb_packer.sv tests/unit/hsb_packer_tb.sv"
  "round_trip hsb_round_trip_tb - rtl/hsb_scale_search.sv rtl/hsb_packer.sv rtl/hsb_unpacker.sv
   rtl/hsb_sram_256x128.sv rtl/hsb_sram_256x34.sv tb/models/fakeram_256x128.v tb/models/fakeram7_256x34.v
   tests/unit/hsb_round_trip_tb.sv"
)

for entry in "${benches[@]}"; do
  read -r -a words <<< "${entry//$'\n'/ }"
  name=${words[0]}
  top=${words[1]}
  override=${words[2]}
  sources=("${words[@]:3}")
  options=()
  if [ "$override" != "-" ]; then
    options+=("$override")
  fi
  mkdir -p "$build/$name"
  if ! verilator --binary --timing -Wno-fatal -j 2 "${options[@]}" --Mdir "$build/$name" -o sim \
       --top-module "$top" rtl/hsb_pkg.sv "${sources[@]}" > "$build/$name/build.log" 2>&1; then
    echo "$name: build failed, see $build/$name/build.log"
    failed=1
    continue
  fi
  for seed in $(seq "$first_seed" "$last_seed"); do
    log=$build/$name/seed$seed.log
    timeout 120 "$build/$name/sim" +verilator+quiet +verilator+seed+"$seed" > "$log" 2>&1 || true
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

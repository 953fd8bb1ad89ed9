#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
# RTL and bench from BENCH_SOURCE, which may be a patched copy, and models from the repository
if ! source_dir=$(cd "${BENCH_SOURCE:-$root}" 2>/dev/null && pwd); then
  echo "bench source folder ${BENCH_SOURCE} not found"
  exit 1
fi
cd "$root"
build=${BENCH_BUILD:-$root/build/bench}
sram=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=${PERIOD_NS:-9.645}

bench_files=("$source_dir"/tb/{frm_bench_if,frm_stream_pkg,frm_model_pkg,frm_ring_pkg,frm_event_pkg}.sv
  "$source_dir"/tb/{frm_bench_pkg,frm_tb}.sv)
design_files=("$source_dir"/rtl/*.sv tests/models/sg13g2_slgcp_1.sv
  "$sram/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_512x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_2P_1024x32_c2_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
runs=("+test=workload" "+test=framing_ds1" "+test=framing_e1" "+test=bypass" "+test=core_reset"
  "+test=ring_reset" "+test=bist" "+test=ring" "+test=events" "+test=mass_lof" "+test=modes"
  "+test=slot_leak")

if [ -f design.json ]; then
  mapfile -t listed < <(python3 -c 'import json; [print(p) for p in (json.load(open("design.json")).get("bench") or {}).get("plusargs", [])]')
  [ ${#listed[@]} -gt 0 ] && runs=("${listed[@]}")
fi
if [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$build"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -j "${BENCH_JOBS:-2}" \
  --top-module frm_tb -Mdir "$build/obj" -o frm_tb \
  "${bench_files[@]}" "${design_files[@]}" > "$build/build.log" 2>&1
if [ ! -x "$build/obj/frm_tb" ]; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "bench build failed (see $build/build.log)"
  exit 1
fi

passed=0
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$build/obj/frm_tb" $run "+period_ns=$period" > "$log" 2>&1
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  printf '%-22s %s %4d.%01d s  %s\n' "$name" "$result" $((milliseconds / 1000)) $((milliseconds % 1000 / 100)) \
    "$(grep -h '^FIGURE' "$log" | tr '\n' ' ')"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# Testbench runs. "tb/run.sh" builds with Verilator and runs every bench run of
# design.json; "tb/run.sh sim" runs them in the simulator whose wrapper BENCH_SIM
# names, called as: WRAPPER TOP ARGUMENT_FILE LOG, where the argument file holds
# the sources and the run's plusargs. Runs can be given as arguments instead,
# for example tb/run.sh verilator "+test=regs". BENCH_OUT moves the build
# folder away from build/bench, and DESIGN_JSON names another design file
# (design_1_3.json runs release 1.3).
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:-verilator}
shift || true
out=${BENCH_OUT:-build/bench}
design=${DESIGN_JSON:-design.json}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

mapfile -t rtl < <(python3 -c 'import json, sys; [print(f) for f in json.load(open(sys.argv[1]))["files"]]' "$design")
if [ $# -gt 0 ]; then
  runs=("$@")
else
  mapfile -t runs < <(python3 -c 'import json, sys; [print(p) for p in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' "$design")
fi

mkdir -p "$out/logs"
files=$out/files.f
{
  echo "+define+FUNCTIONAL"
  echo "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "tb/models/sg13g2_slgcp_1.v"
  printf '%s\n' "${rtl[@]}"
  cat tb/bench.f
} > "$files"

case $mode in
  verilator)
    verilator --binary --timing -j 4 --top-module jimenor_rce_tb --timescale 1ns/1ps \
      -Wno-fatal -Wno-lint -Wno-style -Wno-INITIALDLY -Mdir "$out/obj" -o jimenor_rce_tb \
      -f "$files" > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
    ;;
  sim)
    if [ -z "${BENCH_SIM:-}" ]; then
      echo "BENCH_SIM must name the simulator wrapper" >&2
      exit 1
    fi
    ;;
  *)
    echo "unknown mode $mode" >&2
    exit 1
    ;;
esac

failed=0
total=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$out/logs/$mode.$name.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if [ "$mode" = verilator ]; then
    "$out/obj/jimenor_rce_tb" $run "+period_ns=$period" > "$log" 2>&1 || true
  else
    args=$out/args/$name.f
    mkdir -p "$out/args"
    { echo "-f $files"; printf '%s\n' $run "+period_ns=$period"; } > "$args"
    "$BENCH_SIM" jimenor_rce_tb "$args" "$log" || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  printf '%-28s %-5s %6.1f s  %s\n' "$name" "$verdict" "$seconds" "$(grep -m1 '^FIGURE' "$log" || true)"
done
printf 'total %0.1f s, %d of %d runs failed\n' "$total" "$failed" "${#runs[@]}"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# usage: tools/sim/bench.sh poppy|verilator [RUN ...]
# A RUN is one plusargs entry of design.json, such as "+test=power +seed=4";
# with none given, every entry is run.
set -euo pipefail

simulator=$1
shift
cd "$(dirname "$0")/../.."
build=build/bench/$simulator
mkdir -p "$build"

# kit models, then the design and the bench as design.json lists them
# The RTL checkers reach inside the design, which the sign-off command's bench
# may not, so only the simulator's own runs here add them.
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
{
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  for master in 512x64 256x64 256x32; do
    echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${master}_c2_bm_bist.v"
  done
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  python3 -c 'import json; d = json.load(open("design.json")); print("\n".join(d["files"] + d["bench"]["files"]))'
} > "$build/files.f"

if [ $# -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
else
  runs=("$@")
fi
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

if [ "$simulator" = verilator ]; then
  verilator -f tools/sim/verilator.f -f "$build/files.f" --Mdir "$build/obj" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" > "$build/build.log" 2>&1 \
    || { grep -m 5 '%Error' "$build/build.log"; exit 1; }
fi

failed=0
printf '%-32s %-6s %10s %8s\n' run result cycles seconds
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log=$build/$name.log
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  case $simulator in
    verilator) "$build/obj/bench" $run "+period_ns=$period" > "$log" 2>&1 || true ;;
    poppy) poppy sim -f tools/sim/poppy.f -f "$build/files.f" tb/jd_rtl_checks.sv --cache "$build/cache" $run "+period_ns=$period" > "$log" 2>&1 || true ;;
  esac
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  cycles=$(sed -n 's/^SUMMARY .* \([0-9]*\) cycles$/\1/p' "$log")
  if grep -v '^- \|^SIGNOFF \|^$' "$log" | tail -n 1 | grep -qx 'BENCH PASS'; then
    result=pass
  else
    result=FAIL
    failed=1
  fi
  printf '%-32s %-6s %10s %4d.%01d\n' "$name" "$result" "${cycles:--}" $((milliseconds / 1000)) $((milliseconds % 1000 / 100))
  if [ $result = FAIL ]; then
    grep -m 1 'ERROR' "$log" || tail -n 3 "$log"
  fi
done
exit $failed

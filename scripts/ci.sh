#!/usr/bin/env bash
# The CI gate: bench, mutants and coverage, the ring crossing's unit bench,
# the flow at full size through the routed ECO stage at both levels with its
# gate, the early sign-off on each placed level, equivalence of both levels'
# final netlists, and the floorplan check. A failing item that
# signoff/pending lists under its key does not fail the gate.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
mkdir -p "$out"
threads=${CI_THREADS:-8}
passed=0
failed=0
listed=0

pending() {
  grep -q "^$1[[:space:]]" signoff/pending 2>/dev/null
}

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    echo "ci: $name passed"
    passed=$((passed + 1))
  elif pending "$name"; then
    echo "ci: $name failed, listed in signoff/pending"
    listed=$((listed + 1))
  else
    echo "ci: $name FAILED"
    failed=$((failed + 1))
  fi
}

step() {
  local name=$1
  shift
  echo "ci: $name: $*"
  "$@" > "$out/$name.log" 2>&1
  local status=$?
  tail -n 4 "$out/$name.log"
  record "$name" $status
}

# bench, mutants, design and lock beside the flow; signoff exits 0 on PARTIAL and OPEN
(
  signoff run signoff/jd_top.toml --only lock,design,bench,mutants,coverage -j 4 --out "$out/function_top" \
    > "$out/function_top.log" 2>&1
  echo $? > "$out/function_top.status"
  signoff run signoff/jd_stage.toml --only lock,design,bench -j 4 --out "$out/function_stage" \
    > "$out/function_stage.log" 2>&1
  echo $? > "$out/function_stage.status"
) &
function_checks=$!

# unit bench of the ring crossing
step crossing make crossing

# the flow at full size, partition first
step flow_stage make THREADS="$threads" final-stage views-stage
step flow_top make THREADS="$threads" final-top

wait $function_checks
for name in function_top function_stage; do
  tail -n 4 "$out/$name.log"
  record $name "$(cat "$out/$name.status" 2>/dev/null || echo 1)"
done

# the flow gate on each level's routed checkpoint, and once on spoiled constraints
gate() {
  local level=$1 sdc=$2 checkpoint=$3
  LEVEL=$level RESULTS=build/$level THREADS=$threads CHECKPOINT=$checkpoint MODE_SDC=$sdc \
    STAGE_VIEWS=build/jd_stage/views make --no-print-directory -s layout-tool THREADS="$threads" ARGS=scripts/check_flow.tcl \
    > "$out/gate_$level.log" 2>&1
  grep '^FLOW ' "$out/gate_$level.log" > "$out/gate_$level.txt"
  if [ ! -s "$out/gate_$level.txt" ]; then
    record "flow_gate_$level" 1
    return
  fi
  while read -r _ key figure verdict; do
    echo "ci: $level $key $figure"
    if [ "$verdict" = pass ]; then
      record "flow_${level}_$key" 0
    else
      record "flow_${level}_$key" 1
    fi
  done < "$out/gate_$level.txt"
}
# a level that stops short of routing is judged on its last checkpoint
deepest() {
  local checkpoint
  for checkpoint in 5_eco 5_route 4_cts 3_place; do
    if [ -f "build/$1/$checkpoint.odb" ]; then
      echo "build/$1/$checkpoint.odb"
      return
    fi
  done
  echo "build/$1/none.odb"
}
gate jd_stage constraints/jd_stage_func.sdc "$(deepest jd_stage)"
gate jd_top constraints/jd_top_func4.sdc "$(deepest jd_top)"

tests/cases/spoil_constraints.sh constraints/jd_stage_func.sdc "$out/spoiled"
LEVEL=jd_stage RESULTS=build/jd_stage THREADS=$threads CHECKPOINT=build/jd_stage/3_place.odb \
  MODE_SDC=$out/spoiled/jd_stage_func.sdc STAGE_VIEWS=build/jd_stage/views \
  make --no-print-directory -s layout-tool THREADS="$threads" ARGS=scripts/check_flow.tcl > "$out/gate_spoiled.log" 2>&1
grep -q '^FLOW sdc_unmatched .* fail' "$out/gate_spoiled.log" \
  && grep -q '^FLOW unconstrained_endpoints .* fail' "$out/gate_spoiled.log"
record flow_gate_refuses_spoiled_constraints $?

# early sign-off of each placed level
step early_stage signoff run signoff/jd_stage.toml --early build/jd_stage/3_place.def -j "$threads" --out "$out/early_stage"
step early_top signoff run signoff/jd_top.toml --early build/jd_top/3_place.def -j "$threads" --out "$out/early_top"

# equivalence of the last netlists with the RTL
step equivalence_stage make equivalence-final-stage
step equivalence_top make equivalence-final-top

# floorplan and scan targets
step floorplan_stage make check-floorplan-stage
step floorplan_top make check-floorplan-top
step floorplan_refuses_spoiled make check-floorplan-bad

echo "$passed passed, $failed failed, $listed failed as listed in signoff/pending"
[ "$failed" -eq 0 ]

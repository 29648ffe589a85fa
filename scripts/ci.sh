#!/bin/bash
# the checks of every landing, in order; each one that fails is counted, the rest still run
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""
threads=${THREADS:-8}

step() {
  local name=$1
  local start=$SECONDS
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

step model python3 -m unittest discover -s model
step cases python3 model/make_cases.py --check
step function signoff run signoff/shimla_me.toml --only lock,design,bench,coverage,mutants -j "$threads" --out build/signoff/shimla_me_function
step flow make ci-flow
step equivalence make equivalence
step early make early

# the 1.2 GHz grade shares the RTL and testbench checked above, so only its limits, placement and early sign-off run;
# the design check rides with the lock check, which judges nothing in a checkout without the locked files
step grade_lock signoff run signoff/shimla_me_1200.toml --only lock,design -j "$threads" --out build/signoff/shimla_me_1200_lock
step grade_flow make LEVEL=shimla_me_1200 ci-flow
step grade_early make LEVEL=shimla_me_1200 early

# the packet ECO's patched copy: its limits, design and the locked bench with the field's runs beside it
step packet_copy make packet-copy
step packet_cases make packet-cases-check
step packet_function signoff run signoff/shimla_me_packet.toml --only lock,design,bench -j "$threads" --out build/signoff/shimla_me_packet_function
step packet_grade_lock signoff run signoff/shimla_me_1200_packet.toml --only lock,design -j "$threads" --out build/signoff/shimla_me_1200_packet_lock

# the four-lane derivative: its copy, limits, design and the locked bench on its 4-lane cases, and its
# own synthesis, floorplan and placement with the early sign-off
step lanes4_copy make lanes4-copy
step lanes4_function signoff run signoff/shimla_me_4lane.toml --only lock,design,bench -j "$threads" --out build/signoff/shimla_me_4lane_function
step lanes4_flow make LEVEL=shimla_me_4lane ci-flow
step lanes4_early make LEVEL=shimla_me_4lane early

[ -n "$failures" ] && echo "failed:$failures"
echo "ci: $passed passed, $failed failed in $SECONDS s"
[ "$failed" -eq 0 ]

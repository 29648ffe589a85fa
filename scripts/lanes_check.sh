#!/bin/bash
set -u
cd "$(dirname "$0")/.."

jobs=${JOBS:-2}
failed=0

# the design to run: the RTL, or a copy with its own rtl, tests and design.json (such as the packet
# ECO's build/packet), and the sign-off configuration whose extra bench runs are added
copy=${LANES_COPY:-.}
config=${LANES_CONFIG:-signoff/block.toml}
if [ ! -f "$copy/design.json" ] || [ ! -d "$copy/rtl" ] || [ ! -d "$copy/tests/cases" ] || [ ! -f "$config" ]; then
  echo "lanes_check: $copy/design.json, $copy/rtl, $copy/tests/cases or $config not found"
  exit 1
fi
results=build/lanes
[ "$copy" != "." ] && results=build/lanes_$(basename "$copy")

# bench runs, and the runs of the same testbench that the sign-off configuration and its includes add
mapfile -t runs < <(python3 - "$copy/design.json" "$config" <<'END'
import json
import sys
import tomllib

bench = json.load(open(sys.argv[1]))["bench"]
runs = list(bench["plusargs"])
pending = [sys.argv[2]]
while pending:
    with open(pending.pop(0), "rb") as handle:
        config = tomllib.load(handle)
    include = config.get("include", [])
    pending += [include] if isinstance(include, str) else include
    for extra in config.get("extra_bench", []):
        if extra["top"] == bench["top"]:
            runs += extra["plusargs"]
print("\n".join(runs))
END
)
if [ ${#runs[@]} -eq 0 ]; then
  echo "lanes_check: no bench runs in $copy/design.json"
  exit 1
fi

lane_counts=${*:-4 5 6}

for lanes in $lane_counts; do
  work=$results/$lanes
  expected_cycles=$(( 2 * ((81 + lanes - 1) / lanes) ))
  rm -rf "$work"
  mkdir -p "$work"
  cp -r "$copy/rtl" "$work/rtl"

  # cases, with the expected output of this lane count where it differs
  mkdir -p "$work/tests"
  cp -r "$copy/tests/cases" "$work/tests/cases"
  for other in "$work"/tests/cases/*/expect.lanes$lanes.hex; do
    [ -e "$other" ] && cp "$other" "$(dirname "$other")/expect.hex"
  done

  # lane count
  sed -i -E "s/(parameter[[:space:]]+(int[[:space:]]+)?LANES[[:space:]]*=[[:space:]]*)[0-9]+/\1$lanes/" "$work/rtl/shimla_me.sv"
  if ! grep -Eq "parameter[[:space:]]+(int[[:space:]]+)?LANES[[:space:]]*=[[:space:]]*$lanes\b" "$work/rtl/shimla_me.sv"; then
    echo "lanes_check: LANES default of shimla_me not found in rtl/shimla_me.sv"
    exit 1
  fi

  # build
  sources=("$work/rtl/shimla_pkg.sv")
  for file in "$work"/rtl/*.sv; do
    [ "$file" != "$work/rtl/shimla_pkg.sv" ] && sources+=("$file")
  done
  sources+=(models/fakeram_256x64.sv models/fakeram7_128x64.sv models/ICGx1_ASAP7_75t_R.sv tb/shimla_me_tb.sv)
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module shimla_me_tb \
      -Mdir "$work/obj" -j "$jobs" "${sources[@]}" > "$work/build.log" 2>&1; then
    echo "FAIL lanes=$lanes: the build failed, see $work/build.log"
    failed=1
    continue
  fi

  # runs
  for run in "${runs[@]}"; do
    # a run that names its case by a path into a copy reads it from this work folder's cases
    run=$(echo "$run" | sed -E 's|\+test=[^ ]*/|+test=|')
    name=$(echo "$run" | sed -E 's/^\+//; s/ \+/,/g')
    log="$work/$name.log"
    (cd "$work" && timeout 300 obj/Vshimla_me_tb $run +period_ns=1.0) > "$log" 2>&1
    status=$?
    if [ $status -ne 0 ] || ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL\|%Error\|%Fatal" "$log"; then
      echo "FAIL lanes=$lanes $name (exit $status): $(grep -m1 'BENCH FAIL\|%Error\|%Fatal' "$log")"
      failed=1
      continue
    fi

    figure=$(sed -n 's/^FIGURE cycles_per_vector //p' "$log")
    if [ "$name" = "test=workload" ]; then
      if [ -z "$figure" ]; then
        echo "FAIL lanes=$lanes $name: no cycles_per_vector figure"
        failed=1
        continue
      fi
      if ! awk -v seen="$figure" -v limit="$expected_cycles" 'BEGIN { exit !(seen <= limit) }'; then
        echo "FAIL lanes=$lanes $name: cycles_per_vector $figure, above $expected_cycles"
        failed=1
        continue
      fi
    fi
    echo "pass lanes=$lanes $name${figure:+ cycles_per_vector $figure}"
  done
done

if [ $failed -ne 0 ]; then
  echo "lanes_check: FAIL"
  exit 1
fi
echo "lanes_check: PASS"

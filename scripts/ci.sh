#!/bin/bash
# the checks of every landing, in order; each one that fails is counted, the rest still run
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  echo "== $name: $*"
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: $name passed"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "ci: $name FAILED"
  fi
}

step model python3 -m unittest discover -s model
step cases python3 model/make_cases.py --check
step function signoff run signoff/shimla_me.toml --only lock,design,bench,coverage,mutants
step flow make ci-flow
step equivalence make equivalence
step early make early

[ -n "$failures" ] && echo "failed:$failures"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build

passed=0
failed=0
record() {
  if [ "$2" -eq 0 ]; then
    passed=$((passed + 1))
    echo "ci: passed $1"
  else
    failed=$((failed + 1))
    echo "ci: FAILED $1"
  fi
}

# The sign-off command's source checks (bench, coverage, mutants) use about six cores and take
# about eight minutes, so they run beside the flow.
make ci-sources > build/ci-sources.log 2>&1 &
sources=$!

for step in model-test flow-test xcheck ci-flow ci-early ci-checks ci-scan; do
  echo "ci: $step"
  make "$step"
  record "$step" $?
done

wait "$sources"
status=$?
cat build/ci-sources.log
record ci-sources "$status"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

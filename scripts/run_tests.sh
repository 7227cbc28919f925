#!/bin/bash
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/test
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

# each step is a make target; its log stays in build/test
run_step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - started)) s), last lines of $log_dir/$name.log:"
    tail -15 "$log_dir/$name.log" | sed 's/^/    /'
  fi
}

for step in "$@"; do
  run_step "$step" make --no-print-directory "$step"
done

if [ ${#failures[@]} -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "tests: $passed passed, $failed failed"
[ "$failed" -eq 0 ]

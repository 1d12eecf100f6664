#!/usr/bin/env bash
# One run of the top's bench outside sign-off, in Poppy: tools/bench_run.sh TEST [PLUSARG ...]
# It passes only on BENCH PASS as the last line, as sign-off's bench check does.
set -uo pipefail
test=$1
shift
out=build/bench_run/$test
mkdir -p "$out"
timeout 900 poppy sim -f tb/rmu_tb.f --top rmu_tb +test="$test" +period_ns=1.0 "$@" > "$out/run.log" 2>&1
status=$?
grep -E "FIGURE|BENCH|ERROR|Error" "$out/run.log" | tail -8
if [[ $status -ne 0 ]] || [[ "$(tail -1 "$out/run.log")" != "BENCH PASS" ]]; then
  echo "bench run $test: FAIL (exit $status), log in $out/run.log"
  exit 1
fi
echo "bench run $test: PASS"

#!/usr/bin/env bash
# Four-state run of tests/xcheck in Poppy: no control output of rmu may be unknown after reset.
#   tools/xcheck.sh            on the RTL
#   tools/xcheck.sh PATCH      on a copy of the RTL with PATCH applied (a bad input, which must fail)
set -uo pipefail

out=build/xcheck
rm -rf "$out"
mkdir -p "$out"
rtl=rtl
if [[ $# -gt 0 ]]; then
  cp -r rtl "$out/rtl"
  patch -s -d "$out" -p1 < "$1" || { echo "xcheck: patch $1 does not apply"; exit 2; }
  rtl=$out/rtl
fi

timeout 600 poppy sim --timescale 1ns/1ps "$rtl/rmu_pkg.sv" -y "$rtl" -y "$rtl/models" +libext+.sv \
  tests/xcheck/rmu_xcheck_tb.sv --top rmu_xcheck_tb > "$out/xcheck.log" 2>&1
status=$?
grep -E "XCHECK|Error|error" "$out/xcheck.log" | head -5
if [[ $status -ne 0 ]] || ! grep -q "XCHECK PASS" "$out/xcheck.log"; then
  echo "xcheck: FAIL (exit $status), log in $out/xcheck.log"
  exit 1
fi
echo "xcheck: PASS"

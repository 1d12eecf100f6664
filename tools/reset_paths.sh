#!/usr/bin/env bash
# Registers of rmu that take an asynchronously asserted reset as data, found on the elaborated RTL.
#   tools/reset_paths.sh            on the RTL
#   tools/reset_paths.sh PATCH      on a copy of the RTL with PATCH applied (a bad input, which must fail)
set -uo pipefail

sync_module=rmu_reset_sync
out=build/reset_paths
if [[ $# -gt 0 ]]; then
  out=build/reset_paths_fault
fi
rm -rf "$out"
mkdir -p "$out"
rtl=rtl
if [[ $# -gt 0 ]]; then
  cp -r rtl "$out/rtl"
  patch -s -d "$out" -p1 < "$1" || { echo "reset-paths: patch $1 does not apply"; echo FAIL; exit 2; }
  rtl=$out/rtl
fi

# top, reset pins and sources from the design file
read_design='import json, sys; d = json.load(open("design.json"))'
top=$(python3 -c "$read_design; print(d['top'])") || exit 2
pins=$(python3 -c "$read_design; print(' '.join(r['port'] for r in [d['reset']] + d.get('more_resets', [])))") || exit 2
files=$(python3 -c "$read_design; print(' '.join(sys.argv[1] + f[3:] if f.startswith('rtl/') else f for f in d['files']))" "$rtl") || exit 2
for file in $files; do
  [[ -f $file ]] || { echo "reset-paths: $file is missing"; echo FAIL; exit 2; }
done

# The synchronizers and the memory macros are read as black boxes. The outputs of the synchronizers
# are the asynchronously asserted resets, and the macros are checked at their input pins.
boxes="--blackboxed-module $sync_module"
models=""
for model in "$rtl"/models/*.sv; do
  boxes="$boxes --blackboxed-module $(basename "$model" .sv)"
  models="$models $model"
done

# elaboration
# gatesyn keeps only one term of a reset such as !cfg_reset_n || !core_reset_cfg_n apart, and folds the
# rest into data and enable, so Yosys elaborates here: opt_dff gives each register its whole reset.
cat > "$out/elaborate.ys" <<SCRIPT
read_slang --top $top --ignore-assertions --no-implicit-memories $boxes $files $models
proc
select -write $out/registers.txt t:\$*dff* t:\$*latch* t:\$sr
opt_expr
opt_clean
opt_dff
opt_clean
write_json $out/design.json
SCRIPT
TMPDIR=/tmp timeout 600 yosys -q -l "$out/elaborate.log" -s "$out/elaborate.ys" > /dev/null 2>&1
status=$?
if [[ $status -ne 0 ]]; then
  grep -iE "error" "$out/elaborate.log" | head -5
  echo "reset-paths: elaboration failed (exit $status), log in $out/elaborate.log"
  echo FAIL
  exit 2
fi

# cone tracing in functional mode
timeout 600 python3 tools/reset_paths.py --design "$out/design.json" --registers "$out/registers.txt" \
  --top "$top" --sync-module "$sync_module" $(printf -- '--pin %s ' $pins) \
  --hold test_mode=0 --hold scan_en=0 | tee "$out/reset_paths.log"
status=${PIPESTATUS[0]}
if [[ $status -eq 124 ]]; then
  echo "reset-paths: the analysis timed out"
  echo FAIL
  exit 2
fi
exit "$status"

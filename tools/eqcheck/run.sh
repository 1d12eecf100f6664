#!/usr/bin/env bash
# Prove the slice's last CI netlist (placed, scan stitched) equal to its RTL
#   tools/eqcheck/run.sh [NETLIST.v | LAYOUT.def]
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

netlist=${1:-build/rmu_slice/pnr/4_global_place.def}
stages=${EQCHECK_STAGES:-build/rmu_slice/synth/stages}
work=${EQCHECK_DIR:-build/eqcheck/rmu_slice}
platform=${PLATFORM_DIR:-$FLOW_HOME/platforms/asap7}
nldm=$platform/lib/NLDM
top=rmu_slice

# RTL files of the slice, from its design description unless given
if [[ -n "${EQCHECK_RTL:-}" ]]; then
  read -r -a rtl <<< "$EQCHECK_RTL"
else
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/rmu_slice.json"))["files"]))')
fi

for input in "$netlist" "$stages" "${rtl[@]}"; do
  if [[ ! -e "$input" ]]; then
    echo "eqcheck: missing input $input" >&2
    exit 1
  fi
done

# eqcheck refuses paths through a link and inputs in its own folder
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in/lib"

# libraries, as the job file names them
for vt in LVT SLVT; do
  cp "$nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$work/in/lib/"
  zcat "$nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz" > "$work/in/lib/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib"
  for kind in SIMPLE AO OA; do
    zcat "$nldm/asap7sc7p5t_${kind}_${vt}_SS_nldm_211120.lib.gz" > "$work/in/lib/asap7sc7p5t_${kind}_${vt}_SS_nldm_211120.lib"
  done
done
cp "$nldm/fakeram_256x64.lib" "$nldm/fakeregfile_128x64.lib" "$work/in/lib/"
libs=()
while read -r lib; do
  libs+=(--lib "$work/$lib")
done < <(sed -n "s/^  - '\(in\/lib\/.*\)'$/\1/p" tools/eqcheck/$top.yaml)

# reference from the RTL, without the scan outputs
gatesyn ref --top $top "${libs[@]}" --remove-port scan_out --findings "$work/in/ref.findings" \
  -o "$work/in/ref.v" "${rtl[@]}"
if grep -E '^(x|z|undriven|full_case|parallel_case|stop)\b' "$work/in/ref.findings"; then
  echo "eqcheck: the reference has findings that golden_x: free would misjudge" >&2
  exit 1
fi

# netlist under test, from the layout if need be
case "$netlist" in
  *.def)
    lefs=("$platform/lef/asap7_tech_1x_201209.lef" "$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef"
          "$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef" "$platform/lef/fakeram_256x64.lef"
          "$platform/lef/fakeregfile_128x64.lef")
    {
      for lef in "${lefs[@]}"; do echo "read_lef $lef"; done
      echo "read_def $netlist"
      echo "write_verilog $work/in/layout.v"
    } > "$work/in/write_netlist.tcl"
    openroad -no_init -no_splash -exit "$work/in/write_netlist.tcl" > "$work/in/write_netlist.log" 2>&1
    layout_netlist=$work/in/layout.v
    ;;
  *)
    layout_netlist=$netlist
    ;;
esac
python3 tools/eqcheck/strip_netlist.py "$layout_netlist" "$work/in/netlist.v" $top scan_out
cp -r "$stages" "$work/in/stages"

# the proof
cp tools/eqcheck/$top.yaml "$work/job.yaml"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
if [[ $status -ne 0 ]]; then
  echo "eqcheck: $top FAILED (exit $status; 1 differs, 2 no answer, 3 to 5 refused or not run), log in $work/eqcheck.log" >&2
  exit 1
fi
echo "eqcheck: $top PASSED"

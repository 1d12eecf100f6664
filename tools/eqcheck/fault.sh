#!/usr/bin/env bash
# Deliberate fault for the equivalence job: the first NAND2 of a good netlist becomes an AND2, and
# run.sh must fail on it.
#   tools/eqcheck/fault.sh GOOD_NETLIST.v
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

good=${1:?a good netlist, such as in/layout.v of an earlier run}
fault_dir=${EQCHECK_FAULT_DIR:-build/eqcheck/fault}
mkdir -p "$fault_dir"
bad=$fault_dir/netlist.v

python3 - "$good" "$bad" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, count = re.subn(r'\bNAND2xp5_ASAP7_75t_(\w+)', r'AND2x2_ASAP7_75t_\1', text, count=1)
if count != 1:
    sys.exit('fault: no NAND2xp5 to change')
open(sys.argv[2], 'w').write(text)
PY

if EQCHECK_DIR=$fault_dir/job tools/eqcheck/run.sh "$bad"; then
  echo "fault: the changed netlist passed, so the job proves nothing" >&2
  exit 1
fi
echo "fault: the changed netlist failed, as it must"

#!/usr/bin/env bash
# Clock gate survival check
# The platform lists sg13g2_slgcp_1 as a cell not to use, so every copy in the netlist must be
# one that the RTL instantiated through its clock gate wrapper.
set -euo pipefail

rtlil=$1
netlist=$2
top=$3
cell=sg13g2_slgcp_1

elaborated=$(yosys -q -p "read_rtlil $rtlil; hierarchy -top $top; flatten; tee -o /dev/stdout select -count t:$cell" |
  sed -n 's/^\([0-9]*\) objects\.$/\1/p')
synthesized=$(grep -c "^ *$cell " "$netlist" || true)
echo "clock gates: $elaborated $cell in the elaborated RTL, $synthesized in $(basename "$netlist")"
if [[ -z $elaborated || $elaborated -ne $synthesized ]]; then
  echo "clock gates: FAIL, the netlist does not keep every instantiated clock gate"
  exit 1
fi
echo "clock gates: pass"

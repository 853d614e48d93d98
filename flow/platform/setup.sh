#!/usr/bin/env bash
# Run-time platform
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
source_dir=${FLOW_HOME:?FLOW_HOME is not set}/platforms/ihp-sg13g2
target_dir=$root/build/platform/ihp-sg13g2
stamp=$root/build/platform/ihp-sg13g2.stamp
withdrawn=RM_IHPSG13_1P_1024x64_c2_bm_bist
memory=RM_IHPSG13_1P_512x64_c2_bm_bist

# Hash every input by content
hash_inputs() {
  {
    (cd "$source_dir" && find . \( -type f -o -type l \) -print0 | sort -z | xargs -0 sha256sum)
    sha256sum "$here/setup.sh" "$here/make_tracks.tcl" "$here/fastroute.tcl"
  } | sha256sum | cut -d' ' -f1
}

inputs=$(hash_inputs)
if [[ -f $stamp && -d $target_dir && $(cat "$stamp") == "$inputs" ]]; then
  echo "platform: $target_dir is up to date"
  exit 0
fi

# Copy the kit's platform
echo "platform: copying $source_dir"
rm -rf "$target_dir" "$stamp"
mkdir -p "$(dirname "$target_dir")"
cp -a "$source_dir" "$target_dir.partial"
chmod -R u+w "$target_dir.partial"

# Remove the withdrawn memory from every view
echo "platform: removing $withdrawn"
find "$target_dir.partial" -name "$withdrawn*" -print -delete

# Drop it from every list that names it
grep -rlI "$withdrawn" "$target_dir.partial" | while read -r file; do
  echo "platform: editing $file"
  sed -i "/$withdrawn/d" "$file"
done

# Restate the banks' output load limit in the library's unit
# The views give A_DOUT a max_capacitance of 6.4e-14 in a library whose unit is 1 pF, which
# stops repair_design (RSZ-0169). The intended limit is 64 fF.
for view in "$target_dir.partial"/lib/${memory}_*.lib; do
  echo "platform: restating the A_DOUT load limit in $(basename "$view")"
  sed -i 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' "$view"
  grep -q 'max_capacitance  : "0.064"' "$view"
done

# Install the tracks and global-route settings
cp "$here/make_tracks.tcl" "$here/fastroute.tcl" "$target_dir.partial/"

# Check what the design needs
status=0
if grep -rl "$withdrawn" "$target_dir.partial"; then
  echo "platform: FAIL, $withdrawn is still named above"
  status=1
fi
for view in lef/$memory.lef gds/$memory.gds verilog/$memory.v cdl/$memory.cdl \
  lib/${memory}_slow_1p08V_125C.lib lib/${memory}_typ_1p20V_25C.lib lib/${memory}_fast_1p32V_m55C.lib; do
  if [[ ! -s $target_dir.partial/$view ]]; then
    echo "platform: FAIL, $view is missing"
    status=1
  fi
done
if [[ $status -ne 0 ]]; then
  exit 1
fi

mv "$target_dir.partial" "$target_dir"
echo "$inputs" >"$stamp"
echo "platform: built $target_dir"

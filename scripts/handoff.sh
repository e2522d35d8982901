#!/usr/bin/env bash
# Hand-off views
set -euo pipefail

out=build/handoff
manifest=$out/manifest.csv
rm -rf "$out"
mkdir -p "$out"

# Name the commit and whether the tree differs from it
commit=$(git rev-parse HEAD)
changed=$(git status --porcelain | wc -l)
tree="clean"
if [ "$changed" -gt 0 ]; then
  tree="dirty ($changed paths differ from the commit)"
fi
echo "handoff: commit $commit, tree $tree"

# Copy one file and list it with the stage that wrote it
# A stage is named with its key, the hash of every input's content, so that two builds can be told apart.
add() {
  local source=$1 name=$2 level=$3 view=$4 corner=$5 mode=$6 stage=$7 label=${8:-$1}
  if [ ! -s "$source" ]; then
    echo "handoff: FAILED, $source is missing or empty" >&2
    exit 1
  fi
  local origin key
  if [ "$stage" = "repository" ]; then
    origin="$label at $commit, tree $tree"
  else
    if [ ! -f "build/$level/$stage.key" ]; then
      echo "handoff: FAILED, build/$level/$stage.key is missing" >&2
      exit 1
    fi
    key=$(cat "build/$level/$stage.key")
    origin="$label of stage $stage, key ${key:0:16}, in $(readlink -f "build/$level")"
  fi
  cp "$source" "$out/$name"
  local sum
  sum=$(sha256sum "$out/$name" | cut -d' ' -f1)
  printf '%s,%s,%s,%s,%s,%s,%s,%s\n' "$name" "$level" "$view" "$corner" "$mode" "$(stat -c %s "$out/$name")" \
    "$sum" "\"$origin\"" >> "$manifest"
  echo "handoff: $name from $label"
}

# Write the manifest's head
{
  echo "# Ballito-HJU hand-off, written by make handoff at commit $commit, tree $tree"
  echo "# Each SDC sources /opt/signoff/sdc.tcl, which sets the port delays against the mean clock arrival of the netlist that it is read with; set ::clock_tree_built 1 before read_sdc on the routed netlist and its SPEF"
  echo "file,level,view,corner,mode,bytes,sha256,source"
} > "$manifest"

# Add each level's layout, abstract, timing views, netlist, parasitics and constraints
for level in hju_bank hju_top; do
  add build/$level/final.gds $level.gds $level GDS all all 6_gds
  add build/$level/views/$level.lef $level.lef $level LEF all all 6_views_slow
  for pair in slow:SS typical:TT fast:FF; do
    role=${pair%%:*}
    add build/$level/views/${level}_$role.lib ${level}_$role.lib $level Liberty ${pair##*:} all 6_views_$role
  done
  add build/$level/final.v $level.v $level netlist all all 6_final
  add build/$level/final.spef $level.spef $level SPEF all all 6_final
  for mode in func shift; do
    add constraints/$level.$mode.sdc $level.$mode.sdc $level SDC all $mode repository
  done
done

# Write the pin orders of the top's edges from this build, and name any that differs from the committed one
env OUT_DIR=$out/pins openroad -exit -no_init -threads 1 scripts/pin_order.tcl > $out/pins.log 2>&1 || {
  cat $out/pins.log
  echo "handoff: FAILED, scripts/pin_order.tcl on build/hju_top/final.odb" >&2
  exit 1
}
for edge in west east south; do
  add $out/pins/$edge.csv hju_top.$edge.pins.csv hju_top "pin order" all all 6_final \
    "scripts/pin_order.tcl on build/hju_top/final.odb"
  if ! cmp -s $out/pins/$edge.csv doc/pins/$edge.csv; then
    echo "handoff: hju_top.$edge.pins.csv differs from doc/pins/$edge.csv, so run make pin-orders and commit the result"
  fi
done
rm -rf $out/pins $out/pins.log
echo "handoff: $(($(wc -l < "$manifest") - 3)) files in $out, listed in $manifest"

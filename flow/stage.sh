#!/usr/bin/env bash
# Flow stage runner
# Usage: flow/stage.sh LEVEL STAGE OUTPUT INPUT... -- COMMAND...
# The stage runs again only when the content of an input, the command or OUTPUT's absence says so. An input may
# be an earlier stage's key file, so a change ripples down by content and not by file date. An input written
# FILE#Section stands for the section of a settings file that begins with the comment "# Section".
set -euo pipefail

level=$1
stage=$2
output=$3
shift 3

inputs=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
  inputs+=("$1")
  shift
done
shift
if [ $# -eq 0 ]; then
  echo "stage: $level $stage: no command given" >&2
  exit 2
fi

build=build/$level
mkdir -p "$build/logs"
key_file=$build/$stage.key
log=$build/logs/$stage.log

# Print an input, or the section of a settings file that it names
content() {
  local file=${1%%#*}
  if [ "$file" = "$1" ]; then
    cat "$file"
    return
  fi
  local section=${1#*#}
  awk -v header="# $section" 'index($0, header) == 1 { on = 1; found = 1; print; next }
    on && /^# / && previous == "" { on = 0 }
    on { print }
    { previous = $0 }
    END { exit !found }' "$file"
}

# Hash the inputs' contents and the command
for input in "${inputs[@]}"; do
  if [ ! -f "${input%%#*}" ] || ! content "$input" > /dev/null; then
    echo "stage: $level $stage: missing input $input" >&2
    exit 2
  fi
done
key=$( { printf '%s\n' "$stage" "$*"; for input in "${inputs[@]}"; do printf '%s ' "$input"; content "$input" | sha256sum; done; } | sha256sum | cut -d' ' -f1)

# Skip a stage whose key and output are unchanged
if [ -f "$key_file" ] && [ -e "$output" ] && [ "$(cat "$key_file")" = "$key" ]; then
  echo "stage: $level $stage: up to date"
  exit 0
fi

echo "stage: $level $stage: running, log in $log"
rm -f "$key_file"
start=$(date +%s)
if ! "$@" > "$log" 2>&1; then
  tail -n 40 "$log"
  echo "stage: $level $stage: FAILED after $(( $(date +%s) - start )) s, see $log" >&2
  exit 1
fi
if [ ! -e "$output" ]; then
  echo "stage: $level $stage: FAILED, $output was not written" >&2
  exit 1
fi
echo "$key" > "$key_file"
echo "stage: $level $stage: done in $(( $(date +%s) - start )) s"

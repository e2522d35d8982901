#!/usr/bin/env bash
# README layout picture
set -euo pipefail
cd "$(dirname "$0")/.."

top=${1:-build/hju_top/reports/place.png}
bank=${2:-build/hju_bank/reports/final.png}
out=doc/layout.png

# Check that both pictures exist
for picture in "$top" "$bank"; do
  if [ ! -f "$picture" ]; then
    echo "readme_picture: $picture is missing" >&2
    exit 1
  fi
done

# Scale both to one height and set them side by side
convert "$top" -resize x300 /tmp/readme_top.png
convert "$bank" -resize x300 /tmp/readme_bank.png
convert /tmp/readme_top.png /tmp/readme_bank.png +append -colors 64 "$out"
echo "readme_picture: wrote $out from $top and $bank"

#!/bin/bash
# Compares the final layouts of two builds: each DEF byte for byte, and each GDS with the dates of its
# library and structure records set to zero, as the flow writes them. Usage: compare_layouts.sh
# REFERENCE_BUILD BUILD [LAYOUT...], where a layout is a folder under the build, such as flow/final.
set -euo pipefail
reference=$1
build=$2
shift 2
layouts=${*:-flow/final restart/final}
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
root=$(cd "$(dirname "$0")/.." && pwd)

differ=0
printf '%-34s %-16s %-16s %s\n' file reference build verdict
for layout in $layouts; do
  for kind in def gds; do
    name=$layout/oberalp_tx.$kind
    for side in reference build; do
      file=${!side}/$name
      test -s "$file" || { echo "compare_layouts: $file is missing"; exit 1; }
      if [ "$kind" = gds ]; then
        python3 "$root/scripts/gds_dates.py" "$file" "$work/$side.gds" > /dev/null
        file=$work/$side.gds
      fi
      sha256sum "$file" | cut -c1-16 > "$work/$side.sum"
    done
    verdict=equal
    cmp -s "$work/reference.sum" "$work/build.sum" || { verdict=DIFFERENT; differ=1; }
    printf '%-34s %-16s %-16s %s\n' "$name" "$(cat "$work/reference.sum")" "$(cat "$work/build.sum")" "$verdict"
  done
done
if [ "$differ" -ne 0 ]; then
  echo "compare_layouts: the layouts differ"
  exit 1
fi
echo "compare_layouts: every layout equal"

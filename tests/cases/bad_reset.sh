#!/usr/bin/env bash
# usage: tests/cases/bad_reset.sh OUT_DIR
# a copy of the dump link whose packet state is left out of the reset
set -euo pipefail
cd "$(dirname "$0")/../.."

source=rtl/band/bb_dump_link.v
copy=$1/$(basename "$source")
mkdir -p "$1"
grep -v "^      sending <= 1'b0;$" "$source" > "$copy"
if [ "$(( $(wc -l < "$source") - $(wc -l < "$copy") ))" -ne 1 ]; then
  echo "the reset of sending is not in $source"
  exit 1
fi
echo "$copy: sending is not reset"

#!/usr/bin/env bash
# Regenerates the testbench cases in a scratch copy and compares them with the committed ones.
set -euo pipefail
cd "$(dirname "$0")/.."

scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
mkdir -p "$scratch/tests/cases"
cp -r model "$scratch/"
python3 "$scratch/model/gen_cases.py" > "$scratch/gen.log"

count=0
for file in "$scratch"/tests/cases/*; do
  name=$(basename "$file")
  cmp "$file" "tests/cases/$name"
  count=$((count + 1))
done
test "$count" -gt 0
echo "cases: $count generated files equal the committed ones"

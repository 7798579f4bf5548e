#!/usr/bin/env bash
# Runs the CI checks side by side and prints one line per check and a total.
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/ci
rm -rf "$out"
mkdir -p "$out"

run() {
  local name=$1
  shift
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.rc" ) &
}

# The sign-off configurations read the SRAM views without power tables.
make macro-views > "$out/macro_views.log" 2>&1 || { cat "$out/macro_views.log"; exit 1; }
# Both grades' patched sources, once, since every run below reads them.
make ghz-sources > "$out/ghz_sources.log" 2>&1 || { cat "$out/ghz_sources.log"; exit 1; }

# FUNCTION
# Both grades' configurations on the same RTL and bench: the 900 MHz grade's with coverage
# and mutants, the 1 GHz grade's at 1.0 ns, the bench's runs at both periods, the broken
# designs and bad monitors that it must fail, and the grade's bad inputs.
run model python3 -m pytest -q tests
run cases_current bash scripts/check_cases.sh
run partition_function signoff run signoff/svot_partition_900.toml -j 3 --only lock,design,bench,coverage,mutants \
  --out "$out/signoff_partition_900"
run cluster_function signoff run signoff/svot_cluster_900.toml -j 3 --only lock,design,bench,coverage,mutants \
  --out "$out/signoff_cluster_900"
run ghz_function bash -c "signoff run signoff/svot_partition_1ghz.toml -j 2 --only lock,design,bench --out $out/signoff_partition_1ghz && \
  signoff run signoff/svot_cluster_1ghz.toml -j 2 --only lock,design,bench --out $out/signoff_cluster_1ghz && \
  make check-bad-inputs check-bad-inputs-ghz bench-ghz bench-ghz-access-error bench-ghz-broken check-bad-monitor-ghz"

# The proof that sign-off's surviving ray setup mutant equals the RTL, with its two bad
# inputs, which must end in counterexamples.
run mutant_proofs make -j 3 mutant-proofs

# FLOW
# The 900 MHz grade's partition through placement with its equivalence proof, and its top
# placed on the partition's placed abstract; the 1 GHz grade's partition through placement.
run flow make g900-ci
run ghz_flow make ghz-ci

wait

passed=0
failed=0
for rc in "$out"/*.rc; do
  name=$(basename "$rc" .rc)
  if [ "$(cat "$rc")" = 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name (log: $out/$name.log)"
    tail -n 30 "$out/$name.log"
  fi
done

echo "ci: $passed passed, $failed failed"
[ "$failed" = 0 ]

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
# The 1 GHz grade's patched sources, once, since two runs below read them.
make ghz-sources > "$out/ghz_sources.log" 2>&1 || { cat "$out/ghz_sources.log"; exit 1; }

# FUNCTION
run model python3 -m pytest -q tests
run cases_current bash scripts/check_cases.sh
run partition_function signoff run signoff/svot_partition.toml -j 3 --only lock,design,bench,coverage,mutants --out "$out/signoff_partition"
run cluster_function signoff run signoff/svot_cluster.toml -j 3 --only lock,design,bench,coverage,mutants --out "$out/signoff_cluster"
# The newest release's configurations: release 1.3's partition on the frozen RTL, and
# release 1.4's top on the frozen RTL and bench with both ECOs' patches applied.
run spares_partition_function signoff run signoff/svot_partition_spares.toml -j 2 --only lock,design,bench \
  --out "$out/signoff_partition_spares"
run eco2_cluster_function bash -c "make eco1-sources eco2-sources && \
  signoff run signoff/svot_cluster_eco2.toml -j 3 --only lock,design,bench --out $out/signoff_cluster_eco2 && \
  make check-bad-inputs-eco1 check-bad-inputs-spares check-bad-inputs-eco2 && make bench-eco2 bench-eco2-broken"

# The 1 GHz grade's configurations on release 1.4's RTL and the corrected bench at 1.0 ns,
# the bench's runs at both periods, the broken designs and bad monitors that it must fail,
# and the grade's bad inputs.
run ghz_function bash -c "signoff run signoff/svot_partition_1ghz.toml -j 2 --only lock,design,bench --out $out/signoff_partition_1ghz && \
  signoff run signoff/svot_cluster_1ghz.toml -j 2 --only lock,design,bench --out $out/signoff_cluster_1ghz && \
  make check-bad-inputs-ghz bench-ghz bench-ghz-access-error bench-ghz-broken check-bad-monitor-ghz"

# The proof that sign-off's surviving ray setup mutant equals the RTL, with its two bad
# inputs, which must end in counterexamples.
run mutant_proofs make -j 3 mutant-proofs

# FLOW
# The top is placed with abstracts of the placed partition, so it follows the
# partition's flow.
run flow bash -c "make partition-ci partition-equiv && make cluster-ci && \
  signoff run signoff/svot_cluster.toml --early build/cluster/place.def \
    -D partition_lef=build/cluster/svot_partition.lef --out build/signoff/svot_cluster.early"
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

#!/usr/bin/env bash
# the continuous-integration steps; each step's log lands in build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# one step's line in the log, and its count
tally() {
    local name=$1 result=$2 timing=$3
    local log=build/ci/$name.log
    if [ "$result" = pass ]; then
        passed=$((passed + 1))
        echo "PASS  $name  ($timing)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name  ($timing), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        tally "$name" pass "$((SECONDS - start)) s"
    else
        tally "$name" fail "$((SECONDS - start)) s"
    fi
}

# a step that runs beside the others; its result is counted at the end
background() {
    local name=$1
    shift
    ( start=$SECONDS
      if "$@" >"build/ci/$name.log" 2>&1; then echo "pass $((SECONDS - start))"; else echo "fail $((SECONDS - start))"; fi
    ) >"build/ci/$name.status" &
}
collect() {
    local name=$1
    local result seconds
    read -r result seconds <"build/ci/$name.status"
    tally "$name" "$result" "$seconds s, beside the other steps"
}

# mutants and coverage at both levels, beside the layout steps
background top_mutants signoff run signoff/kaikoura_pst.toml --only mutants,coverage -j 3 --out build/ci/signoff_top_mutants
background partition_mutants signoff run signoff/pst_partition.toml --only mutants,coverage -j 3 --out build/ci/signoff_partition_mutants

# lock, design and bench at both levels
step top_bench signoff run signoff/kaikoura_pst.toml --only lock,design,bench -j 4 --out build/ci/signoff_top_bench
step partition_bench signoff run signoff/pst_partition.toml --only lock,design,bench -j 4 --out build/ci/signoff_partition_bench

# partition at full size, through detailed routing and the final stage
step partition_flow make part-final
step partition_floorplan make check-floorplan check-floorplan-refuses
step partition_checks make part-check
step partition_views make part-views
step partition_early make part-early

# top with the partition's views
step top_flow make top-final
step top_taps make top-taps TAP_STAGE=6_final
step top_checks make top-check
step top_early make top-early

# targets that the sign-off command does not measure, and flat timing of both levels
step partition_targets make part-targets
step top_targets make top-targets
step clock_targets make clock-targets
step targets_refuse make targets-refuse
step flat_timing make flat flat-refuses

# the last netlists of both levels against the RTL
step equivalence make equiv

# scan shift through the final netlists, and the RTL's reset from unknown
step scan_shift make scan-shift scan-shift-refuses
step reset_x make reset-x reset-x-refuses

# kept partition mutants against the testbench
step mutants_tb make mutants-tb

wait
collect top_mutants
collect partition_mutants

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# the continuous-integration steps; each step's log lands in build/ci/
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.log build/ci/timeline.txt

# Steps run side by side, each as soon as the steps it needs have passed and
# enough of the thread budget is free. The budget holds one flow beside both
# levels' mutants and coverage.
CI_THREADS=${CI_THREADS:-12}

paths=$(make -s --no-print-directory ci-paths) || { echo "FAIL  the makefiles cannot be read"; exit 1; }
eval "$paths"
part=$part_results
top=$top_results
views=$partition_views

# A step that only reads a finished database names it with make's -o, so
# that it never rebuilds it and never rewrites the stage stamps while the
# flow's own make is reading them.
keep_part_placed="-o $part/2_floorplan.odb -o $part/3_place.odb"
keep_part_final="-o $part/6_final.odb"
keep_views="-o $views/pst_partition.lef -o $views/pst_partition_slow.lib -o $views/pst_partition_typical.lib -o $views/pst_partition_fast.lib"
keep_top_placed="-o $top/3_place.odb"
keep_top_final="-o $top/6_final.odb"

order=()
declare -A threads needs commands state began
declare -A running
passed=0
failed=0
failures=()

# step NAME THREADS 'NEEDS' COMMAND
# A step starts once the steps that NEEDS names have passed; after:NAME only
# waits for NAME to end, for a step that shares its files but not its result.
# THREADS is what the step keeps busy: a flow, a simulation or a -j option
# counts in full, a timing session as one or two. Steps earlier in this list
# start first, and a step that waits for threads holds them back from the
# steps below it.
step() {
    order+=("$1")
    threads[$1]=$2
    needs[$1]=$3
    commands[$1]=$4
    state[$1]=waiting
}

# mutants and coverage of the top: the longest step
step top_mutants 4 '' "signoff run signoff/kaikoura_pst.toml --only mutants,coverage -j 4 --out build/ci/signoff_top_mutants"

# partition, then its views, then the top
step partition_place 4 '' "make $part/3_place.odb $part/2_floorplan.def $part/3_place.def"
step partition_flow 4 'partition_place' "make part-final"
step partition_views 4 'partition_flow' "make -j 3 $keep_part_final part-views"
step top_place 4 'partition_views' "make $keep_views $top/3_place.odb"
step top_flow 4 'top_place' "make $keep_views top-final"

# the partition's placed database
step partition_floorplan 1 'partition_place' "make $keep_part_placed check-floorplan check-floorplan-refuses"
step partition_early 4 'partition_place' "make $keep_part_placed part-early"

# the top's placed and final databases, with the partition's
step top_early 4 'top_place' "make $keep_top_placed top-early"
step flat_timing 4 'top_flow' "make flat flat-refuses"
step partition_scan_shift 4 'partition_flow' "make part-scan-shift scan-shift-refuses"
step top_scan_shift 4 'top_flow after:partition_scan_shift' "make top-scan-shift"
step top_equivalence 4 'top_flow' "make top-equiv"
step clock_targets 2 'top_flow' "make -j 2 clock-targets"
step top_targets 1 'top_flow' "make top-targets"
step top_checks 2 'top_flow' "make top-check"
step top_taps 1 'top_flow' "make $keep_top_final top-taps TAP_STAGE=6_final"

# RTL alone: mutants and coverage of the partition, and lock, design and bench at both levels
step partition_mutants 4 '' "signoff run signoff/pst_partition.toml --only mutants,coverage -j 4 --out build/ci/signoff_partition_mutants"
step top_bench 4 '' "signoff run signoff/kaikoura_pst.toml --only lock,design,bench -j 4 --out build/ci/signoff_top_bench"
step partition_bench 4 '' "signoff run signoff/pst_partition.toml --only lock,design,bench -j 4 --out build/ci/signoff_partition_bench"

# the partition's final database
step partition_equivalence 4 'partition_flow' "make part-equiv"
step partition_checks 2 'partition_flow' "make part-check"
step partition_targets 1 'partition_flow' "make part-targets"
step targets_refuse 1 'top_flow after:partition_targets after:clock_targets' "make targets-refuse"

# the RTL's reset from unknown, and the kept partition mutants against the testbench
step reset_x 4 '' "make reset-x reset-x-refuses"
step axi_reset_window 4 '' "make axi-reset-window axi-reset-window-refuses"
step mutants_tb 2 '' "make mutants-tb"

ci_start=$SECONDS
free=$CI_THREADS

elapsed() {
    local seconds=$1
    printf '%d:%02d' $((seconds / 60)) $((seconds % 60))
}

fail() {
    local name=$1 reason=$2 more=${3:-}
    state[$name]=failed
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  $name  ($reason)$more"
}

# Each step is a session of its own, so that an interrupted run can stop
# every process that the step started.
launch() {
    local name=$1
    state[$name]=running
    began[$name]=$((SECONDS - ci_start))
    free=$((free - threads[$name]))
    setsid -w bash -c "${commands[$name]}" </dev/null >"build/ci/$name.log" 2>&1 &
    running[$!]=$name
}

finish() {
    local name=$1 status=$2
    local begin=${began[$name]} end=$((SECONDS - ci_start))
    local timing="$((end - begin)) s, $(elapsed "$begin") to $(elapsed "$end")"
    free=$((free + threads[$name]))
    echo "$name $begin $end $status" >>build/ci/timeline.txt
    if [ "$status" -eq 0 ]; then
        state[$name]=passed
        passed=$((passed + 1))
        echo "PASS  $name  ($timing)"
    else
        fail "$name" "$timing" ", last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

# start every waiting step whose needs have passed and whose threads fit;
# a step whose need failed cannot run, and fails
schedule() {
    local name need ready held changed=1
    while [ "$changed" -eq 1 ]; do
        changed=0
        held=0
        for name in "${order[@]}"; do
            [ "${state[$name]}" = waiting ] || continue
            ready=1
            for need in ${needs[$name]}; do
                case $need:${state[${need#after:}]:-unknown} in
                    *:passed | after:*:failed) ;;
                    *:failed)
                        fail "$name" "not run, $need failed"
                        echo "not run: $need failed" >"build/ci/$name.log"
                        changed=1
                        ready=0
                        break
                        ;;
                    *) ready=0 ;;
                esac
            done
            [ "$ready" -eq 1 ] || continue
            if [ "${threads[$name]}" -le $((free - held)) ] || [ ${#running[@]} -eq 0 ]; then
                launch "$name"
                changed=1
                break
            fi
            held=$((held + threads[$name]))
        done
    done
}

stop() {
    local pid
    for pid in "${!running[@]}"; do
        kill -TERM -- "-$pid" 2>/dev/null
    done
    wait
    echo "stopped after $(elapsed $((SECONDS - ci_start)))"
    exit 130
}
trap stop INT TERM

schedule
while [ ${#running[@]} -gt 0 ]; do
    pid=
    wait -n -p pid
    status=$?
    [ -n "$pid" ] || break
    name=${running[$pid]}
    unset "running[$pid]"
    finish "$name" "$status"
    schedule
done

for name in "${order[@]}"; do
    case ${state[$name]} in
        waiting) fail "$name" "not run, its needs never passed" ;;
        running) fail "$name" "no exit status" ;;
    esac
done

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed in $(elapsed $((SECONDS - ci_start)))"
[ "$failed" -eq 0 ]

#!/usr/bin/env bash
# ----------------------------------------------------------------------------
# run_releases.sh : every release rebuilt, targets side by side
# ----------------------------------------------------------------------------
set -u
mkdir -p build/checks
times=build/checks/times.tsv
echo -e "# step\ttarget\tseconds\tresult" > "$times"
failed=0

# A lane: targets in order, each timed. A word NAME=VALUE is a make variable
# for the lane's later targets (a lane beside an ECO takes fewer jobs).
lane() {
    local step=$1
    shift
    local target start result vars=()
    for target in "$@"; do
        if [[ "$target" == *=* ]]; then
            vars+=("$target")
            continue
        fi
        start=$(date +%s)
        if make --no-print-directory "$target" "${vars[@]}" > "build/checks/$target.log" 2>&1; then
            result=pass
            echo "CHECK PASS $target ($(( $(date +%s) - start )) s)"
        else
            result=fail
            echo "CHECK FAIL $target ($(( $(date +%s) - start )) s), last lines of build/checks/$target.log:"
            tail -n 30 "build/checks/$target.log" | sed 's/^/    /'
        fi
        echo -e "$step\t$target\t$(( $(date +%s) - start ))\t$result" >> "$times"
    done
}

# A step: lanes separated by '|', run side by side
step() {
    local name=$1
    shift
    local lanes=() current=() pids=() pid
    for word in "$@"; do
        if [ "$word" = "|" ]; then
            lanes+=("${current[*]}")
            current=()
        else
            current+=("$word")
        fi
    done
    lanes+=("${current[*]}")
    local begin=$(date +%s)
    for targets in "${lanes[@]}"; do
        # shellcheck disable=SC2086
        lane "$name" $targets &
        pids+=($!)
    done
    for pid in "${pids[@]}"; do wait "$pid"; done
    echo -e "$name\t(step)\t$(( $(date +%s) - begin ))\t-" >> "$times"
}

while [ $# -gt 0 ]; do
    name=$1
    shift
    args=()
    while [ $# -gt 0 ] && [ "$1" != ";" ]; do
        args+=("$1")
        shift
    done
    [ $# -gt 0 ] && shift
    step "$name" "${args[@]}"
done

passed=$(grep -c "	pass$" "$times")
failed=$(grep -c "	fail$" "$times")
echo "${passed} passed, ${failed} failed"
[ "$failed" -eq 0 ]

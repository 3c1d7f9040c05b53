#!/bin/bash
# Runs proof tasks side by side and checks that each ends as expected
#   run_proofs.sh PASS|FAIL WORKDIR UNIT:TASK ...
# PROOF_MUTANTS names the folder of the mutated copies, PROOF_JOBS the number
# of tasks at a time; each task runs one solver process.
set -u

expect=$1
workdir=$(realpath -m "$2")
shift 2
cd "$(dirname "$0")"
mkdir -p "$workdir"

run_task() {
    unit=${1%%:*}
    task=${1#*:}
    sby -f -d "$2/${unit}_$task" "$unit.sby" "$task" > "$2/${unit}_$task.log" 2>&1
    true
}
export -f run_task

printf '%s\n' "$@" | xargs -P "${PROOF_JOBS:-1}" -I {} bash -c 'run_task {} '"$workdir"

failed=0
for entry in "$@"; do
    unit=${entry%%:*}
    task=${entry#*:}
    folder=$workdir/${unit}_$task
    read -r status code seconds < "$folder/status" 2>/dev/null || status=NONE
    detail=
    failure=$(grep -m 1 -o 'failed assertion .* step [0-9]*' "$folder/logfile.txt" 2>/dev/null)
    if [ -n "$failure" ]; then
        file=$(sed 's/.* at \([^:]*\):.*/\1/' <<< "$failure")
        line=$(sed 's/.* at [^:]*:\([0-9]*\)\..*/\1/' <<< "$failure")
        detail="step ${failure##* step }: $(sed -n "${line}p" "$file" | sed 's/^ *//')"
    fi
    printf '%-10s %-36s %-8s %5ss  %s\n' "$unit" "$task" "$status" "${seconds:--}" "$detail"
    [ "$status" = "$expect" ] || failed=1
done
exit $failed

#!/usr/bin/env bash
# ============================================================================
# ci_step.sh    Runs one CI step and records its times
# ============================================================================

# Usage: scripts/ci_step.sh TABLE NAME COMMAND...
# Appends NAME, start and end (seconds since the epoch), wall seconds, CPU
# seconds of the command and its children, and the exit status to TABLE.

set -u
table=$1
name=$2
shift 2

mkdir -p "$(dirname "$table")"
start=$(date +%s)
"$@"
status=$?
end=$(date +%s)

# Children's user and system time, from the second line of `times`, which
# must run in this shell and not in a command substitution
times_file=$(mktemp)
times > "$times_file"
cpu=$(sed -n 2p "$times_file" | awk '{
    total = 0
    for (i = 1; i <= 2; i++) {
        value = $i
        sub(/s$/, "", value)
        split(value, field, "m")
        total += field[1] * 60 + field[2]
    }
    printf "%.0f", total
}')
rm -f "$times_file"
printf '%s,%s,%s,%s,%s,%s\n' "$name" "$start" "$end" "$((end - start))" "$cpu" "$status" >> "$table"
exit $status

#!/usr/bin/env bash
# Check runner
# Usage: checks/run_check.sh NAME LOG SECONDS COMMAND [ARGUMENTS...]

name=$1
log=$2
seconds=$3
shift 3
mkdir -p "$(dirname "$log")"
echo "$name: running, log in $log"

# Run under the time limit, showing the output as it comes
timeout --kill-after=10 "$seconds" "$@" 2>&1 | tee "$log"
status=${PIPESTATUS[0]}

# Pass only on exit status 0 with the check's own closing line and no failure in it
summary=$(grep -E "^$name: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -n 1)
reason=""
if [ "$status" -eq 124 ] || [ "$status" -eq 137 ]; then
    reason="timed out after $seconds s"
elif [ -z "$summary" ]; then
    reason="ended without its closing line, exit status $status"
elif [ "$status" -ne 0 ]; then
    reason="exit status $status"
elif [ "${summary% 0 failed}" = "$summary" ]; then
    reason="failures reported with exit status 0"
fi

if [ -z "$reason" ]; then
    [ "$(tail -n 1 "$log")" = "$summary" ] || echo "$summary"
    exit 0
fi
# A run that failed outside its own count adds one failure to it
read -r passed failed <<< "$(echo "$summary" | sed -E 's/.*: ([0-9]+) passed, ([0-9]+) failed$/\1 \2/')"
echo "$name: FAILED, $reason"
echo "$name: ${passed:-0} passed, $(( ${failed:-0} > 0 ? failed : 1 )) failed"
exit 1

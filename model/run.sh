#!/bin/bash
# Build and run the protocol models with rumur
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
work=${MODEL_BUILD:-$root/build/model}
fault=${MODEL_FAULT:-0}
limit=300
mkdir -p "$work" || exit 1

if ! command -v rumur >/dev/null; then
    apt-get install -y rumur >/dev/null 2>&1 || true
fi
if ! command -v rumur >/dev/null || ! command -v cc >/dev/null; then
    echo "FAIL: rumur or cc not available"
    exit 1
fi

status=0
printf '%-16s %-9s %-6s %12s %8s  %s\n' model scenario fault states seconds result

run() {
    local model=$1 scenario=$2 deadlock=$3
    local name=${model}_${scenario}_f${fault}
    local result states seconds start

    sed -e "s/^  FAULT: 0;/  FAULT: $fault;/" -e "s/^  SCENARIO: 1;/  SCENARIO: $scenario;/" \
        "$root/model/$model.m" > "$work/$name.m"
    if ! rumur --threads 4 --deadlock-detection "$deadlock" "$work/$name.m" -o "$work/$name.c" > "$work/$name.rumur.log" 2>&1 \
       || ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread > "$work/$name.cc.log" 2>&1; then
        result="build failed"
    else
        start=$(date +%s)
        timeout $limit "$work/$name" > "$work/$name.log" 2>&1
        rc=$?
        seconds=$(( $(date +%s) - start ))
        if [ $rc -eq 124 ]; then
            result="timeout after ${limit} s"
        elif [ $rc -eq 0 ] && grep -q "No error found" "$work/$name.log"; then
            result=pass
        else
            result="FAIL: $( (grep -A2 'following is the error' "$work/$name.log" | tail -1
                              grep -o 'liveness property .* violated' "$work/$name.log") \
                            | sed 's/^[[:space:]]*//' | grep -v '^$' | head -1)"
            [ "$result" = "FAIL: " ] && result="FAIL: exit $rc"
        fi
        states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$work/$name.log" | tail -1)
    fi
    printf '%-16s %-9s %-6s %12s %8s  %s\n' "$model" "$scenario" "$fault" "${states:--}" "${seconds:--}" "$result"
    [ "$result" = pass ] || status=1
}

# one-way IN, two-way at zero credits, endpoint 0 beside an unread bulk
# endpoint, idle pair
# The link model's rest state has no move, so the model gives it a rule of
# its own and only a state with no rule at all counts as a deadlock.
for scenario in ${MODEL_SCENARIOS:-1 2 3 4}; do
    run link "$scenario" stuck
done
run tunnel_pipeline 1 stuttering

if [ "$status" -ne 0 ]; then
    echo "FAIL: see $work"
fi
exit $status

#!/bin/bash
# One ECO round of flow/eco.tcl: extraction in a session of its own, the
# repair and route, and after a router stop (exit status 3) up to four
# fresh-session routes of the database as it stood before the stopped route,
# with the nets that the router's connectivity check named ("checkConnectivity
# break, net NAME") routed again. On signoff-6's func-round database the
# shift round stopped on four trunk nets, the first fresh route broke a
# fifth, and the second routed clean (0 violations, 0 antenna nets, hold
# met in shift at both corners).
# Usage: eco_round.sh MODE IN.odb OUT.odb LOGNAME
# Environment: OPENROAD, FLOW_BUILD_DIR and the flow's settings (PNR_ENV).
set -u
mode=$1
in=$2
out=$3
name=$4
logs=$FLOW_BUILD_DIR/logs
mkdir -p "$logs"
openroad=${OPENROAD:-openroad}

fail() {
    tail -20 "$1"
    exit 1
}

ECO_EXTRACT=1 ECO_MODE=$mode ECO_IN=$in ECO_OUT=$out "$openroad" -no_init -exit flow/eco.tcl \
    > "$logs/${name}_extract.log" 2>&1 || fail "$logs/${name}_extract.log"
log=$logs/$name.log
ECO_MODE=$mode ECO_IN=$in ECO_OUT=$out "$openroad" -no_init -exit flow/eco.tcl > "$log" 2>&1
status=$?
broken=$FLOW_BUILD_DIR/${name}_broken_nets.txt
rm -f "$broken"
for try in 1 2 3 4; do
    [ $status -eq 3 ] || break
    grep -oE 'checkConnectivity break, net [^ ]+' "$log" | awk '{print $NF}' >> "$broken"
    sort -u -o "$broken" "$broken"
    if [ ! -s "$broken" ]; then
        echo "eco $mode: the router stopped and named no broken net"
        fail "$log"
    fi
    echo "eco $mode: router stopped, try $try in a fresh session with $(wc -l < "$broken") nets routed again"
    log=$logs/${name}_reroute$try.log
    ECO_REROUTE=$broken ECO_MODE=$mode ECO_IN=$out.before_route.odb ECO_OUT=$out \
        "$openroad" -no_init -exit flow/eco.tcl > "$log" 2>&1
    status=$?
done
# Status 4: a func round that left setup worse than it found it. The
# round's input goes on unchanged; its database stays as OUT.rejected.odb.
if [ $status -eq 4 ]; then
    rm -f "$out.before_route.odb" "$out.setup_before"
    cp "$in" "$out"
    grep -hE '^eco' "$logs/$name.log" $(ls "$logs/${name}"_reroute*.log 2>/dev/null) | grep -v 'router stopped before'
    echo "eco $mode: the round's input goes on unchanged"
    exit 0
fi
[ $status -eq 0 ] || fail "$log"
rm -f "$out.before_route.odb" "$out.setup_before"
grep -hE '^eco' "$logs/$name.log" $(ls "$logs/${name}"_reroute*.log 2>/dev/null) | grep -v 'router stopped before'
grep -hE 'router stopped' "$logs/$name.log" $(ls "$logs/${name}"_reroute*.log 2>/dev/null) || true

#!/usr/bin/env bash
# Hold ECO in passes that route only the changed nets: make RESULTS LOGS THREADS
# Each session takes its own share of the memory budget (scripts/flow_budget.py).
set -u
results=$1
logs=$2
threads=$3

# PASSES
# A rerouted net can leave a sibling endpoint on the same driver a few
# picoseconds under the target, so each pass times the extraction of the one
# before it. A pass that inserts nothing writes nothing, and the last
# database is the result.
start=$results/6_1_clock_vt
for pass in 1 2 3; do
    result=$results/6_2_hold_pass$pass
    log=$logs/6_2_eco_hold_pass$pass.log
    # The first pass routes several hundred nets, the later ones a few dozen,
    # and their peaks differ (scripts/flow_budget.py).
    session=hold-eco
    [ "$pass" -gt 1 ] && session=hold-eco-late
    if [ "$pass" -gt 1 ]; then
        MFC_SPEF_DB=$start.odb MFC_SPEF_OUTPUT=$start.spef \
            scripts/flow_budget.py extract openroad -no_init -no_splash -threads "$threads" -exit flow/extract.tcl \
            > "$logs/6_2_extract_pass$pass.log" 2>&1 || exit 1
    fi
    MFC_ECO_RESULTS=$results MFC_HOLD_PASS=$pass MFC_HOLD_START=$start MFC_HOLD_RESULT=$result \
        scripts/flow_budget.py "$session" openroad -no_init -no_splash -threads "$threads" -exit flow/eco_hold.tcl > "$log" 2>&1 || exit 1
    grep -E 'FLW-019[01]' "$log"
    if grep -q 'FLW-0197' "$log"; then
        echo "pass $pass: no buffer inserted"
        break
    fi
    if [ ! -s "$result.odb" ]; then
        echo "pass $pass wrote no database"
        exit 1
    fi
    # ROUTE REPAIR
    # The router's checker looks for markers between a changed net and a held
    # one, whose end-of-line rules the route did not see, and the changed nets
    # of those are routed again with keep-outs (flow/eco_route_repair.tcl).
    # Each check and each route is a session of its own. Markers left after
    # three routes stop the stage.
    keepouts=""
    for round in 1 2 3 4; do
        list=${result}_route_check_$round.txt
        MFC_ECO_RESULTS=$results MFC_REPAIR_STEP=check MFC_REPAIR_RESULT=$result MFC_REPAIR_LIST=$list \
            scripts/flow_budget.py route-check openroad -no_init -no_splash -threads "$threads" -exit flow/eco_route_repair.tcl \
            > "$logs/6_2_route_check_pass${pass}_$round.log" 2>&1 || exit 1
        grep -E 'FLW-02(50|51)' "$logs/6_2_route_check_pass${pass}_$round.log"
        grep -q 'FLW-0250' "$logs/6_2_route_check_pass${pass}_$round.log" || exit 1
        if ! grep -q '^net ' "$list"; then
            break
        fi
        if [ "$round" -eq 4 ]; then
            echo "pass $pass: markers left after three route repairs"
            exit 1
        fi
        keepouts="$keepouts $list"
        MFC_ECO_RESULTS=$results MFC_REPAIR_STEP=route MFC_REPAIR_RESULT=$result MFC_REPAIR_LIST=$list \
            MFC_REPAIR_KEEPOUTS="$keepouts" \
            scripts/flow_budget.py route-repair openroad -no_init -no_splash -threads "$threads" -exit flow/eco_route_repair.tcl \
            > "$logs/6_2_route_repair_pass${pass}_$round.log" 2>&1 || exit 1
        grep -E 'FLW-024[01]' "$logs/6_2_route_repair_pass${pass}_$round.log"
    done
    scripts/flow_budget.py wire-diff openroad -python -no_init -no_splash -exit scripts/eco_wire_diff.py "$start.odb" "$result.odb" \
        "${result}_changed_nets.txt" > "$logs/6_2_wire_diff_pass$pass.log" 2>&1
    status=$?
    tail -n 25 "$logs/6_2_wire_diff_pass$pass.log"
    [ "$status" -eq 0 ] || exit 1
    start=$result
done
if [ "$start" = "$results/6_1_clock_vt" ]; then
    echo "the first pass inserted no buffer"
fi
cp "$logs/6_2_eco_hold_pass1.log" "$logs/6_2_eco_hold.log"
cp "$start.odb" "$results/6_2_hold.odb"

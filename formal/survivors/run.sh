#!/usr/bin/env bash
# Survivor checks

# Run one check and print PASS or FAIL. A check that ends in -bad runs a
# mutant that the bench catches and passes only when that mutant fails.
set -u

check=$1
build=build/survivors
seconds=${SURVIVORS_SECONDS:-300}
here=formal/survivors
mkdir -p "$build/mutants"

for tool in sby yosys yosys-abc yices-smt2 verilator patch python3; do
    command -v "$tool" >/dev/null || { echo "$check: FAIL ($tool not found)"; exit 1; }
done

# Apply every patch to a copy of its source
apply() {
    patch -s -o - "$1" < "$here/$2.patch" > "$build/mutants/$3.sv" || { echo "$check: FAIL (patch $2 does not apply)"; exit 1; }
}

apply rtl/top/dn_query_tracker.sv mutants/dn_query_tracker dn_query_tracker
apply rtl/top/dn_query_tracker.sv mutants/dn_query_tracker_reset dn_query_tracker_reset
apply rtl/top/dn_query_tracker.sv mutants/dn_query_tracker_bad dn_query_tracker_bad
apply rtl/top/dn_load_bus.sv mutants/dn_load_bus dn_load_bus
apply rtl/top/dn_load_bus.sv mutants/dn_load_bus_bad dn_load_bus_bad
apply rtl/tile/np_sequencer.sv mutants/np_sequencer_bad np_sequencer_bad
apply rtl/tile/np_coplanar.sv mutants/np_coplanar_bad np_coplanar_bad
apply rtl/top/dn_memories.sv mutants/dn_memories dn_memories
apply rtl/top/dn_memories.sv mutants/dn_memories_bad dn_memories_bad
apply rtl/top/dn_robot_cache.sv models/dn_robot_cache_enables dn_robot_cache_enables
apply rtl/tile/np_axis.sv mutants/np_axis np_axis
apply rtl/tile/np_axis.sv mutants/np_axis_bad np_axis_bad

# Run one proof task and echo its status (PASS, FAIL, TIMEOUT or ERROR)
prove() {
    local file=$1 task=$2
    local work="$build/${file}_$task"
    echo "$check: proving $file $task" >&2
    (cd $here && timeout $((seconds + 60)) sby -f -d "../../$work" "$file.sby" "$task") > "$build/${file}_$task.log" 2>&1
    local status
    status=$(cat "$work/status" 2>/dev/null | awk '{print $1}')
    echo "${status:-ERROR}"
    if [ "${status:-}" = FAIL ] && [ -f "$work/engine_0/trace.vcd" ]; then
        python3 "$here/trace_summary.py" "$work/engine_0/trace.vcd" >&2
    fi
}

# Build the tile bench with one version of np_axis and run the pairs
simulate() {
    local variant=$1 axis=$2
    local work="$build/tile_$variant"
    local sources
    sources=$(python3 -c "import json; print(' '.join(f for f in json.load(open('designs/np_tile.json'))['files'] if not f.endswith('np_axis.sv')))")
    echo "$check: building the tile with the $variant np_axis" >&2
    mkdir -p "$work"
    verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module coplanar_tile_tb \
        -Mdir "$work/obj" -o coplanar_tile_tb $here/models/ICGx1_ASAP7_75t_L.sv $sources "$axis" \
        $here/coplanar_tile_tb.sv > "$work/build.log" 2>&1 || { echo "ERROR"; return; }
    echo "$check: running $(wc -l < "$build/coplanar_pairs.hex") pairs on the $variant tile" >&2
    timeout "$seconds" "$work/obj/coplanar_tile_tb" +pairs="$build/coplanar_pairs.hex" \
        +count="$(wc -l < "$build/coplanar_pairs.hex")" > "$work/run.log" 2>&1
    grep -E "^pairs|^mismatch" "$work/run.log" | head -5 >&2
    if grep -q "^SIM PASS" "$work/run.log"; then echo PASS; elif grep -q "^SIM FAIL" "$work/run.log"; then echo FAIL; else echo ERROR; fi
}

pairs() {
    python3 $here/coplanar_pairs.py 300 3000 > "$build/coplanar_pairs.hex" || echo "$check: FAIL (pair generator)"
}

start=$(date +%s)
results=()
case $check in
    tracker)       for t in entry0 entry1 entry2 entry3; do results+=("$(prove tracker $t)"); done ;;
    tracker-reset) for t in reset0 reset1 reset2 reset3; do results+=("$(prove tracker $t)"); done ;;
    tracker-bad)   results+=("$(prove tracker bad)") ;;
    load-bus)      results+=("$(prove load_bus survivor)" "$(prove sequencer consumer)") ;;
    load-bus-bad)  results+=("$(prove load_bus bad)" "$(prove sequencer bad)") ;;
    coplanar)      pairs; results+=("$(prove coplanar symmetry)" "$(simulate original rtl/tile/np_axis.sv)" "$(simulate survivor $build/mutants/np_axis.sv)")
                   if [ "${results[1]}${results[2]}" = PASSPASS ]; then
                       grep "^pair " "$build/tile_original/run.log" > "$build/tile_original/verdicts.txt"
                       grep "^pair " "$build/tile_survivor/run.log" > "$build/tile_survivor/verdicts.txt"
                       if cmp -s "$build/tile_original/verdicts.txt" "$build/tile_survivor/verdicts.txt"; then
                           echo "$check: original and mutant verdicts equal on $(wc -l < "$build/tile_original/verdicts.txt") pairs" >&2
                       else
                           results+=(FAIL)
                       fi
                   fi ;;
    coplanar-bad)  pairs; results+=("$(prove coplanar bad)" "$(simulate bad $build/mutants/np_axis_bad.sv)") ;;
    fetch)         results+=("$(prove fetch index0)" "$(prove fetch vertex3)") ;;
    fetch-bad)     results+=("$(prove fetch bad)") ;;
    *)             echo "$check: FAIL (unknown check)"; exit 1 ;;
esac
elapsed=$(( $(date +%s) - start ))

# Judge the statuses: a bad check must see FAIL from every part
verdict=PASS
for status in "${results[@]}"; do
    case $check in
        *-bad) [ "$status" = FAIL ] || verdict=FAIL ;;
        *)     [ "$status" = PASS ] || verdict=FAIL ;;
    esac
done
case $check in
    *-bad) [ $verdict = PASS ] && echo "$check: PASS (every part failed as it must: ${results[*]}, $elapsed s)" \
                               || echo "$check: FAIL (a part did not fail: ${results[*]}, $elapsed s)" ;;
    *)     echo "$check: $verdict (${results[*]}, $elapsed s)" ;;
esac
[ $verdict = PASS ]

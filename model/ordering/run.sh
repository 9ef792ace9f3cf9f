#!/usr/bin/env bash
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
build=${MODEL_BUILD:-$here/../../build/murphi}
limit=${MODEL_TIME_LIMIT:-900}

for tool in rumur cc timeout sed grep; do
    if ! command -v "$tool" > /dev/null; then
        echo "model: $tool not found" >&2
        exit 1
    fi
done
mkdir -p "$build" || exit 1

failures=0

# check(name, expected outcome, constant=value ...)
# The expected outcome is "pass" or the text of the error that the
# configuration must find.
check() {
    local name=$1 expected=$2
    shift 2
    local source=$build/$name.m log=$build/$name.log

    cp "$here/ordering.m" "$source" || return 1
    local setting constant value
    for setting in "$@"; do
        constant=${setting%%=*}
        value=${setting#*=}
        if ! grep -q "^  $constant: .*;" "$source"; then
            echo "$name: no constant $constant in the model"
            return 1
        fi
        sed -i "s/^  $constant: .*;/  $constant: $value;/" "$source" || return 1
    done

    # a configuration that must fail reports every error it finds, so that
    # the expected one is not hidden behind another
    local errors=1
    [ "$expected" = pass ] || errors=100
    rumur --quiet --threads 2 --deadlock-detection stuck --max-errors "$errors" \
        --output "$build/$name.c" "$source" || return 1
    cc -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread || return 1

    local start=$SECONDS status
    timeout "$limit" "$build/$name" > "$log" 2>&1
    status=$?
    local seconds=$((SECONDS - start))
    if [ "$status" -eq 124 ]; then
        echo "$name: timeout after $limit s"
        return 1
    fi

    local explored found
    explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed 's/^[[:space:]]*//')
    if grep -q 'No error found\.' "$log"; then
        found=pass
    elif grep -q 'error(s) found\.' "$log"; then
        found=$(grep -A 2 'error trace for the error' "$log" | grep -v -e 'error trace' -e '^--$' -e '^[[:space:]]*$' \
            | sed 's/^[[:space:]]*//')
        [ -n "$found" ] || found="unparsed error"
    else
        echo "$name: no outcome in $log (exit $status)"
        return 1
    fi
    if [ -z "$explored" ]; then
        echo "$name: no state count in $log"
        return 1
    fi

    if [ "$expected" = pass ]; then
        if [ "$found" != pass ] || [ "$status" -ne 0 ]; then
            echo "$name: FAIL, $found ($log)"
            return 1
        fi
    elif [[ "$found" != *"$expected"* ]]; then
        echo "$name: FAIL, expected \"$expected\", got \"$found\" ($log)"
        return 1
    else
        found=$(grep -F -m 1 "$expected" <<< "$found" | sed "s/^Assertion failed: [^ ]*: //")
    fi
    echo "$name: ok, $found, $explored (${seconds} s wall)"
}

selected=" $* "

run() {
    if [ "$selected" != "  " ] && [[ "$selected" != *" $1 "* ]]; then
        return
    fi
    check "$@" || failures=$((failures + 1))
}

small="NSLOT=2 FIFO_DEPTH=1"
none="INGRESS_RESETS=false CORE_RESETS=false ENGINE_RESETS=false"

run nominal pass $small PACE=4 $none
run ingress_reset pass $small PACE=3 CORE_RESETS=false ENGINE_RESETS=false
run core_reset pass $small PACE=3 INGRESS_RESETS=false ENGINE_RESETS=false RESET_BUDGET=1
run engine_reset pass $small PACE=3 INGRESS_RESETS=false CORE_RESETS=false
run mixed_resets pass $small PACE=2 HELD_RESETS=false

# earlier rules, which the model must still catch
run table_by_sequence "reorder table entry shared by two reports" \
    $small PACE=3 $none TABLE_BY_SEQUENCE=true
run merge_as_written "merged error hides the tag of a failed report" \
    $small PACE=4 $none MERGE_AS_WRITTEN=true ERRORS_ONLY=true QUEUE=3
run open_frame_in_receiver "result out of sequence order" \
    $small PACE=3 INGRESS_RESETS=false ENGINE_RESETS=false RESET_BUDGET=1 OPEN_FRAME_IN_RECEIVER=true
run framer_keeps_alignment "receiver idle: unexpected word" \
    $small PACE=3 INGRESS_RESETS=false ENGINE_RESETS=false RESET_BUDGET=1 FRAMER_KEEPS_ALIGNMENT=true \
    FLUSH_AT_ONCE=true
run separate_engine_flushes "table: pair list for a slot that does not wait for one" \
    $small PACE=3 INGRESS_RESETS=false CORE_RESETS=false RESET_BUDGET=1 SEPARATE_ENGINE_FLUSHES=true
run flush_at_once "frame start without a sequence number" \
    $small PACE=3 CORE_RESETS=false ENGINE_RESETS=false FLUSH_AT_ONCE=true

if [ "$failures" -ne 0 ]; then
    echo "model: $failures configuration(s) failed"
    exit 1
fi
echo "model: all configurations passed"

#!/bin/bash
# Steps of the CI test command; each prints its verdict and the run ends with a count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS  $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "FAIL  $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 15 "$log" | sed 's/^/    /'
    fi
}

# A signoff run passes when its verdict is PASS, PARTIAL or OPEN; FAIL and ERROR exit non-zero.
signoff_step() {
    local name=$1
    shift
    step "$name" signoff run "$@" --out "build/signoff/ci-$name"
}

# SIGN-OFF LOCK
step lock signoff lock

# FUNCTION
signoff_step part-function signoff/bpd_part.toml --only lock,design,bench,coverage,mutants
signoff_step top-function signoff/bpd_top.toml --only lock,design,bench,coverage,mutants

# PARTITION FLOW THROUGH GLOBAL PLACEMENT
step part-flow make ci-flow
step part-flow-bad-input make ci-flow-bad
signoff_step part-early signoff/bpd_part.toml --early build/bpd_part/4_gplace.odb

# TOP SYNTHESIS
step top-synth make top-synth
signoff_step top-early signoff/bpd_top.toml --early build/bpd_top/1_synth.v

# FLOORPLAN AND SCAN TARGETS
step targets make ci-check
step targets-bad-input make ci-check-bad

# PROJECT CHECKS ON FILE INPUTS
step checks-bad-files make check-lib-clocks-bad check-antenna-bad

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
    echo "failed steps: ${failures[*]}"
    exit 1
fi

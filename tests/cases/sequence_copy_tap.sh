#!/usr/bin/env bash
# passes when the sequence copy check fails on a top copy that taps the valid history one stage early
set -uo pipefail
cd "$(dirname "$0")/../.."

result=$(python3 scripts/sequence_copy.py --build build/own/sequence_copy_case --tap 12)
echo "$result"
grep -Eq "^test=workload: [0-9]+ cycles compared, [1-9][0-9]* mismatches" <<<"$result" &&
    grep -q "^SEQUENCE COPY FAIL" <<<"$result"

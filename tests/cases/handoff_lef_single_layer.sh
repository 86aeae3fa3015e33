#!/usr/bin/env bash
# passes when the hand-off LEF check fails on partial areas given only on the pin's own layer, and on a cut area put on a metal layer
set -uo pipefail
cd "$(dirname "$0")/../.."

tech=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
result=$(openroad -python -no_splash -threads 1 scripts/handoff_lef_check.py --tech "$tech" \
    --lef tests/cases/handoff_lef_single_layer.lef 2>&1)
status=$?
echo "$result"
[ "$status" -ne 0 ] &&
    grep -qx "handoff_case: 3 of 3 signal pins with antenna values, 1 with partial areas on every layer down to Metal1" <<<"$result" &&
    grep -qx "FAIL: handoff_case/data_in: no partial metal area on Metal1 Metal2" <<<"$result" &&
    grep -qx "FAIL: handoff_case/data_in: no partial cut area on Via1 Via2" <<<"$result" &&
    grep -qx "FAIL: handoff_case/enable: partial cut area on Metal2, which is not a cut layer" <<<"$result" &&
    grep -qx "FAIL: handoff_case/enable: no partial metal area on Metal2" <<<"$result" &&
    [ "$(grep -c '^FAIL:' <<<"$result")" -eq 4 ] &&
    grep -qx "HANDOFF LEF FAIL: 2 pins" <<<"$result"

#!/usr/bin/env bash
# passes when the hand-off LEF check fails on the one signal pin that has a partial metal area but no gate or diffusion area
set -uo pipefail
cd "$(dirname "$0")/../.."

tech=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
result=$(openroad -python -no_splash -threads 1 scripts/handoff_lef_check.py --tech "$tech" \
    --lef tests/cases/handoff_lef_no_antenna.lef 2>&1)
status=$?
echo "$result"
[ "$status" -ne 0 ] &&
    grep -qx "handoff_case: 2 of 3 signal pins with antenna values, 2 with partial areas on every layer down to Metal1" <<<"$result" &&
    grep -qx "FAIL: handoff_case/enable: signal pin without gate or diffusion area" <<<"$result" &&
    [ "$(grep -c '^FAIL:' <<<"$result")" -eq 1 ] &&
    grep -qx "HANDOFF LEF FAIL: 1 pins" <<<"$result"

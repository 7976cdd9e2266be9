#!/bin/sh
# ============================================================================
# run.sh
# Bad current density inputs must be rejected
# ============================================================================
here=$(dirname "$0")
lef=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
failed=0

# expect CSV CODE
expect() {
    python3 "$here/../../scripts/current_density.py" --lef "$lef" --def "$here/over_limit.def" "$here/$1"
    code=$?
    if [ "$code" -ne "$2" ]; then
        echo "bad input $1: exit $code, expected $2"
        failed=1
    fi
    echo
}

expect VDD.current.csv    1
expect VDD.no_current.csv 2
expect VDD.no_limit.csv   2

if [ "$failed" -ne 0 ]; then
    echo "current density bad inputs: FAIL"
    exit 1
fi
echo "current density bad inputs: PASS, all three rejected"

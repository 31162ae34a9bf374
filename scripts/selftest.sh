#!/bin/sh
# ----------------------------------------------------------------------------
# selftest.sh  own checks against their good and bad cases
# ----------------------------------------------------------------------------

cd "$(dirname "$0")/.." || exit 1

python=${PYTHON_EXE:-python3}
cases=tests/cases
work=build/checks/selftest
passed=0
failed=0

# A case counts when the check ends as expected and its last line is the
# summary of that outcome, so a crash never passes for a caught fault.
expect() {
    outcome=$1
    label=$2
    shift 2
    mkdir -p $work
    "$@" > $work/$label.log 2>&1
    code=$?
    summary=$(tail -n 1 $work/$label.log)
    case $outcome:$code:$summary in
        PASS:0:"CHECK "*" PASS "*) result=ok ;;
        FAIL:[1-9]*:"CHECK "*" FAIL "*) result=ok ;;
        *) result=wrong ;;
    esac
    if [ $result = ok ]; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
    printf '%-24s expected %-4s  %-5s  %s\n' "$label" "$outcome" "$result" "$summary"
}

# ============================================================================
# Four-state reset run
# ============================================================================

expect PASS xcheck_good    $python scripts/xcheck_reset.py --design $cases/xcheck_reset/good.json --work $work/xcheck_good
expect FAIL xcheck_bad     $python scripts/xcheck_reset.py --design $cases/xcheck_reset/bad.json --work $work/xcheck_bad
expect FAIL xcheck_missing $python scripts/xcheck_reset.py --netlist $cases/xcheck_reset/missing.v --work $work/xcheck_missing

# ============================================================================
# Scan shift
# ============================================================================

expect PASS scan_good      $python scripts/scan_shift.py --netlist $cases/scan_shift/good_chains.v \
                               --chains $cases/scan_shift/chains.txt --work $work/scan_good
expect FAIL scan_bad       $python scripts/scan_shift.py --netlist $cases/scan_shift/bad_chains.v \
                               --chains $cases/scan_shift/chains.txt --work $work/scan_bad
expect FAIL scan_report    $python scripts/scan_shift.py --netlist $cases/scan_shift/good_chains.v \
                               --chains $cases/scan_shift/bad_report.txt --work $work/scan_report

# ============================================================================
# SLVT share
# ============================================================================

expect FAIL slvt_bad       $python scripts/slvt_share.py --netlist $cases/slvt_share/bad_flavours.v
expect FAIL slvt_unread    $python scripts/slvt_share.py --netlist $cases/scan_shift/chains.txt

# ============================================================================
# Removed layers
# ============================================================================

expect FAIL gds_bad        $python scripts/gds_layers.py --gds $cases/gds_layers/bad_layers.gds.txt
expect FAIL gds_missing    $python scripts/gds_layers.py --gds $cases/gds_layers/missing.gds

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]

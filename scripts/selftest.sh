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

# ============================================================================
# Abstract LEF
# ============================================================================

# Each bad abstract holds one fault against the case's cut layer stack
lef_cases=$cases/lef_check
expect PASS lef_good       $python scripts/lef_check.py --lef $lef_cases/good.lef \
                               --pin-order $lef_cases/pin_order.txt --tech $lef_cases/tech.lef
for lef in $lef_cases/bad_*.lef; do
    label=lef_$(basename $lef .lef | sed 's/^bad_//')
    expect FAIL $label     $python scripts/lef_check.py --lef $lef \
                               --pin-order $lef_cases/pin_order.txt --tech $lef_cases/tech.lef
done
expect FAIL lef_missing    $python scripts/lef_check.py --lef $lef_cases/missing.lef \
                               --pin-order $lef_cases/pin_order.txt --tech $lef_cases/tech.lef

# ============================================================================
# Pin order
# ============================================================================

# Two lanes. A bad file without a DEF of its own is read against good.def.
pin_cases=$cases/pin_order
for order in $pin_cases/good_pin_order.txt $pin_cases/bad_*_pin_order.txt; do
    name=$(basename $order _pin_order.txt)
    def=$pin_cases/$name.def
    [ -f $def ] || def=$pin_cases/good.def
    outcome=FAIL
    [ $name = good ] && outcome=PASS
    expect $outcome pins_${name#bad_} $python scripts/pin_order_check.py --lanes 2 --pin-order $order --def $def
done
expect FAIL pins_missing   $python scripts/pin_order_check.py --lanes 2 --pin-order $pin_cases/good_pin_order.txt \
                               --def $pin_cases/missing.def

# ============================================================================
# Hand-off SDC
# ============================================================================

# A small netlist on the kit's slow cells. The good case holds shift on, so it
# passes only with the clock gate arcs mended.
handoff_cases=$cases/handoff_sdc
handoff_libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
handoff_check() {
    $python scripts/handoff_sdc.py check --sdc $1 --netlist $handoff_cases/block.v --top handoff_block \
        --liberty $handoff_libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
        --liberty $handoff_libs/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
        --liberty $handoff_libs/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
}
for sdc in $handoff_cases/good.sdc $handoff_cases/bad_*.sdc; do
    name=$(basename $sdc .sdc)
    outcome=FAIL
    [ $name = good ] && outcome=PASS
    expect $outcome handoff_${name#bad_} handoff_check $sdc
done
expect FAIL handoff_missing handoff_check $handoff_cases/missing.sdc

# ============================================================================
# Timing model
# ============================================================================

expect PASS model_good     $python scripts/timing_model_check.py --liberty "$cases/timing_model/good_{corner}.lib" \
                               --flat "$cases/timing_model/flat_{corner}.tsv" --corner SS
expect FAIL model_shifted  $python scripts/timing_model_check.py --liberty "$cases/timing_model/shifted_{corner}.lib" \
                               --flat "$cases/timing_model/flat_{corner}.tsv" --corner SS
expect FAIL model_removed  $python scripts/timing_model_check.py --liberty "$cases/timing_model/removed_{corner}.lib" \
                               --flat "$cases/timing_model/flat_{corner}.tsv" --corner SS

# ============================================================================
# Reset reach
# ============================================================================

# The raw resets with test_mode held low, in the timer on the kit's TT cells.
# Bad cases: the consensus OA222 bypass of release 1.0, the raw reset in one
# register's D logic, an unknown cell on the path, the first stage not fed.
reach_cases=$cases/reset_reach
expect PASS reach_good      $python scripts/reset_reach.py --netlist $reach_cases/good.v
expect PASS reach_good_slvt $python scripts/reset_reach.py --netlist $reach_cases/good_slvt.v
expect FAIL reach_consensus $python scripts/reset_reach.py --netlist $reach_cases/consensus.v
expect FAIL reach_direct    $python scripts/reset_reach.py --netlist $reach_cases/direct.v
expect FAIL reach_unknown   $python scripts/reset_reach.py --netlist $reach_cases/unknown.v
expect FAIL reach_no_first  $python scripts/reset_reach.py --netlist $reach_cases/no_first.v
expect FAIL reach_missing   $python scripts/reset_reach.py --netlist $reach_cases/missing.v

# ============================================================================
# Bench run on mutants
# ============================================================================

# A patch that changes no logic survives, and the check must say so; a
# folder without patches fails as well.
mutant_cases=$cases/case_mutants_survivor
expect FAIL mutants_survivor $python scripts/case_mutants.py --mutants $mutant_cases --out $work/mutants_survivor
expect FAIL mutants_none     $python scripts/case_mutants.py --mutants $cases/xcheck_reset --out $work/mutants_none

echo "selftest: $passed passed, $failed failed"
[ $failed -eq 0 ]

#!/bin/sh
# ----------------------------------------------------------------------------
# reset_rule.sh  power-up reset lengths and order in two states
# ----------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/reset_rule
design=$root/design.json
bench=
period=1.176
seeds="1 2 3 4"
runs="resets workload"
jobs=3

while [ $# -gt 0 ]; do
    case $1 in
        --work)   work=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        --bench)  bench=$2; shift 2 ;;
        --period) period=$2; shift 2 ;;
        --seeds)  seeds=$2; shift 2 ;;
        --runs)   runs=$2; shift 2 ;;
        --jobs)   jobs=$2; shift 2 ;;
        *)        echo "reset_rule.sh: unknown option $1" >&2; exit 2 ;;
    esac
done

fail() {
    echo "CHECK reset_rule FAIL $*"
    exit 1
}

if [ -z "$FLOW_HOME" ]; then
    fail "FLOW_HOME is not set"
fi

mkdir -p "$work"
rm -f "$work"/*.log "$work"/*.code

# ============================================================================
# Cases
# ============================================================================

# The bench starts its first APB access at the pclk edge after presetn
# rises (43.3 ns with the 4-cycle APB reset) and the block samples it one
# cycle later. The access reaches the core only if core_reset was low at
# 43.3 ns. The swapped case ends the core reset near 39 ns, after presetn
# rose at 34.3 ns, and the tail case near 48 ns, so that the access meets
# the core's reset state still on its way across. core_reset falls
# 1.5 clk cycles after rst_n rises.
core_cycles_for() {
    awk -v end="$1" -v period="$period" 'BEGIN { printf "%d", end / period - 1.5 + 0.5 }'
}
swapped=$(core_cycles_for 39)
tail=$(core_cycles_for 48)

# Name, rst_n cycles, presetn cycles and expectation: pass (every run
# passes), break (every run fails with the refused access) or report
# (below the minimum, the outcome is listed only)
cat > "$work/cases.txt" <<CASES
minimum   4         4  pass
swapped   $swapped  4  pass
tail      $tail     4  break
core_3    3         4  report
core_2    2         4  report
core_1    1         4  report
apb_3     4         3  report
apb_2     4         2  report
apb_1     4         1  report
CASES

# The first access of every run expects no error
refused='APB (read [0-9a-f]+|write [0-9a-f]+ = [0-9a-f]+) ended with pslverr 1'

# ============================================================================
# Sources
# ============================================================================

list=$work/files.f

python3 - "$root" "$FLOW_HOME" "$design" "$bench" > "$list" <<'PYTHON'
import json, os, sys
root, flow_home, design_path, bench = sys.argv[1:5]
design = json.load(open(design_path))
# The reset bypass of release 1.1 and later is built from INVx1 and AO22x1
for name in ["SEQ_RVT_TT_220101", "INVBUF_RVT_TT_201020", "AO_RVT_TT_201020"]:
    print(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_%s.v" % name))
for name in design["macros"]:
    print(os.path.join(root, "macros", name + ".v"))
for path in design["files"]:
    print(os.path.join(root, path))
for path in [bench] if bench else design["bench"]["files"]:
    print(os.path.abspath(os.path.join(root, path)))
PYTHON

while read -r path; do
    [ -f "$path" ] || fail "missing source $path"
done < "$list"

# A bench without the two plusargs would run every case at 4 and 4
bench_file=$(tail -n 1 "$list")
for plusarg in core_reset_cycles apb_reset_cycles; do
    grep -q "\"$plusarg=" "$bench_file" || fail "$bench_file reads no +$plusarg"
done

# ============================================================================
# Runs
# ============================================================================

# The bench reads its cases from tests/cases, so every run starts in the
# root. Each run takes one simulator thread.
cd "$root"
: > "$work/jobs.txt"
while read -r name core apb expect; do
    for run in $runs; do
        for seed in $seeds; do
            echo "$name $core $apb $run $seed" >> "$work/jobs.txt"
        done
    done
done < "$work/cases.txt"

export root list work period
xargs -P "$jobs" -L 1 sh -c '
    log=$work/$0_$3_$4.log
    code=0
    SIM_THREADS=1 "$root/tools/simulate.sh" random vouzela_fw_tb "$list" +test=$3 +period_ns=$period \
        +core_reset_cycles=$1 +apb_reset_cycles=$2 +below_minimum --two-state=random:$4 > "$log" 2>&1 || code=$?
    echo $code > "$log.code"
' < "$work/jobs.txt" || true

# ============================================================================
# Verdicts
# ============================================================================

# A run without exactly one verdict, without frames or with a crash has
# no outcome
outcome() {
    log=$1
    code=$(cat "$log.code" 2>/dev/null || echo missing)
    verdict=$(grep '^BENCH ' "$log" || true)
    frames=$(sed -n 's/^ingress \([0-9]*\) frames.*/\1/p' "$log")
    if [ "$(printf '%s\n' "$verdict" | grep -c .)" -ne 1 ]; then
        echo "NONE no single bench verdict (exit $code)"
    elif [ -z "$frames" ] || [ "$frames" -eq 0 ]; then
        echo "NONE no frames loaded"
    elif [ "$code" != 0 ]; then
        echo "NONE simulation ended with code $code"
    else
        case $verdict in
            "BENCH PASS"*) echo "PASS" ;;
            *)             echo "FAIL $(grep -m 1 '^ERROR ' "$log" | cut -c1-110)" ;;
        esac
    fi
}

printf "%-8s %6s %7s %-9s %-4s %-6s %s\n" case rst_n presetn run seed result detail
misses=
while read -r name core apb expect; do
    for run in $runs; do
        for seed in $seeds; do
            line=$(outcome "$work/${name}_${run}_${seed}.log")
            result=${line%% *}
            detail=
            [ "$result" = "$line" ] || detail=${line#* }
            case $expect:$result in
                *:NONE)     misses="$misses $name/$run/$seed:no-outcome" ;;
                pass:FAIL)  misses="$misses $name/$run/$seed:failed" ;;
                break:PASS) misses="$misses $name/$run/$seed:did-not-break" ;;
                break:FAIL)
                    printf '%s\n' "$detail" | grep -Eq "$refused" ||
                        misses="$misses $name/$run/$seed:other-error" ;;
            esac
            printf "%-8s %6s %7s %-9s %-4s %-6s %s\n" "$name" "$core" "$apb" "$run" "$seed" "$result" "$detail"
        done
    done
done < "$work/cases.txt"

count=$(wc -l < "$work/jobs.txt")
if [ -n "$misses" ]; then
    fail "$count runs at $period ns:$misses"
fi
echo "CHECK reset_rule PASS $count runs at $period ns: minimum and swapped pass, tail refused, below the minimum listed"

#!/bin/sh
# ----------------------------------------------------------------------------
# four_state.sh  bench runs in four states from a defined start
# ----------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/four_state
start=$root/tb/four_state_tb.sv
design=design.json
bare=0
runs=

while [ $# -gt 0 ]; do
    case $1 in
        --work)   work=$2; shift 2 ;;
        --design) design=$2; shift 2 ;;
        --bare) bare=1; shift ;;
        -*)     echo "four_state.sh: unknown option $1" >&2; exit 2 ;;
        *)      runs="$runs $1"; shift ;;
    esac
done
runs=${runs:-workload resets apb_traffic aging}

# ============================================================================
# Sources
# ============================================================================

if [ -z "$FLOW_HOME" ]; then
    echo "CHECK four_state FAIL FLOW_HOME is not set"
    exit 1
fi

mkdir -p "$work"
list=$work/files.f

if [ ! -f "$root/$design" ]; then
    echo "CHECK four_state FAIL missing $design"
    exit 1
fi
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/$design")

python3 - "$root" "$FLOW_HOME" "$design" > "$list" <<'PYTHON'
import json, os, sys
root, flow_home, design_file = sys.argv[1:4]
design = json.load(open(os.path.join(root, design_file)))
# The RTL of 1.1 and later instantiates kit cells in its reset bypass
for model in ("SEQ_RVT_TT_220101", "INVBUF_RVT_TT_201020", "AO_RVT_TT_201020"):
    print(os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_" + model + ".v"))
for name in design["macros"]:
    print(os.path.join(root, "macros", name + ".v"))
for path in design["files"] + design["bench"]["files"]:
    print(os.path.join(root, path))
PYTHON

# The bare run is the bench as it stands, which fails in four states
if [ $bare = 1 ]; then
    top=vouzela_fw_tb
else
    top=four_state_tb
    echo "$start" >> "$list"
fi

while read -r path; do
    if [ ! -f "$path" ]; then
        echo "CHECK four_state FAIL missing source $path"
        exit 1
    fi
done < "$list"

# ============================================================================
# Runs
# ============================================================================

# The bench reads its cases from tests/cases, so every run starts in the root
cd "$root"
failed=
printf "%-12s %-7s %s\n" run result detail

for run in $runs; do
    log=$work/$run.log
    code=0
    "$root/tools/simulate.sh" rtl $top "$list" +test=$run +period_ns=$period > "$log" 2>&1 || code=$?

    verdict=$(grep '^BENCH ' "$log" || true)
    frames=$(sed -n 's/^ingress \([0-9]*\) frames.*/\1/p' "$log")
    words=$(sed -n 's/^START table words \([0-9]*\) of \([0-9]*\).*/\1 \2/p' "$log")
    result=FAIL
    if [ $code -ne 0 ]; then
        detail="simulation ended with code $code"
    elif [ "$(printf '%s\n' "$verdict" | grep -c .)" -ne 1 ]; then
        detail="no single bench verdict"
    elif [ -z "$frames" ] || [ "$frames" -eq 0 ]; then
        detail="no frames loaded from tests/cases/$run"
    elif [ $bare = 0 ] && ! printf '%s\n' "$words" | awk '$1 > 0 && $1 == $2 { found = 1 } END { exit !found }'; then
        detail="start state not applied"
    else
        detail=$(printf '%s' "$verdict" | cut -c1-100)
        case $verdict in "BENCH PASS"*) result=PASS ;; esac
    fi
    [ $result = PASS ] || failed="$failed $run"
    printf "%-12s %-7s %s\n" "$run" $result "$detail"
done

if [ -n "$failed" ]; then
    echo "CHECK four_state FAIL" $failed
    exit 1
fi
echo "CHECK four_state PASS" $runs

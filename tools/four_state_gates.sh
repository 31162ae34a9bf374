#!/bin/sh
# ----------------------------------------------------------------------------
# four_state_gates.sh  bench runs on final netlists in four states
# ----------------------------------------------------------------------------

set -e

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/checks/four_state_gates
start=$root/tb/four_state_gates_tb.sv
releases=
bench=
netlist=
bare=0
runs=

usage() {
    echo "four_state_gates.sh: $1" >&2
    exit 2
}

while [ $# -gt 0 ]; do
    case $1 in
        --release) releases="$releases $2"; shift 2 ;;
        --bench)   bench=$2; shift 2 ;;
        --netlist) netlist=$2; shift 2 ;;
        --work)    work=$2; shift 2 ;;
        --bare)    bare=1; shift ;;
        -*)        usage "unknown option $1" ;;
        *)         runs="$runs $1"; shift ;;
    esac
done
releases=${releases:-build/eco1 build/grade_1ghz_eco1}
runs=${runs:-workload resets}

set -- $releases
if [ $# -ne 1 ] && { [ -n "$bench" ] || [ -n "$netlist" ]; }; then
    usage "--bench and --netlist need exactly one --release"
fi

fail() {
    echo "CHECK four_state_gates FAIL $*"
    exit 1
}

absolute() {
    case $1 in
        /*) echo "$1" ;;
        *)  echo "$PWD/$1" ;;
    esac
}

[ -n "$bench" ] && bench=$(absolute "$bench")
[ -n "$netlist" ] && netlist=$(absolute "$netlist")

if [ -z "$FLOW_HOME" ]; then
    fail "FLOW_HOME is not set"
fi

# ============================================================================
# Sources
# ============================================================================

# Every release gets a netlist copy on the kit's RVT models, the names header
# of its request flop and a file list. The period comes from its design.json.
for release in $releases; do
    case $release in
        /*) folder=$release ;;
        *)  folder=$root/$release ;;
    esac
    label=$(basename "$folder")
    mkdir -p "$work/$label"
    rm -f "$work/$label/period" "$work/$label/setup.err"

    if ! python3 - "$root" "$FLOW_HOME" "$folder" "$work/$label" "$netlist" "$bench" "$start" $bare <<'PYTHON'
import json, os, re, sys
root, flow_home, folder, out, netlist, bench, start, bare = sys.argv[1:9]
sys.path.insert(0, os.path.join(root, "scripts"))
from scan_shift import CheckError, kit_models, macro_models, model_ports, prepare_netlist

def stop(message):
    open(os.path.join(out, "setup.err"), "w").write(message)
    sys.exit(1)

try:
    design_path = os.path.join(folder, "design.json")
    if not os.path.isfile(design_path):
        raise CheckError("no design description %s" % design_path)
    design = json.load(open(design_path))
    netlist = netlist or os.path.join(folder, "final", design["top"] + ".v")
    files = prepare_netlist(netlist, out, flow_home) + macro_models(design_path)
    benches = [bench] if bench else [os.path.join(root, path) for path in design["bench"]["files"]]
    if bare == "0":
        benches.append(start)
    for path in benches:
        if not os.path.isfile(path):
            raise CheckError("no bench source %s" % path)
    periods = [clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"]
    if len(periods) != 1:
        raise CheckError("no single period of clk in %s" % design_path)
except CheckError as error:
    stop(str(error))

# The request flop keeps its RTL name with the register kind appended
text = open(netlist).read()
found = re.findall(r"^\s*(\w+)_ASAP7_75t_(?:R|L|SL)\s+\\(u_apb_if\.req\$\S*)\s", text, re.M)
if len(found) != 1:
    stop("%d cells of u_apb_if.req in %s" % (len(found), netlist))
master, name = found[0]
ports = model_ports(kit_models(flow_home)).get(master + "_ASAP7_75t_R", [])
if ("QN", True) not in ports or ("CLK", False) not in ports:
    stop("request flop %s is a %s, which has no QN and CLK" % (name, master))

with open(os.path.join(out, "four_state_names.svh"), "w") as handle:
    handle.write("`define FOUR_STATE_REQUEST bench.dut.\\%s \n" % name)
with open(os.path.join(out, "files.f"), "w") as handle:
    handle.write("+incdir+%s\n" % out)
    for path in files + benches:
        handle.write(os.path.abspath(path) + "\n")
with open(os.path.join(out, "period"), "w") as handle:
    handle.write("%g\n" % periods[0])
print("%s: netlist %s, request flop %s (%s), clk period %g ns"
      % (os.path.basename(folder), netlist, name, master, periods[0]))
PYTHON
    then
        fail "$label: $(cat "$work/$label/setup.err" 2>/dev/null || echo setup stopped)"
    fi
done

# ============================================================================
# Runs
# ============================================================================

# The benches read their cases relative to the root, so every run starts there
cd "$root"
failed=
passed=
printf "%-16s %-12s %-7s %-8s %s\n" release run result seconds detail

for release in $releases; do
    label=$(basename "$release")
    list=$work/$label/files.f
    period=$(cat "$work/$label/period")
    if [ $bare = 1 ]; then
        top=vouzela_fw_tb
    else
        top=four_state_gates_tb
    fi

    for run in $runs; do
        log=$work/$label/$run.log
        code=0
        begin=$(date +%s)
        "$root/tools/simulate.sh" gate $top "$list" +test=$run +period_ns=$period > "$log" 2>&1 || code=$?
        seconds=$(( $(date +%s) - begin ))

        verdict=$(grep '^BENCH ' "$log" || true)
        frames=$(sed -n 's/^ingress \([0-9]*\) frames.*/\1/p' "$log")
        words=$(sed -n 's/^START table words \([0-9]*\) of \([0-9]*\).*/\1 \2/p' "$log")
        result=FAIL
        if [ $code -ne 0 ]; then
            detail="simulation ended with code $code"
        elif [ "$(printf '%s\n' "$verdict" | grep -c .)" -ne 1 ]; then
            detail="no single bench verdict"
        elif [ -z "$frames" ] || [ "$frames" -eq 0 ]; then
            detail="no frames loaded for $run"
        elif ! printf '%s\n' "$words" | awk '$1 > 0 && $1 == $2 { found = 1 } END { exit !found }' \
             || ! grep -q '^START request register released' "$log"; then
            detail="start state not applied; $(printf '%s' "$verdict" | cut -c1-60)"
        else
            detail=$(printf '%s' "$verdict" | cut -c1-100)
            case $verdict in "BENCH PASS"*) result=PASS ;; esac
        fi
        if [ $result = PASS ]; then
            passed="$passed $label:$run"
        else
            failed="$failed $label:$run"
        fi
        printf "%-16s %-12s %-7s %-8s %s\n" "$label" "$run" $result $seconds "$detail"
    done
done

if [ -n "$failed" ]; then
    echo "CHECK four_state_gates FAIL" $failed
    exit 1
fi
echo "CHECK four_state_gates PASS" $passed

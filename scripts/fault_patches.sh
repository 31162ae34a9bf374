#!/bin/sh
# ----------------------------------------------------------------------------
# fault_patches.sh  planted bench faults of every release
# ----------------------------------------------------------------------------

# The cases and RTL of 1.1, 2.0, 2.1 and 3.0 are the copies that make builds under
# build/, so those copies must exist before the patches are written or checked.

set -e

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/tests/cases/faults
check=0
[ "${1:-}" = "--check" ] && check=1

cd "$root"
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

fail() {
    echo "CHECK fault_patches FAIL $*"
    exit 1
}

header() {
    printf 'deliberate test bug: %s\n\n' "$1"
}

# A unified diff of FILE against the copy in $scratch/changed, with a/ b/ paths
difference() {
    code=0
    diff -u --label "a/$1" --label "b/$1" "$1" "$scratch/changed" || code=$?
    [ $code -eq 1 ] || fail "no change made to $1"
}

# ============================================================================
# Faults of one release
# ============================================================================

# CONFIG, the folder of its cases and the folder of its RTL
release() {
    config=$1
    cases=$2
    rtl=$3
    folder=$scratch/$config
    mkdir -p "$folder"

    for path in "$cases/short/apb.hex" "$cases/mixed_b/egress.hex" "$cases/gaps_b/ingress.hex" \
                "$cases/mixed/apb.hex" "$cases/resets/apb.hex" "$rtl/fw_apb_if.v"; do
        [ -s "$path" ] || fail "$path is missing or empty"
    done

    # Case file missing
    {
        header "the APB program of run short is missing"
        echo "diff --git a/$cases/short/apb.hex b/$cases/short/apb.hex.missing"
        echo "similarity index 100%"
        echo "rename from $cases/short/apb.hex"
        echo "rename to $cases/short/apb.hex.missing"
    } > "$folder/missing_case_file.patch"

    # Egress expectation one frame short: the last frame line before the end mark
    awk '{ line[NR] = $0 }
         END {
             for (last = NR; last > 0 && line[last] !~ /ffffffff *$/; last--) ;
             for (frame = last - 1; frame > 0 && line[frame] ~ /^ *(\/\/|$)/; frame--) ;
             for (i = 1; i <= NR; i++) if (i != frame) print line[i]
         }' "$cases/mixed_b/egress.hex" > "$scratch/changed"
    {
        header "the expected egress of run mixed_b lacks its last frame"
        difference "$cases/mixed_b/egress.hex"
    } > "$folder/egress_short.patch"

    # Ingress program without its end record
    tail -n 1 "$cases/gaps_b/ingress.hex" | grep -q '^00000000_00 *$' || \
        fail "$cases/gaps_b/ingress.hex does not end with its end record"
    sed '$d' "$cases/gaps_b/ingress.hex" > "$scratch/changed"
    {
        header "the ingress program of run gaps_b has no end record"
        difference "$cases/gaps_b/ingress.hex"
    } > "$folder/ingress_no_end.patch"

    # Unknown bit 0 of apb_prdata on each read of COUNT[1] (0x0504)
    grep -q '^            apb_prdata <= resp_rdata;$' "$rtl/fw_apb_if.v" || \
        fail "$rtl/fw_apb_if.v has no read data load"
    sed 's/^            apb_prdata <= resp_rdata;$/            apb_prdata <= (req_addr == 16'"'"'h0504) ? {resp_rdata[31:1], 1'"'"'bx} : resp_rdata;/' \
        "$rtl/fw_apb_if.v" > "$scratch/changed"
    {
        header "bit 0 of apb_prdata is unknown on reads of COUNT[1]"
        difference "$rtl/fw_apb_if.v"
    } > "$folder/apb_read_x.patch"

    # A read that matches any data: mask 0 on the first plain read of mixed
    awk -F_ 'done || $0 !~ /_0[0-9a-f]_02 *(\/\/|$)/ || $2 == "00000000" { print; next }
             { sub(/^[0-9a-f]+_[0-9a-f]+_/, $1 "_00000000_"); print; done = 1 }' \
        "$cases/mixed/apb.hex" > "$scratch/changed"
    {
        header "the first plain read of run mixed has mask 0"
        difference "$cases/mixed/apb.hex"
    } > "$folder/read_mask_zero.patch"

    # One injected core reset of run resets left out
    awk -F_ 'done || $4 !~ /^1/ || $0 !~ /_0[0-9a-f]_0[12] *(\/\/|$)/ { print; next }
             { sub(/_1[0-9a-f][0-9a-f][0-9a-f]_/, "_0000_"); print; done = 1 }' \
        "$cases/resets/apb.hex" > "$scratch/changed"
    {
        header "the first injected core reset of run resets is left out"
        difference "$cases/resets/apb.hex"
    } > "$folder/reset_not_applied.patch"

    # apb_pready high while the APB reset is still synchronized
    grep -q '^    assign apb_pready = ready & port_reset_n;$' "$rtl/fw_apb_if.v" || \
        fail "$rtl/fw_apb_if.v has no apb_pready assignment"
    sed 's/^    assign apb_pready = ready & port_reset_n;$/    assign apb_pready = (ready | apb_reset) \& port_reset_n;/' \
        "$rtl/fw_apb_if.v" > "$scratch/changed"
    {
        header "apb_pready is high during the APB reset after presetn rises"
        difference "$rtl/fw_apb_if.v"
    } > "$folder/ready_after_reset.patch"
}

release vouzela_fw           tests/cases                          rtl
release vouzela_fw_eco1      tests/cases                          build/eco1/src/rtl
release vouzela_fw_1ghz      tests/cases                          build/grade_1ghz/src/rtl
release vouzela_fw_1ghz_eco1 build/grade_1ghz_eco1/src/tests/cases build/grade_1ghz_eco1/src/rtl
release vouzela_fw_compact   tests/cases                          build/compact/src/rtl

# ============================================================================
# Write or compare
# ============================================================================

if [ $check = 1 ]; then
    for config in vouzela_fw vouzela_fw_eco1 vouzela_fw_1ghz vouzela_fw_1ghz_eco1 vouzela_fw_compact; do
        for patch in "$scratch/$config"/*.patch; do
            name=$(basename "$patch")
            cmp -s "$patch" "$out/$config/$name" || fail "tests/cases/faults/$config/$name is not current"
        done
    done
    echo "CHECK fault_patches PASS"
else
    for config in vouzela_fw vouzela_fw_eco1 vouzela_fw_1ghz vouzela_fw_1ghz_eco1 vouzela_fw_compact; do
        mkdir -p "$out/$config"
        cp "$scratch/$config"/*.patch "$out/$config/"
    done
    echo "fault_patches: wrote tests/cases/faults"
fi

#!/bin/sh
# ----------------------------------------------------------------------------
# simulate.sh  four-state simulation for the own checks
# ----------------------------------------------------------------------------

set -e

kind=$1
top=$2
list=$3
shift 3

threads=${SIM_THREADS:-4}

# Netlists run without the cells' specify blocks, so every register starts
# unknown and no timing check fires.
case $kind in
    rtl)  timing= ;;
    gate) timing=-nospecify ;;
    *)    echo "simulate.sh: unknown kind $kind" >&2; exit 2 ;;
esac

exec poppy sim -f "$list" --top "$top" --seed 1 $timing \
    --threads "$threads" --build-threads "$threads" "$@"

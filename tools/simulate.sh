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
# unknown and no timing check fires. The kind random runs the RTL in two
# states, with every variable of the module SIM_RANDOM_MODULE (the block by
# default) starting from a random value, as the sign-off bench does.
case $kind in
    rtl)    timing= ;;
    gate)   timing=-nospecify ;;
    random) timing="--two-state=random:1 --two-state-module ${SIM_RANDOM_MODULE:-vouzela_fw}" ;;
    *)      echo "simulate.sh: unknown kind $kind" >&2; exit 2 ;;
esac

exec poppy sim -f "$list" --top "$top" --seed 1 $timing \
    --threads "$threads" --build-threads "$threads" "$@"

#!/bin/sh
# simulate.sh TOP FILE_LIST LOG [PLUSARG...]
# Four-state simulation with Poppy, timing checks and specify paths off, so
# that the kit's cell models run as zero-delay logic. Exits as Poppy does
# (1 on $error or a failed assertion).
top=$1
list=$2
log=$3
shift 3
exec ${POPPY:-poppy} sim -f "$list" --top "$top" -nospecify --timescale 1ns/1ps \
    --threads ${SIM_THREADS:-2} --build-threads ${SIM_THREADS:-2} --seed 1 "$@" > "$log" 2>&1

#!/bin/sh
parameters=""
while [ "$1" = "--param" ]; do
  parameters="$parameters -G $2"
  shift 2
done
log=$1
top=$2
shift 2

# Netlists run without delays, so specify blocks are off. Poppy starts every
# net and register at X.
exec ${SIMULATOR_EXE:-poppy} sim -nospecify --threads ${SIMULATION_THREADS:-4} \
  --top "$top" $parameters "$@" > "$log" 2>&1

#!/bin/sh
# Run a bench, of the RTL or of a netlist, in the four-state simulator from a random start of module $2, seed $1
seed=$1
module=$2
shift 2
exec poppy sim --threads 4 --build-threads 4 -nospecify --seed "$seed" --two-state=random:"$seed" --two-state-module "$module" "$@"

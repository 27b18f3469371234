#!/bin/sh
# Run a netlist bench in the four-state simulator, without cell delays
exec poppy sim --threads 4 --build-threads 4 -nospecify "$@"

#!/bin/sh
# Run a unit bench in the simulator
exec poppy sim --threads 4 --build-threads 4 --top "$@"

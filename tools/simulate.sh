#!/bin/bash
# Run one testbench from a file list

list=$1
top=$2
shift 2
exec poppy sim -nospecify --threads 2 --build-threads 2 -f "$list" --top "$top" "$@"

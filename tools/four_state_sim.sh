#!/bin/bash
# Four-state simulation of a file list

list=$1
top=$2
seed=$3
shift 3
exec poppy sim -f "$list" --top "$top" --seed "$seed" "$@"

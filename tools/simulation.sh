#!/bin/sh
set -eu

files=$1
top=$2
log=$3
shift 3

# four states, cell timing off; an error in the run exits 1
${SIMULATE:-poppy sim} -f "$files" --top "$top" --seed 1 --timescale 1ns/1ps -nospecify \
  --threads "${THREADS:-4}" "$@" > "$log" 2>&1

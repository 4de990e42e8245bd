#!/bin/sh
# usage: reset_mutants.sh BUILD PATCH...
set -u
build=$1
shift
flags="--binary --timing -Wno-fatal --timescale 1ns/1ps -j ${THREADS:-4} --x-initial unique --x-assign unique"
models="tb/models/fakeram7_256x32.sv tb/models/fakeram7_64x28.sv tb/models/ICGx1_ASAP7_75t_L.sv build/verify/models/ICGx8DC_ASAP7_75t_L.sv"
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# one bench on a patched copy of the RTL: 0 when every run passes, 1 when
# one fails, 2 when the patch or the build fails
run() {
  name=$1
  bench=$2
  patch=$3
  work=$build/$name/$bench
  rm -rf "$work"
  mkdir -p "$work/rtl"
  for file in $rtl; do
    cp "$file" "$work/$file"
  done
  if [ -n "$patch" ] && ! patch -s -d "$work" -p1 < "$patch" > "$work/patch.log" 2>&1; then
    echo "$name: patch does not apply"
    return 2
  fi
  copies=$(for file in $rtl; do printf '%s ' "$work/$file"; done)
  case $bench in
    delay)
      top=fltx_reset_delay_tb
      sources="$work/rtl/fltx_reset_delay.sv tests/unit/fltx_reset_delay_tb.sv"
      arguments="--starts seed1,ones"
      ;;
    ports)
      top=fltx_reset_ports_tb
      sources="--output-split-cfuncs 0 $models $copies tests/unit/fltx_reset_ports_tb.sv"
      arguments="--starts seed1,seed2,seed3,ones"
      ;;
    glitch)
      top=fltx_tb
      sources="$models $copies tb/fltx_tb.sv tests/unit/fltx_core_glitch.sv"
      ;;
    *)
      top=fltx_tb
      sources="$models $copies tb/fltx_tb.sv"
      arguments="--starts seed1"
      ;;
  esac
  echo "bind $top fltx_start_probe start_probe();" > "$work/start_probe.sv"
  if [ "$bench" = glitch ]; then
    echo "bind fltx_tb fltx_core_glitch core_glitch();" >> "$work/start_probe.sv"
  fi
  if ! verilator $flags $sources tests/unit/fltx_start_probe.sv "$work/start_probe.sv" \
      --top-module $top -Mdir "$work/obj" -o sim > "$work/build.log" 2>&1; then
    echo "$name: $bench build failed"
    return 2
  fi
  if [ "$bench" = ports ] || [ "$bench" = delay ]; then
    python3 tests/unit/run_starts.py --sim "$work/obj/sim" --logs "$work" --run "$bench" \
      --pass-line 'PASS' $arguments --jobs "${THREADS:-4}" > "$work/runs.txt"
  elif [ "$bench" = glitch ]; then
    # only the glitch probe's verdict counts (see the core-glitch target)
    : > "$work/runs.txt"
    for point in 5 9; do
      "$work/obj/sim" +test=workload +period_ns=0.7407 +glitch=$point > "$work/glitch_$point.log" 2>&1
      line=$(grep '^CORE GLITCH' "$work/glitch_$point.log")
      echo "${line:-FAIL no verdict}" | sed 's/^CORE GLITCH FAIL/FAIL  glitch/' >> "$work/runs.txt"
    done
    ! grep -q '^FAIL' "$work/runs.txt"
    return $?
  else
    python3 tests/unit/run_starts.py --sim "$work/obj/sim" --logs "$work" \
      --run "reset_core=+test=reset_core +period_ns=0.7407" $arguments --jobs "${THREADS:-4}" > "$work/runs.txt"
  fi
}

# each mutant on the reset delay's unit bench, the reset-ports bench, the
# top-level bench's core reset run and the core reset glitch, in that order;
# the first that fails catches it
judge() {
  name=$1
  patch=$2
  caught=""
  for bench in delay ports top glitch; do
    run "$name" "$bench" "$patch"
    case $? in
      0) ;;
      1) caught="$caught $bench"; break ;;
      *) return 2 ;;
    esac
  done
  [ -z "$caught" ] && return 0
  echo "$caught"
  return 1
}

if ! judge unchanged "" > /dev/null; then
  cat "$build"/unchanged/*/runs.txt 2>/dev/null
  echo "unchanged RTL fails the delay bench, the reset-ports bench, the core reset run or the glitch"
  exit 1
fi
echo "unchanged: passes the four benches"

status=0
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  benches=$(judge "$name" "$patch")
  result=$?
  if [ $result -eq 1 ]; then
    for bench in $benches; do
      echo "$name: caught by $bench, $(grep -m1 '^FAIL' "$build/$name/$bench/runs.txt" | cut -c50-200)"
    done
  elif [ $result -eq 0 ]; then
    echo "$name: SURVIVED"
    status=1
  else
    echo "$benches"
    status=1
  fi
done
exit $status

#!/bin/sh
# usage: handshake_mutants.sh BUILD PATCH...
set -u
build=$1
shift
flags="--binary --timing -Wno-fatal --timescale 1ns/1ps -j ${THREADS:-4} --x-initial unique --x-assign unique"
starts=seed1,seed2,seed3,seed4

# one bench on a patched copy of the RTL: 0 when every run passes, 1 when
# one fails, 2 when the patch or the build fails
run() {
  name=$1
  bench=$2
  patch=$3
  list=tests/unit/fltx_ingress_${bench}_tb.f
  work=$build/$name/$bench
  rm -rf "$work"
  mkdir -p "$work/rtl"
  for file in $(grep '^rtl/' "$list"); do
    cp "$file" "$work/$file"
  done
  if [ -n "$patch" ] && ! patch -s -d "$work" -p1 < "$patch" > "$work/patch.log" 2>&1; then
    echo "$name: patch does not apply"
    return 2
  fi
  sed "s|^rtl/|$work/rtl/|" "$list" > "$work/files.f"
  echo "bind fltx_ingress_tb fltx_start_probe start_probe();" > "$work/start_probe.sv"
  if ! verilator $flags -f "$work/files.f" tests/unit/fltx_start_probe.sv "$work/start_probe.sv" \
      --top-module fltx_ingress_tb -Mdir "$work/obj" -o sim > "$work/build.log" 2>&1; then
    echo "$name: $bench build failed"
    return 2
  fi
  python3 tests/unit/run_starts.py --sim "$work/obj/sim" --logs "$work" --run "$bench" \
    --starts "$starts" --jobs "${THREADS:-4}" > "$work/runs.txt"
}

# each mutant on the late-synchronizer bench and on the bench with the
# shortest resets; either failing catches it
judge() {
  name=$1
  patch=$2
  caught=""
  for bench in late short; do
    run "$name" "$bench" "$patch"
    case $? in
      0) ;;
      1) caught="$caught $bench" ;;
      *) return 2 ;;
    esac
  done
  [ -z "$caught" ] && return 0
  echo "$caught"
  return 1
}

# mutants that no run within the specified environment can catch, with the reason
survivors=tests/cases/mutants/survivors.txt

if ! judge unchanged "" > /dev/null; then
  cat "$build"/unchanged/*/runs.txt 2>/dev/null
  echo "unchanged RTL fails the late-synchronizer or the short-reset bench"
  exit 1
fi
echo "unchanged: passes both benches"

status=0
for patch in "$@"; do
  name=$(basename "$patch" .patch)
  benches=$(judge "$name" "$patch")
  result=$?
  listed=$(sed -n "s/^$name  *//p" "$survivors")
  if [ $result -eq 1 ] && [ -n "$listed" ]; then
    echo "$name: caught, but listed as a survivor; remove it from $survivors"
    status=1
  elif [ $result -eq 1 ]; then
    for bench in $benches; do
      echo "$name: caught by $bench, $(grep -m1 '^FAIL' "$build/$name/$bench/runs.txt" | cut -c50-200)"
    done
  elif [ $result -eq 0 ] && [ -n "$listed" ]; then
    echo "$name: SURVIVED, listed survivor: $listed"
  elif [ $result -eq 0 ]; then
    echo "$name: SURVIVED"
    status=1
  else
    echo "$benches"
    status=1
  fi
done
exit $status

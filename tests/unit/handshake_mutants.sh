#!/bin/sh
# usage: handshake_mutants.sh BUILD PATCH...
set -u
build=$1
shift
flags="--binary --timing -Wno-fatal --timescale 1ns/1ps -j ${THREADS:-4} --x-initial unique --x-assign unique"

run() {
  name=$1
  patch=$2
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work/rtl"
  for file in $(grep '^rtl/' tests/unit/fltx_ingress_late_tb.f); do
    cp "$file" "$work/$file"
  done
  if [ -n "$patch" ] && ! patch -s -d "$work" -p1 < "$patch" > "$work/patch.log" 2>&1; then
    echo "$name: patch does not apply"
    return 2
  fi
  sed "s|^rtl/|$work/rtl/|" tests/unit/fltx_ingress_late_tb.f > "$work/files.f"
  echo "bind fltx_ingress_tb fltx_start_probe start_probe();" > "$work/start_probe.sv"
  if ! verilator $flags -f "$work/files.f" tests/unit/fltx_start_probe.sv "$work/start_probe.sv" \
      --top-module fltx_ingress_tb -Mdir "$work/obj" -o sim > "$work/build.log" 2>&1; then
    echo "$name: build failed"
    return 2
  fi
  python3 tests/unit/run_starts.py --sim "$work/obj/sim" --logs "$work" --run late \
    --starts seed1,seed2,seed3 --jobs "${THREADS:-4}" > "$work/runs.txt"
}

# mutants that no run within the specified environment can catch, with the reason
survivors=tests/cases/mutants/survivors.txt

status=0
if ! run unchanged ""; then
  cat "$build/unchanged/runs.txt" 2>/dev/null
  echo "unchanged RTL fails the late-synchronizer bench"
  exit 1
fi
echo "unchanged: passes"

for patch in "$@"; do
  name=$(basename "$patch" .patch)
  run "$name" "$patch"
  result=$?
  listed=$(sed -n "s/^$name  *//p" "$survivors")
  if [ $result -eq 1 ] && [ -n "$listed" ]; then
    echo "$name: caught, but listed as a survivor; remove it from $survivors"
    status=1
  elif [ $result -eq 1 ]; then
    echo "$name: caught, $(grep -m1 '^FAIL' "$build/$name/runs.txt" | cut -c50-200)"
  elif [ $result -eq 0 ] && [ -n "$listed" ]; then
    echo "$name: SURVIVED, listed survivor: $listed"
  elif [ $result -eq 0 ]; then
    echo "$name: SURVIVED"
    status=1
  else
    status=1
  fi
done
exit $status

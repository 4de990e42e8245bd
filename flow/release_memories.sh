#!/bin/sh
set -eu

release=${1:-build/memories}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}

rm -rf "$release.new"
mkdir -p "$release.new"

for lef in "$platform"/lef/fakeram*.lef; do
  shape=$(basename "$lef" .lef)
  liberty=$platform/lib/NLDM/$shape.lib
  # the release withdraws this shape, so an instance of it stops the build
  case $shape in
    *256x64*)
      echo "$shape withdrawn" >> "$release.new/release.txt"
      continue
      ;;
  esac
  if [ ! -f "$liberty" ]; then
    echo "$shape not released: no Liberty view" >> "$release.new/release.txt"
    continue
  fi
  cp "$lef" "$liberty" "$release.new/"
  echo "$shape released" >> "$release.new/release.txt"
done

# no 256x64 view may reach the release
if ls "$release.new" | grep -q 256x64; then
  echo "release_memories: a 256x64 view reached $release" >&2
  exit 1
fi

rm -rf "$release"
mv "$release.new" "$release"

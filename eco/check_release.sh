#!/bin/sh
# Release layout comparison
set -eu
cd "$(dirname "$0")/.."

floorplan=$1
root=$2
released=${3:-eco/released.txt}

# Compare the rebuilt final DEF of each level with the released hash
status=0
for level in bpc_engine bpc_slice; do
    expected=$(awk -v floorplan="$floorplan" -v level="$level" '$1 == floorplan && $2 == level {print $3}' "$released")
    if [ -z "$expected" ]; then
        echo "release check: FAIL, $released gives no hash for $floorplan $level"
        status=1
        continue
    fi
    def=$root/$level/final.def
    if [ ! -f "$def" ]; then
        echo "release check: FAIL, $def does not exist"
        status=1
        continue
    fi
    actual=$(sha256sum "$def" | cut -d ' ' -f 1)
    if [ "$actual" != "$expected" ]; then
        echo "release check: FAIL, $def differs from the release ($actual, released $expected)"
        status=1
    else
        echo "release check: $def equals the release ($expected)"
    fi
done
if [ $status != 0 ]; then
    echo "release check: FAIL, the $floorplan layouts are not the released ones, so no ECO may start on them"
    exit 1
fi
echo "release check: PASS, $floorplan"

#!/usr/bin/env bash
# Fails when a hardened partition is instantiated with a parameter override anywhere in the RTL or benches.
set -euo pipefail
root="${1:-.}"
partitions="rot_lane|rot_buffer"

files=$(ls "$root"/rtl/*.v "$root"/tb/*.sv 2>/dev/null) || { echo "check-overrides: no sources under $root"; exit 1; }

# An instance is the partition's name at the start of a statement, not after 'module'.
hits=$(grep -nE "^[[:space:]]*($partitions)[[:space:]]*#" $files || true)
if [ -n "$hits" ]; then
    echo "check-overrides FAIL: partition instantiated with a parameter override"
    echo "$hits"
    exit 1
fi

count=$(grep -cE "^[[:space:]]*($partitions)[[:space:]]+u_" $files | awk -F: '{ sum += $NF } END { print sum }')
if [ "$count" -eq 0 ]; then
    echo "check-overrides FAIL: no partition instance found"
    exit 1
fi
echo "check-overrides PASS: $count partition instances, none with a parameter override"

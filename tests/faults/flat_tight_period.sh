#!/bin/sh
# Copy of the top SDC with clk at a shorter period, for the flat timing fault
set -e
sed "s/^set core_period 833\$/set core_period $3/" "$1" > "$2"
grep -q "^set core_period $3\$" "$2" || { echo "$1: no 'set core_period 833' line"; exit 1; }
echo "$2: clk at $3 ps"

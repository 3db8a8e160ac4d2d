#!/bin/sh
# Copies the RTL into $1 with the lane's sticky error bits no longer cleared by reset, and lists the copy in
# $1/rtl.list
set -e
out=$1
mkdir -p "$out/rtl"
cp rtl/*.sv "$out/rtl/"
sed -i 's/^      error  <= '"'"'0;$/      error  <= error;/' "$out/rtl/hos_lane_regs.sv"
grep -q '^      error  <= error;$' "$out/rtl/hos_lane_regs.sv"
ls "$out"/rtl/*.sv > "$out/rtl.list"

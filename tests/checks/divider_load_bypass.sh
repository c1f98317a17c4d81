#!/bin/sh
# deliberate test bug: the partition's divider takes div_load straight from the port, one clk_os edge ahead of the top's divider
set -e
netlist=build/flow/results/asap7/ec_line/base/6_final.v
pattern='^\( [A-Za-z0-9_]* \\u_divider/[^ ]*  (\.A\)(load),$'
test "$(grep -c "$pattern" "$netlist")" -eq 1
sed -i "s#$pattern#\1(div_load),#" "$netlist"
grep -q '^ [A-Za-z0-9_]* \\u_divider/[^ ]*  (\.A(div_load),$' "$netlist"

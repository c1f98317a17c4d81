# Gomphrena-EC line partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 55000                  # ceiling: twice the 27,500-instance estimate at 10 MACs

[limits]
ir_drop_pct = 0.8              # the partition's share of the 2% static drop per rail

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Functional mode: clk_os 1,059.84 MHz and its divide-by-2 and divide-by-4.
# Setup uncertainty is 3% of each period, hold uncertainty 10 ps.
[[timing.clock]]
name = "clk_os"
modes = ["func"]
period_ns = 0.94354
uncertainty_ns = [0.010, 0.02831]

[[timing.clock]]
name = "clk_h"
modes = ["func"]
period_ns = 1.88708
uncertainty_ns = [0.010, 0.05662]

[[timing.clock]]
name = "clk_q"
modes = ["func"]
period_ns = 3.77416
uncertainty_ns = [0.010, 0.11323]

# Scan shift: 100 MHz, dividers bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# Outline: 2:1 tall at 58% utilization of the routed partition's cells and
# taps (3,751 um2 at 8 MACs), about 58.7 x 117.5 um with the core margins
[[goal]]
figure = "die_area_um2"
max = 6900

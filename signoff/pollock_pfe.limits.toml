# Pollock-PFE sign-off limits, from the partition hand-off sheet

kind = "block"
kit = "asap7"

# Twice the planned 50,000 cells: synthesis settings alone move the count by half
cells = 100000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 1.5 }

# Clocks: setup uncertainty 3% of each period, hold uncertainty 8 ps

[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift", "capture"]
period_ns = 0.853333
uncertainty_ns = [0.008, 0.0256]

[[timing.clock]]
name = ["lclk"]
modes = ["func", "shift", "capture"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.0384]

[[timing.clock]]
name = ["rclk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = ["tclk"]
modes = ["func", "shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Ingress from the MAC, one block away, on lclk

[[timing.port]]
name = ["in_*"]
modes = ["func", "capture"]
input_ns = [0.040, 0.576]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Hand-off link to the VM cluster, which adjoins the notch, on pclk

[[timing.port]]
name = ["ho_*"]
modes = ["func", "capture"]
input_ns = [0.300, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Register port on rclk

[[timing.port]]
name = ["reg_*"]
modes = ["func", "capture"]
input_ns = [5.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Clock and reset pins

[[timing.port]]
name = ["lclk", "pclk", "rclk", "tclk", "lrst_n", "prst_n", "rrst_n"]
modes = ["func", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Scan and test pins in every mode, and every pin in scan shift, on tclk

[[timing.port]]
name = ["*"]
modes = ["func", "shift", "capture"]
input_ns = [4.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput: one beat per 1.5 pclk cycles on random payload, with no beat lost

[[goal]]
figure = "bench_pclk_per_beat"
max = 1.5

[[goal]]
figure = "bench_dropped_beats"
max = 0

# Outline frozen at RTL freeze: 48% starting utilization over the L-shaped
# core gives a die of 304.344 um by 210.060 um, notch included

[[goal]]
figure = "die_area_um2"
min = 63930
max = 63931

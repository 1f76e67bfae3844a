# cck_top: checker top level with its five partition instances

kind  = "block"
kit   = "asap7"
cells = 18000

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# West event inputs from the abutting home slices
[[timing.port]]
name     = "ev_*"
modes    = ["func"]
input_ns = [0.0, 0.35]

# East outputs to the trace buffer across the quadrant
[[timing.port]]
name      = "out_*"
modes     = ["func"]
output_ns = [0.0, 0.5]

# Scan I/O at 40% of the shift period
[[timing.port]]
name     = "scan_in*"
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name      = "scan_out*"
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[limits]
ir_drop_pct = 2.25

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Sustained throughput: eight events a cycle, each with a verdict
[[goal]]
figure = "bench_events_per_kcycle"
min    = 8000

# Fixed latency from the west pins to the east pins
[[goal]]
figure = "bench_latency_cycles"
max    = 15

# Outline from the starting utilizations (banks 52%, ingress 54%) with the
# frozen netlist: a 78.6 um ingress strip, 199.6 x 44.9 um banks, channels of
# 8.064 um and a 15.1 um east strip give 311.6 x 212.0 um, 66,050 um2
[[goal]]
figure = "die_area_um2"
max    = 66500

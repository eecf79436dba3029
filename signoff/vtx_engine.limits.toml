# Vertex engine, revision A: limits of the specification

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[timing]
max_slew_ns = 0.160
max_delay_ns = 1.0

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0395
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.005, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.005, 0.030]

# Ports
[[timing.port]]
name = "trk_*"
modes = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name = "vtx_*"
modes = ["func"]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.520]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput, strip loop and fixed latency
[[goal]]
figure = "bench_event_cycles"
max = 864

[[goal]]
figure = "bench_strip_loop_cycles"
max = 36

[[goal]]
figure = "bench_latency_cycles"
min = 1728
max = 1728

# Outline, fixed at RTL freeze: 2:1 die at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 34721.0
max = 34722.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.999
max = 2.001

kind = "block"
kit = "asap7"
cells = 100000                      # a ceiling at twice the planned 50,000 cells

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeregfile_128x64 = 1.5

[timing]
max_delay_ns = 1.176                # crossings and asynchronous inputs: one core clock period

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# PORTS
[[timing.port]]
name = ["fabric_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]

[[timing.port]]
name = ["sector_*"]
modes = ["func"]
input_ns = [0.0, 0.530]             # sector_ready, the default budget
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["credit_*"]
modes = ["func"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]            # credit_ready, the default budget

[[timing.port]]
name = ["ring_*"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.530]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT AND LATENCY
[[goal]]
figure = "bench_sector_rate"
min = 1.0

[[goal]]
figure = "bench_header_rate"
min = 2.0

[[goal]]
figure = "bench_backlog_header_rate"
min = 4.0

[[goal]]
figure = "bench_empty_queue_latency"
max = 10

# OUTLINE
# Fixed at RTL freeze from 46% utilization of the placed scan netlist at 1.3:1:
# core 214.542 x 164.160 um, die 218.862 x 168.480 um.
[[goal]]
figure = "die_area_um2"
max = 36874

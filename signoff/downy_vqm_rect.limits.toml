# DOWNY-VQM rectangular derivative sign-off limits: the specification's targets
# and technology rules at 900 MHz, the low-power bound on the workload's power,
# and the rectangular outline of the derivative.
# The implementation's own settings go in signoff/downy_vqm_rect.toml, which includes this file.

kind = "block"
kit = "asap7"

# Planned size is about 52,000 instances; the ceiling is twice that, because
# synthesis settings alone move the count by half.
cells = 104000

[limits]
ir_drop_pct = 2

# Signals on M1 to M7; M8 and M9 carry power.
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Static IR drop is judged assuming 3 mW for each SRAM macro (an estimate).
[power]
macro_mw.fakeregfile_128x64 = 3.0

# Longest bound on a clock-domain crossing or an asynchronous input: one core period.
[timing]
max_delay_ns = 1.111

# Clocks. Setup uncertainty is 3% of each period, hold uncertainty 8 ps.
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0334]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.0375]

[[timing.clock]]
name = ["core_clk", "fab_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Port budgets in functional mode, counted from the mean clock arrival at the
# registers. Every ready output has the 600 ps output budget; stat_ready has the
# enqueue's input budget and req_ready the grant's.
[[timing.port]]
name = ["enq_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["deq_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["grant_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["stat_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.6]

# Scan shift at 100 MHz: every port has 40% of the shift period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Every port in every mode: the neighbouring block's driver and load.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput with events on distinct banks, from the bench's workload run.
[[goal]]
figure = "bench_enq_per_cycle"
min = 1.0

[[goal]]
figure = "bench_deq_per_cycle"
min = 1.0

[[goal]]
figure = "bench_grant_per_fabric_cycle"
min = 1.0

# Enqueue accepted to flow-status change at the output, without contention.
[[goal]]
figure = "bench_status_latency_cycles"
max = 11

# Outline of the derivative: a rectangle 246.24 um wide and 123.12 um high
# (228 row pairs, W = 2H), sized for the 50% starting utilization with
# release 1.4's netlist and its spare cells. The figure is the die, 30,317.1 um2.
[[goal]]
figure = "die_area_um2"
min = 30316
max = 30318

# Power on the bench's workload at the typical corner, with each macro's 3 mW
# estimate added: at most 90 mW, 35% below the 139.0 mW of the 900 MHz release.
[[goal]]
figure = "power_mw"
max = 90.0

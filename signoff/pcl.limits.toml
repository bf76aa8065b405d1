# Cressida-PCL packet classifier and policer: the specification's limits
kind = "block"
kit = "ihp-sg13g2"

# Planned size, corrected at the trial synthesis with NUM_SLICES at its
# maximum of 2: about 29,000 synthesized cells (1.02 mm2 of placed cells),
# against the first estimate of about 95,000. This ceiling is twice that.
cells = 58000

[limits]
# 2% per rail at 1.25 times peak power, and signoff reads the drop at
# peak power itself, so the bar is 2% / 1.25
ir_drop_pct = 1.6

[timing]
# Longest bound on a crossing between the packet and fabric clocks, or
# on an asynchronous input: one packet clock period
max_delay_ns = 8.0

# Packet clock, 125 MHz at the slow corner
[[timing.clock]]
name = ["pkt_clk"]
modes = ["func", "mbist"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.25]

# Fabric clock, 80 MHz, asynchronous to the packet clock
[[timing.clock]]
name = ["fab_clk"]
modes = ["func", "mbist"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.4]

# Scan shift at 20 MHz on both clocks
[[timing.clock]]
name = ["pkt_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["fab_clk"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.4]

# Header from the parser, north edge
[[timing.port]]
name = ["hdr_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Verdict to the queue manager, across the die, south edge
[[timing.port]]
name = ["vd_*"]
modes = ["func", "mbist"]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Frame-data bus to the buffer manager, west edge in, east edge out
[[timing.port]]
name = ["fd_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20.0

# AHB-Lite slave on the fabric clock, south edge
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
driver = "sg13g2_buf_4"
load_ff = 20.0

# The AHB system reset (HRESETn) is an AHB-Lite input like the others
[[timing.port]]
name = ["fab_rst_n"]
modes = ["func", "mbist"]
input_ns = [0.0, 6.25]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Every port during scan shift: a fifth of the 50 ns shift period each way
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

# Test, scan and BIST ports outside shift, clocks and resets
[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# The outline at 62% utilization: 1.02 mm2 of cells over 62% is 1.64 mm2
# of core outside the SRAMs and their 8 um halos (3.82 mm2), with the core
# margins a die of about 2,990 x 1,870 um at 1.6:1. This is within the
# 7 mm2 that the outline may never exceed.
[[goal]]
figure = "die_area_um2"
max = 5600000

# One header per cycle at 125 MHz; the switch needs 83 Mpps
[[goal]]
figure = "bench_throughput_mpps"
min = 124.0

# The verdict comes at most 17 cycles after the header is accepted
[[goal]]
figure = "bench_max_latency_cycles"
max = 17

# and the latency is fixed
[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

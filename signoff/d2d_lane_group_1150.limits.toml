# speed grade of 1,150 MHz: core and PHY receive clocks at 0.869 ns, every other limit as at 1,060 MHz
kind = "block"
kit = "asap7"
cells = 48000

[timing]
max_delay_ns = 0.869

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.2

[[goal]]
figure = "bench_tx_payload_bits_per_cycle"
min = 128

[[goal]]
figure = "bench_rx_payload_bits_per_cycle"
min = 128

# outline at 50% starting utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 9100

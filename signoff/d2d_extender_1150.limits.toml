# speed grade of 1,150 MHz: core and PHY receive clocks at 0.869 ns, every other limit as at 1,060 MHz
kind = "block"
kit = "asap7"
cells = 24000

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

[[timing.port]]
name = "tile_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "phy_rx_data_*"
modes = ["func"]
input_ns = [0.0, 0.330]
against = "pin"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "phy_tx_data_*"
modes = ["func"]
output_ns = [0.0, 0.330]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "spine_*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"


[[goal]]
figure = "bench_tx_payload_bits_per_cycle"
min = 128

[[goal]]
figure = "bench_rx_payload_bits_per_cycle"
min = 128

# strip outline (1188.0 x 118.8 um), fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 141200

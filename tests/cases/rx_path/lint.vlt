// ----------------------------------------------------------------------------
// lint.vlt : lint waivers for the receive path
// ----------------------------------------------------------------------------
`verilator_config

// shared codec blocks whose unused outputs are removed in synthesis
lint_off -rule UNUSEDSIGNAL -file "*/d2d_rx_control_decode.sv" -match "*info_next*"
lint_off -rule UNUSEDSIGNAL -file "*/d2d_rx_control_decode.sv" -match "*single_error*"
lint_off -rule UNUSEDSIGNAL -file "*/d2d_rx_control_decode.sv" -match "*'info'*"
lint_off -rule UNUSEDSIGNAL -file "*/d2d_rx_control_decode.sv" -match "*'codeword'*"
lint_off -rule UNUSEDSIGNAL -file "*/d2d_rx_decode.sv" -match "*info_now*"
lint_off -rule UNUSEDSIGNAL -file "*/d2d_rx_decode.sv" -match "*_again*"

// SRAM bits 191:168 are written with their mask low
lint_off -rule UNUSEDSIGNAL -file "*/d2d_elastic_buffer.sv" -match "*'rdata'*"

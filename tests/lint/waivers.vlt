// ----------------------------------------------------------------------------
// waivers.vlt : lint waivers of the extender RTL
// ----------------------------------------------------------------------------
`verilator_config

// codec outputs that a decoder instance does not need; synthesis removes them
lint_off -rule UNUSEDSIGNAL -file "*/d2d_rx_control_decode.sv" -match "*codeword*"
lint_off -rule UNUSEDSIGNAL -file "*/d2d_rx_control_decode.sv" -match "*info*"
lint_off -rule UNUSEDSIGNAL -file "*/d2d_rx_control_decode.sv" -match "*single_error*"
lint_off -rule UNUSEDSIGNAL -file "*/d2d_rx_decode.sv" -match "*info_now*"
lint_off -rule UNUSEDSIGNAL -file "*/d2d_rx_decode.sv" -match "*_again*"

// register-file bits 191:168 carry no field
lint_off -rule UNUSEDSIGNAL -file "*/d2d_elastic_buffer.sv" -match "*rdata*"

// no top register has bits 31:24
lint_off -rule UNUSEDSIGNAL -file "*/d2d_top_regs.sv" -match "*reg_wdata*"

// the kit's cell models
lint_off -file "*/asap7sc7p5t_*"

`verilator_config
// kit cell and macro models are read as they are
lint_off -file "*/sg13g2_stdcell/verilog/*"
lint_off -file "*/sg13g2_io/verilog/*"
lint_off -file "*/sg13g2_sram/verilog/*"

// Each reset synchronizer's output also crosses to the other domain as the flush request
lint_off -rule SYNCASYNCNET -file "*rtl/cld_clk_rst.v" -match "*core_reset_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/cld_clk_rst.v" -match "*host_reset_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/cld_core.v" -match "*u_core.core_reset_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/cld_core.v" -match "*u_core.host_reset_n*"
// Reads start at even addresses, so the sequencer ignores bit 0 of a command's address
lint_off -rule UNUSEDSIGNAL -file "*rtl/cld_flash_seq.v" -match "*fcmd_address*"
// Pad supply pins are joined by the layout's global connections, not in the netlist
lint_off -rule PINMISSING -file "*rtl/cld_chip.v" -match "*pin: 'iovdd'*"
lint_off -rule PINMISSING -file "*rtl/cld_chip.v" -match "*pin: 'iovss'*"
lint_off -rule PINMISSING -file "*rtl/cld_chip.v" -match "*pin: 'vdd'*"
lint_off -rule PINMISSING -file "*rtl/cld_chip.v" -match "*pin: 'vss'*"
// The kit's pad models declare every pad pin inout, where Liberty has input pads as inputs
lint_off -rule ASSIGNIN -file "*rtl/cld_chip.v"
lint_off -rule UNUSEDSIGNAL -file "*rtl/cld_chip.v" -match "*'host_addr'*"

`verilator_config
// kit models are read for their ports only
lint_off -file "/opt/pdk/*"
lint_off -file "*/build/core/kit/*"

// Each reset synchronizer's output also crosses to the other domain as the flush request
lint_off -rule SYNCASYNCNET -file "*rtl/cld_core.v" -match "*core_reset_n*"
lint_off -rule SYNCASYNCNET -file "*rtl/cld_core.v" -match "*host_reset_n*"
// Reads start at even addresses, so the sequencer ignores bit 0 of a command's address
lint_off -rule UNUSEDSIGNAL -file "*rtl/cld_flash_seq.v" -match "*fcmd_address*"

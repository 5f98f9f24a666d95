`verilator_config
// kit models are read for their ports only
lint_off -file "/opt/pdk/*"
lint_off -file "*/build/core/kit/*"

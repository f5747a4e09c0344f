`verilator_config
lint_off -rule UNUSEDSIGNAL -file "*rtl/yapok_fe.sv" -match "*scan_in*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/fe_regs.sv" -match "*event_in*"

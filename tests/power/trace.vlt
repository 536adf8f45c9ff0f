`verilator_config
// Memory arrays stay out of the trace
tracing_off -file "*/sg13g2_sram/*"
lint_off

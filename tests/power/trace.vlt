`verilator_config
// SRAM memory arrays stay out of the trace, the macros' pins stay in
tracing_off -file "*/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
lint_off

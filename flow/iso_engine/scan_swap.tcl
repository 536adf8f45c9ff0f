# Scan flops for the top's own registers

source $::env(COMMON_FLOW)/scan.tcl
scan_swap_flops scan_en test_mode

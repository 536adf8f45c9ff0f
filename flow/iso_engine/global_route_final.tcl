# Last global route of the top, around the antenna diodes
#
# The antenna repair's own incremental routes took some nets round long
# detours: u_merge/net6238, a net of 0.23 x 0.34 mm, came out with 6.1 mm of
# guides behind an sg13g2_buf_1, 10 ns of slew, and setup fell from -0.07 to
# -6.3 ns, with jumpers or with diodes alone (top-route-10). Every net is
# routed again here, with the diodes in place, and the timing repaired on
# that route.

global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# The new route moved nets again, from -0.07 ns of setup and -0.01 ns of hold
# after the repair to -0.73 and -0.78 ns (top-route-10), so the repair runs
# once more on it. Its few new nets are routed incrementally; detailed
# routing repairs any antenna that they break.
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final_repair.rpt
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

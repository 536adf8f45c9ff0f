# Last global route of the top, around the antenna diodes
#
# The antenna repair's own incremental routes took some nets round long
# detours: u_merge/net6238, a net of 0.23 x 0.34 mm, came out with 6.1 mm of
# guides behind an sg13g2_buf_1, 10 ns of slew, and setup fell from -0.07 to
# -6.3 ns, with jumpers or with diodes alone (top-route-10). Every net is
# routed again here, with the diodes in place.

global_route -congestion_iterations 100 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc

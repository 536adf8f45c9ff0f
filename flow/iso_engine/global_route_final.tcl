# Last global route of the top, around the antenna diodes
#
# The antenna repair's own incremental routes took some nets round long
# detours: u_merge/net6238, a net of 0.23 x 0.34 mm, came out with 6.1 mm of
# guides behind an sg13g2_buf_1, 10 ns of slew, and setup fell from -0.07 to
# -6.3 ns, with jumpers or with diodes alone (top-route-10). Every net is
# routed again here, with the diodes in place.
#
# The timing is not repaired again after this route. Tried on top-route-11:
# the repair took setup from -3.19 to -0.06 ns, but the incremental route of
# its 42 new buffers took two merge nets round the crowded stage (0.65 pF
# each behind an sg13g2_nand2_1) and left -9.02 ns; an electrical repair and
# one more incremental route after that left -4.97 ns (TNS -149 ns). The
# routed database's ECO repairs what this route leaves.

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

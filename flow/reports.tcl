# ============================================================================
# reports.tcl
# Corner extraction and slack summaries of the routing stages
# ============================================================================

proc report_slack {stage} {
  global reports
  utl::teeFileBegin $reports/${stage}_summary.rpt
  report_checks -path_delay max -scenes slow -format slack_only
  report_checks -path_delay min -scenes slow -format slack_only
  report_checks -path_delay min -scenes fast -format slack_only
  report_tns
  report_design_area
  utl::teeFileEnd
  report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -format full_clock_expanded -digits 3 > $reports/${stage}_hold.rpt
}

# The extraction rules are nominal only. The slow corner takes their
# capacitance times 1.12 and the fast corner times 0.88, as the sign-off
# timing does, and each corner reads its own SPEF.
proc extract_corners {name} {
  global kit_dir
  set spef_files {}
  foreach {corner factor} {slow 1.12 fast 0.88} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit_dir/IHP_rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef $::env(FLOW_BUILD)/${name}_$corner.spef
    lappend spef_files $corner $::env(FLOW_BUILD)/${name}_$corner.spef
  }
  foreach {corner file} $spef_files {
    read_spef -corner $corner $file
  }
}

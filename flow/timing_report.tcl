# ----------------------------------------------------------------------------
# timing_report.tcl  Slack, skew and worst paths of one stage
# ----------------------------------------------------------------------------
source flow/report_setup.tcl

# ---------------------------------------------------------------- report
file mkdir build/rdo_periphery/reports
set report build/rdo_periphery/reports/${stage}_${mode}_timing.rpt
sta::redirect_file_begin $report
puts "$stage, $mode mode"
foreach corner {slow fast} {
    puts "---- $corner"
    report_check_types -scenes $corner -max_delay -min_delay -recovery -removal -min_pulse_width \
        -format slack_only -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_clock_skew -setup -scenes slow -digits 3
report_clock_skew -hold -scenes fast -digits 3
report_clock_min_period
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 5 -fields {fanout capacitance slew} -digits 3
report_checks -path_delay min -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 3
sta::redirect_file_end

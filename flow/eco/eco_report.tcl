# ----------------------------------------------------------------------------
# eco_report.tcl  Slack of a base or ECO database, one mode
# ----------------------------------------------------------------------------
set folder $::env(REPORT_DIR)
set mode   $::env(REPORT_MODE)
read_db $folder/6_final.odb
source flow/kit.tcl
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
read_spef -corner slow $folder/6_final_slow.spef
read_spef -corner fast $folder/6_final_fast.spef

set report $::env(REPORT_FILE)
sta::redirect_file_begin $report
puts "[file tail $folder], $mode mode"
foreach corner {slow fast} {
    puts "---- $corner"
    report_check_types -scenes $corner -max_delay -min_delay -format slack_only -digits 3
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -violators -max_slew -max_capacitance -max_fanout
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -scenes fast -group_path_count 3 -fields {slew cap fanout} -digits 3
sta::redirect_file_end

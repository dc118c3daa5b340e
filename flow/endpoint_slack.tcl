# ----------------------------------------------------------------------------
# endpoint_slack.tcl  Setup and hold slack of every endpoint
# ----------------------------------------------------------------------------
source flow/report_setup.tcl

# Setup at slow and hold at fast, each endpoint's worst path
set out [open $::env(REPORT_OUT) w]
foreach {side corner} {max slow min fast} {
    foreach end [sta::find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_full_name [$end pin]]
        puts $out [format "%s\t%s\t%.4f" $side $pin [sta::time_sta_ui [$end slack]]]
    }
}
close $out

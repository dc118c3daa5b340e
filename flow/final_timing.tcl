# ----------------------------------------------------------------------------
# final_timing.tcl  Routed timing of one mode at one corner
# ----------------------------------------------------------------------------
set mode    $::env(REPORT_MODE)
set corner  $::env(REPORT_CORNER)
set db      $::env(REPORT_DB)
set spef    $::env(REPORT_SPEF)
set report  $::env(REPORT_OUT)
set platform   $::env(PLATFORM_DIR)
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram       RM_IHPSG13_2P_256x16_c2_bm_bist

# Only this corner is loaded, as sign-off loads it, because a session with
# both corners mixes their clock latencies in a few places.
set libraries [dict create \
    slow [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib $sram_views/lib/${sram}_slow_1p08V_125C.lib] \
    fast [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $sram_views/lib/${sram}_fast_1p32V_m55C.lib]]
foreach library [dict get $libraries $corner] {
    read_liberty $library
}
read_db $db
read_spef $spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# ---------------------------------------------------------------- slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
file mkdir [file dirname $report]
if {![info exists ::env(REPORT_TERMINAL)]} { sta::redirect_file_begin $report }
puts [format "final timing: mode %s corner %s setup %.4f hold %.4f ns" $mode $corner $setup $hold]
puts "database $db"
puts "parasitics $spef"
report_tns -digits 4
report_clock_skew -setup -digits 4
report_clock_skew -hold -digits 4

# ---------------------------------------------------------------- hold buffers near setup paths
# Hold repair names its delay cells hold*. One that lies on a path with
# little setup slack delays that path too.
if {$corner eq "slow" && $mode eq "func"} {
    set total 0
    set near  0
    foreach cell [get_cells -quiet hold*] {
        incr total
        set pin [get_pins -of_objects $cell -filter "direction == output"]
        set slack [get_property $pin slack_max]
        if {$slack < 0.3} {
            incr near
            puts [format "hold buffer %-12s %-22s setup slack %.4f ns" [get_full_name $cell] [get_property $cell ref_name] $slack]
        }
    }
    puts "hold buffers: $total, on paths with less than 0.3 ns of setup slack: $near"
}

# ---------------------------------------------------------------- paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end -digits 4
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end -digits 4
report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 4
report_checks -path_delay min -group_path_count 3 -fields {fanout capacitance slew} -digits 4
if {![info exists ::env(REPORT_TERMINAL)]} { sta::redirect_file_end }
puts [format "final timing: mode %s corner %s setup %.4f hold %.4f ns" $mode $corner $setup $hold]

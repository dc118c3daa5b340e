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
if {[info exists ::env(REPORT_SDC)]} {
    read_sdc $::env(REPORT_SDC)
} else {
    read_sdc constraints/$mode.sdc
}

# ---------------------------------------------------------------- slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]

# ---------------------------------------------------------------- fanout
# The Liberty's count, in which an antenna diode's pin is a load, so the
# flow holds each driver to a stricter count than sign-off, which sets the
# diodes aside.
sta::redirect_string_begin
report_check_types -max_fanout -violators -verbose
set fanout_report [sta::redirect_string_end]
set fanout_over   [regexp -all -inline -line {^Pin \S+} $fanout_report]
set fanout_line   [format "final fanout: mode %s corner %s drivers over their limit %d" $mode $corner [llength $fanout_over]]

file mkdir [file dirname $report]
if {![info exists ::env(REPORT_TERMINAL)]} { sta::redirect_file_begin $report }
puts [format "final timing: mode %s corner %s setup %.4f hold %.4f ns" $mode $corner $setup $hold]
puts $fanout_line
puts -nonewline $fanout_report
puts "database $db"
puts "parasitics $spef"
report_tns -digits 4
report_clock_skew -setup -digits 4
report_clock_skew -hold -digits 4

# ---------------------------------------------------------------- clock-gating checks
# The gate's Liberty cell is latch_posedge_precontrol, whose setup_rising
# and hold_rising arcs on GATE make OpenSTA time the enable against the
# gate's own rising clock edge (next edge for setup, same edge for hold).
# Every gate must carry both checks in every mode and corner.
set gating_setup  1e30
set gating_hold   1e30
set gates_checked 0
set unchecked     {}
set gate_cells [get_cells -quiet -filter "ref_name =~ sg13g2_*lgcp*" *]
foreach cell $gate_cells {
    set pin   [get_pins -of_objects $cell -filter "name == GATE"]
    set enable_setup [get_property $pin slack_max]
    set enable_hold  [get_property $pin slack_min]
    if {abs($enable_setup) > 1e6 || abs($enable_hold) > 1e6} {
        lappend unchecked [get_full_name $cell]
        continue
    }
    incr gates_checked
    set gating_setup [expr {min($gating_setup, $enable_setup)}]
    set gating_hold  [expr {min($gating_hold, $enable_hold)}]
}
set gating_line [format "final gating: mode %s corner %s gates %d checked %d setup %.4f hold %.4f ns" \
    $mode $corner [llength $gate_cells] $gates_checked $gating_setup $gating_hold]
puts $gating_line
foreach name $unchecked {
    puts "clock gate $name has no setup or hold check on its enable"
}
if {[llength $gate_cells]} {
    report_checks -path_delay max -to [get_pins -of_objects $gate_cells -filter "name == GATE"] -digits 4
    report_checks -path_delay min -to [get_pins -of_objects $gate_cells -filter "name == GATE"] -digits 4
}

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
puts $gating_line
puts $fanout_line
if {[llength $unchecked]} {
    error "final timing: [llength $unchecked] clock gates without a check on their enable, first [lindex $unchecked 0]"
}
if {[llength $fanout_over]} {
    error "final timing: [llength $fanout_over] drivers over their fanout limit, first [lindex $fanout_over 0 1]"
}

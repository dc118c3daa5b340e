# ----------------------------------------------------------------------------
# place_report.tcl  Placement timing by path group at slow
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/3_place.odb
source flow/kit.tcl
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_corner_rc
estimate_parasitics -placement

file mkdir build/rdo_periphery/reports
set report build/rdo_periphery/reports/place_timing.rpt
set sram_cells [get_cells -filter "ref_name == $sram"]
set registers  [all_registers -cells]

proc registers_of {pattern} {
    global registers
    set found {}
    foreach cell $registers {
        if {[string match $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    return $found
}

proc report_group {title args} {
    global report
    set handle [open $report a]
    puts $handle "\n# ---------------------------------------------------------------- $title"
    close $handle
    report_checks {*}$args -path_delay max -scenes slow -group_path_count 3 \
        -fields {fanout capacitance slew} -digits 3 >> $report
}

# ---------------------------------------------------------------- summary
set handle [open $report w]
puts $handle "Placement timing, func mode, slow_1p08V_125C, estimated parasitics"
puts $handle "(the hold line below covers slow and fast)"
close $handle
sta::redirect_file_append_begin $report
report_wns -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
sta::redirect_file_end
report_check_types -violators -max_slew -max_capacitance -max_fanout -scenes slow >> $report

# ---------------------------------------------------------------- path groups
set region_registers  [registers_of {g_region*}]
set arbiter_registers [registers_of {g_region*u_arbiter*}]
set strobe_registers  [registers_of {u_strobe_manager*}]
set frame_registers   [registers_of {u_frame_builder*}]
set reset_registers   [registers_of {u_*rst_sync*}]

report_group "SRAM DOUT to read-data register" -from [get_pins -of_objects $sram_cells -filter "direction == output"]
report_group "region events to strobe manager" -from $region_registers -to $strobe_registers
set read_enables [concat [get_pins -of_objects $sram_cells -filter "name == B_REN"] \
                        [get_pins -of_objects $sram_cells -filter "name == B_MEN"]]
report_group "read enable to SRAM B_REN and B_MEN" -to $read_enables
report_group "read data to frame builder" -from $region_registers -to $frame_registers
report_group "region grant loop" -from $arbiter_registers -to $arbiter_registers
report_group "frame builder choice loop" -from $frame_registers -to $frame_registers
report_group "input ports" -from [all_inputs -no_clocks]
report_group "output ports" -to [all_outputs]
report_group "reset release" -from $reset_registers
report_group "worst clk paths" -path_group clk
report_group "worst reg_clk paths" -path_group reg_clk
report_group "worst bounded crossings" -path_group [list "path delay"]
report_group "worst overall"

# ---------------------------------------------------------------- static drop
# Placement activity is the default one and the clock is still ideal, so the
# drop is an early estimate against the 3% target.
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
utl::redirectFileBegin build/rdo_periphery/reports/place_ir.rpt
report_power -corner slow
analyze_power_grid -net VDD -corner slow
analyze_power_grid -net VSS -corner slow
utl::redirectFileEnd

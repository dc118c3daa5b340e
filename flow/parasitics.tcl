# ----------------------------------------------------------------------------
# parasitics.tcl  Parasitic corners for estimates and extraction
# ----------------------------------------------------------------------------

# The kit's extraction rules are nominal. Sign-off scales their capacitance
# by 1.12 at the slow corner and 0.88 at the fast one and keeps the
# resistance, so every estimate and extraction of the flow does the same.
set parasitic_corners {
    slow {resistance 1.0 capacitance 1.12}
    fast {resistance 1.0 capacitance 0.88}
}

# ---------------------------------------------------------------- estimates
# The platform's layer and wire values, scaled for each corner.
proc set_corner_rc {} {
    set source [open $::platform/setRC.tcl]
    set lines [split [read $source] \n]
    close $source
    dict for {corner scale} $::parasitic_corners {
        foreach line $lines {
            set line [string trim $line]
            if {$line eq "" || [string index $line 0] eq "#"} {
                continue
            }
            set command [lindex $line 0]
            if {$command ni {set_layer_rc set_wire_rc}} {
                error "parasitics: unexpected line in setRC.tcl: $line"
            }
            set arguments {}
            set words [lrange $line 1 end]
            for {set index 0} {$index < [llength $words]} {incr index} {
                set option [lindex $words $index]
                if {$option in {-signal -clock}} {
                    lappend arguments $option
                    continue
                }
                set value [lindex $words [incr index]]
                if {$option eq "-resistance"} {
                    set value [expr {$value * [dict get $scale resistance]}]
                } elseif {$option eq "-capacitance"} {
                    set value [expr {$value * [dict get $scale capacitance]}]
                } elseif {$option ni {-layer -via}} {
                    error "parasitics: unexpected option $option in setRC.tcl"
                }
                lappend arguments $option $value
            }
            $command {*}$arguments -corner $corner
        }
    }
}

# ---------------------------------------------------------------- extraction
# One extraction, written once for each corner at its scale. adjust_rc
# scales the extracted values, not the last adjusted ones.
proc write_corner_spef {prefix} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    dict for {corner scale} $::parasitic_corners {
        adjust_rc -res_factor [dict get $scale resistance] \
            -cc_factor [dict get $scale capacitance] -gndc_factor [dict get $scale capacitance]
        write_spef ${prefix}_$corner.spef
    }
}

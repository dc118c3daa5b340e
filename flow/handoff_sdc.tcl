# ----------------------------------------------------------------------------
# handoff_sdc.tcl  Hand-off constraints with clock arrivals resolved
# ----------------------------------------------------------------------------
set db_dir $::env(VIEWS_DB_DIR)
set views  $::env(VIEWS_DIR)
set mode   $::env(VIEW_MODE)

read_db $db_dir/6_final.odb
source flow/kit.tcl
read_spef -corner slow $db_dir/6_final_slow.spef
read_spef -corner fast $db_dir/6_final_fast.spef
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc

# ---------------------------------------------------------------- resolved SDC
# write_sdc resolves every variable, expression and collection, but keeps the
# reference pin of each port delay, which is replaced below.
set resolved $db_dir/views_work/${mode}_resolved.sdc
file mkdir [file dirname $resolved]
write_sdc -no_timestamp -digits 4 $resolved
set source_file [open $resolved]
set text [read $source_file]
close $source_file

# ---------------------------------------------------------------- clock arrivals
# The timer derates a reference pin's latency like any clock path and takes
# the late latency for a maximum delay and the early one for a minimum delay,
# inputs and outputs alike. Both are the mean arrival times the SDC's
# derates, checked against the pin's own earliest and latest arrival over the
# two corners. The register nearest the mean can lie a few picoseconds from
# it (3.2 ps on the ECO database), so 5 ps is allowed.
if {![regexp {set_timing_derate -early (\S+)} $text -> early_derate]
    || ![regexp {set_timing_derate -late (\S+)} $text -> late_derate]} {
    error "handoff_sdc: no single early and late derate in $resolved"
}
set arrivals {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set reference [lindex [at_mean_arrival $name] end]
    foreach corner {slow fast} {
        set mean [mean_clock_arrival $name $corner]
        dict set arrivals $name $corner min  [expr {$mean * $early_derate}]
        dict set arrivals $name $corner mean $mean
        dict set arrivals $name $corner max  [expr {$mean * $late_derate}]
        puts [format "handoff_sdc: %s %s early %.4f mean %.4f late %.4f ns" $name $corner \
            [dict get $arrivals $name $corner min] $mean [dict get $arrivals $name $corner max]]
    }
    set earliest [expr {min([dict get $arrivals $name slow min], [dict get $arrivals $name fast min])}]
    set latest   [expr {max([dict get $arrivals $name slow max], [dict get $arrivals $name fast max])}]
    set pin_earliest [sta::pin_property $reference arrival_min_rise]
    set pin_latest   [sta::pin_property $reference arrival_max_rise]
    puts [format "handoff_sdc: %s reference %s earliest %.4f latest %.4f ns" $name [get_full_name $reference] $pin_earliest $pin_latest]
    if {abs($earliest - $pin_earliest) > 0.005 || abs($latest - $pin_latest) > 0.005} {
        error "handoff_sdc: $name arrivals $earliest to $latest ns disagree with [get_full_name $reference] ($pin_earliest to $pin_latest ns)"
    }
}

# ---------------------------------------------------------------- hand-off files
set lines [split $text \n]
set pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\](.*) -reference_pin \[get_pins \{[^\}]+\}\](.*)$}
foreach corner {slow fast} {
    set target $views/rdo_periphery_${mode}_$corner.sdc
    set out [open $target.new w]
    puts $out "# [string repeat - 76]"
    puts $out "# [file tail $target]  $mode mode at the $corner corner, stand-alone"
    puts $out "# [string repeat - 76]"
    puts $out "# Written by flow/handoff_sdc.tcl from $db_dir/6_final.odb and constraints/$mode.sdc."
    puts $out "# Port delays count from the clock edge at the clock port. Each includes the"
    puts $out "# clock arrival at the registers at this corner (early, mean and late):"
    dict for {name corners} $arrivals {
        puts $out [format "#   %-10s %.4f  %.4f  %.4f ns" $name \
            [dict get $corners $corner min] [dict get $corners $corner mean] [dict get $corners $corner max]]
    }
    set moved 0
    foreach line $lines {
        if {[regexp $pattern $line -> command delay clock before after]} {
            # A delay without -max or -min is written once for each side
            if {[regexp { -(max|min)\M} "$before $after" -> side]} {
                set sides [list $side]
            } else {
                set sides {max min}
                set before " -SIDE$before"
            }
            foreach side $sides {
                set arrival [dict get $arrivals $clock $corner $side]
                set moved_delay [expr {$command eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
                set options [string map [list -SIDE -$side] $before]
                puts $out [format "%s %.4f -clock \[get_clocks {%s}\]%s%s" $command $moved_delay $clock $options $after]
                incr moved
            }
        } elseif {[string match "*-reference_pin*" $line] || [string match "*source *" $line]} {
            error "handoff_sdc: unresolved line in $resolved: $line"
        } elseif {![string match "current_design*" $line]} {
            puts $out $line
        }
    }
    close $out
    file rename -force $target.new $target
    puts "handoff_sdc: $target, $moved port delays moved"
}

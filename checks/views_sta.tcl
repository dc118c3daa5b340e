# ----------------------------------------------------------------------------
# views_sta.tcl  Liberty and SDC views read back in OpenSTA
# ----------------------------------------------------------------------------
set task $::env(CHECK_TASK)

# ---------------------------------------------------------------- Liberty
# The block's two models are read as two corners under a stub that holds
# one instance, and every output's clock-to-output is listed at both.
if {$task eq "liberty"} {
    define_corners slow fast
    read_liberty -corner slow $::env(CHECK_LIB_SLOW)
    read_liberty -corner fast $::env(CHECK_LIB_FAST)
    read_verilog $::env(CHECK_STUB)
    link_design views_stub
    create_clock -name clk     -period 7.518 [get_ports clk]
    create_clock -name reg_clk -period 50.0  [get_ports reg_clk]
    set_propagated_clock [all_clocks]
    foreach port [get_ports -filter "direction == output"] {
        foreach corner {slow fast} {
            set path [lindex [find_timing_paths -to $port -corner $corner -path_delay max -unconstrained] 0]
            if {$path eq ""} {
                puts "views-sta: output [get_full_name $port] $corner none"
                continue
            }
            set arrival [get_property [lindex [get_property $path points] end] arrival]
            puts "views-sta: output [get_full_name $port] $corner $arrival [get_name [get_property $path startpoint_clock]]"
        }
    }
}

# ---------------------------------------------------------------- SDC
# Every warning between the two markers is an object that the SDC names and
# the netlist lacks, or a command that the timer refused.
if {$task eq "sdc"} {
    foreach library $::env(CHECK_LIBS) {
        read_liberty $library
    }
    read_verilog $::env(CHECK_NETLIST)
    link_design rdo_periphery
    if {$::env(CHECK_SPEF) ne ""} {
        read_spef $::env(CHECK_SPEF)
    }
    puts "views-sta: sdc begin"
    read_sdc $::env(CHECK_SDC)
    puts "views-sta: sdc end"
    puts "views-sta: clocks [llength [all_clocks]]"
    if {$::env(CHECK_SPEF) ne ""} {
        puts "views-sta: setup [worst_slack -max]"
        puts "views-sta: hold [worst_slack -min]"
    }
}
puts "views-sta: done"

# ----------------------------------------------------------------------------
# fanout.tcl  Drivers over the fanout limit split after routing
# ----------------------------------------------------------------------------

# The Liberty counts an antenna diode's pin as a load (default_fanout_load
# 1), so the routing stage's diodes can take a driver that repair left at
# the limit of 8 over it (place14757 in run 21, 8 loads and 3 diodes). Each
# such driver gets a buffer beside it that takes the farther half of its
# loads. A diode lies beside the gate that it guards, so the two move
# together and each long wire keeps its diode. Antenna repair after the
# functional session's reroute can add diodes again (a mask register's
# buffer of 8 loads came to 11 at 585.90 um), so the shift session splits
# once more.
proc split_fanout {label} {
    sta::redirect_string_begin
    report_check_types -max_fanout -violators -verbose
    set violators [sta::redirect_string_end]
    set limits [regexp -all -inline -line {^max fanout\s+(\d+)} $violators]
    set block [ord::get_db_block]
    set index  0
    foreach {line pin_name} [regexp -all -inline -line {^Pin (\S+)} $violators] {line limit} $limits {
        set inst NULL
        if {[regexp {^(.*)/([^/]+)$} $pin_name -> inst_name term_name]} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "$label: $pin_name is not an instance pin"
        }
        set net [[$inst findITerm $term_name] getNet]
        if {[$net getSigType] eq "CLOCK"} {
            error "$label: clock net [$net getName] is over its fanout limit"
        }
        lassign [$inst getLocation] x y
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] load_x load_y
                lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm]
            }
        }
        # The farthest loads go to buffers of up to limit loads each, until the
        # driver's own loads and its buffers are within the limit. Antenna
        # repair put 13 diodes on one reset net in run 27.
        set count  [llength $loads]
        set sorted [lsort -real -decreasing -index 0 $loads]
        set taken  0
        set added  0
        while {$count - $taken + $added > $limit} {
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] ${label}_fanout_buffer_$index]
            set output [odb::dbNet_create $block ${label}_fanout_net_$index]
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            set group [lrange $sorted $taken [expr {$taken + $limit - 1}]]
            foreach load $group {
                set iterm [lindex $load 1]
                $iterm disconnect
                $iterm connect $output
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts "$label: $pin_name drove $count loads against $limit, ${label}_fanout_buffer_$index took [llength $group]"
            incr taken [llength $group]
            incr added
            incr index
        }
    }
    puts "$label: $index drivers over their fanout limit buffered"
}

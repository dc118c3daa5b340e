# ----------------------------------------------------------------------------
# repair.tcl  Setup repair without rebuffer chains
# ----------------------------------------------------------------------------

# repair_timing can string rebuffer cells one behind another on a path that
# later becomes critical: sixteen buf_1 cells in series cost 1.9 ns on the
# frame builder's region count after the tree at 585.90 um. Chains of three
# or more are removed, and a second pass repairs without new buffers. Not
# after detailed routing, where the incremental router loses the removed
# buffers' pins (GRT-0703).
proc repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -repair_tns 100
    set block [ord::get_db_block]
    set next [dict create]
    set previous [dict create]
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set loads {}
            foreach other [[$iterm getNet] getITerms] {
                if {[$other isInputSignal]} {
                    lappend loads [$other getInst]
                }
            }
            if {[llength $loads] == 1 && [string match rebuffer* [[lindex $loads 0] getName]]} {
                dict set next [$inst getName] [[lindex $loads 0] getName]
                dict set previous [[lindex $loads 0] getName] [$inst getName]
            }
        }
    }
    set names {}
    dict for {head following} $next {
        if {[dict exists $previous $head]} {
            continue
        }
        set chain [list $head]
        while {[dict exists $next [lindex $chain end]]} {
            lappend chain [dict get $next [lindex $chain end]]
        }
        if {[llength $chain] >= 3} {
            lappend names {*}$chain
        }
    }
    puts "repair: [llength $names] rebuffer cells in chains of three or more removed"
    if {[llength $names]} {
        remove_buffers {*}$names
        repair_timing -setup -setup_margin $margin -repair_tns 100 -skip_buffering
    }
}

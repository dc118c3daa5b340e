# ----------------------------------------------------------------------------
# flow_check.tcl  Constraint, macro and supply gate on a placed database
# ----------------------------------------------------------------------------
set database $::env(CHECK_DB)
set mode     $::env(MODE)
set sdc      constraints/$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
    set sdc $::env(CHECK_SDC)
}
read_db $database
source flow/kit.tcl

set failures {}

proc verdict {item problems} {
    global failures mode
    if {[llength $problems]} {
        lappend failures $item
        puts "flow-check $mode: $item FAIL"
        foreach problem [lrange $problems 0 19] {
            puts "    $problem"
        }
        if {[llength $problems] > 20} {
            puts "    ... [llength $problems] in all"
        }
    } else {
        puts "flow-check $mode: $item PASS"
    }
}

# ---------------------------------------------------------------- constraints
# Every warning while the SDC is read counts, because an object that matches
# nothing only warns in OpenSTA.
utl::redirectStringBegin
read_sdc $sdc
set text [utl::redirectStringEnd]
puts -nonewline $text
set problems {}
foreach line [split $text "\n"] {
    if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
        lappend problems $line
    }
}
verdict "sdc objects" $problems

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -loops -generated_clocks -multiple_clock
set text [utl::redirectStringEnd]
puts -nonewline $text
set problems {}
foreach line [split $text "\n"] {
    if {[string trim $line] ne ""} {
        lappend problems $line
    }
}
verdict "check_setup" $problems

# ---------------------------------------------------------------- macros
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set problems {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "$name is off the manufacturing grid at $x $y"
    }
}
if {![llength $macros]} {
    lappend problems "no macro found"
}
for {set first 0} {$first < [llength $macros]} {incr first} {
    lassign [lindex $macros $first] name x0 y0 x1 y1
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
        lassign [lindex $macros $second] other u0 v0 u1 v1
        if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
            lappend problems "$name overlaps $other"
        }
    }
}
verdict "macros" $problems

if {[catch {check_placement -verbose} message]} {
    verdict "placement" [list $message]
} else {
    verdict "placement" {}
}

# ---------------------------------------------------------------- supplies
set problems {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}
verdict "supply pins" $problems

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        verdict "grid $net" [list $message]
    } else {
        verdict "grid $net" {}
    }
}

# ---------------------------------------------------------------- legalization
# No legalization may move a cell further than five rows (18.9 um), the
# bound that the specification derives for the placement stage.
set legalization_limit 18.9
set legalization_report [file dirname $database]/reports/place_legalization.txt
if {[info exists ::env(CHECK_LEGALIZATION)]} {
    set legalization_report $::env(CHECK_LEGALIZATION)
}
set problems {}
if {[catch {open $legalization_report} channel]} {
    lappend problems "no legalization report at $legalization_report"
} else {
    set steps 0
    while {[gets $channel line] >= 0} {
        if {![regexp {^(\S+)\s+cells\s+(\d+)\s+mean\s+([0-9.]+) um\s+largest\s+([0-9.]+) um} $line -> step cells mean largest]} {
            lappend problems "unparsed line in $legalization_report: $line"
            continue
        }
        incr steps
        puts "flow-check $mode: legalization $step mean $mean um, largest $largest um"
        if {$largest > $legalization_limit} {
            lappend problems "$step legalization moved a cell $largest um, over $legalization_limit um"
        }
    }
    close $channel
    if {!$steps} {
        lappend problems "no legalization step in $legalization_report"
    }
}
verdict "legalization" $problems

# ---------------------------------------------------------------- verdict
if {[llength $failures]} {
    puts "flow-check $mode: FAIL ([join $failures {, }])"
    exit 1
}
puts "flow-check $mode: PASS"

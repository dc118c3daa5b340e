# ----------------------------------------------------------------------------
# cts.tcl  Clock trunk, fishbone taps, leaf trees and repair
# ----------------------------------------------------------------------------
read_db build/rdo_periphery/3_scan.odb
source flow/kit.tcl
read_sdc constraints/func.sdc
source flow/parasitics.tcl
set_corner_rc
source flow/fence.tcl
source flow/repair.tcl

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set central [$block findGroup central]
# The column is the fence's box that starts at the core's foot.
set fence   [lindex [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} [[$central getRegion] getBoundaries]] 0]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
              sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ---------------------------------------------------------------- geometry
set die_width     4608.0
set die_height    $::env(DIE_HEIGHT)
set region_span   576.0
set die_centre    [expr {$die_width / 2}]
set spine_y       [expr {0.75 * $die_height}]
set segment_limit 400.0

# One buffer of the hand-built tree, placed at x, y um and driving a new net.
# Inside the central column it joins the fence, and it is kept from repair so
# that the fishbone stays balanced.
proc tree_buffer {name master x y input} {
    global block dbu central
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {[in_central_fence $central $x $y]} {
        $central addInst $inst
    }
    return $output
}

# A straight run from one node to the next, with repeaters no more than
# segment_limit apart. Returns the net at the far end.
proc tree_run {name x0 y0 x1 y1 input master} {
    global segment_limit
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set steps  [expr {max(1, int(ceil($length / $segment_limit)))}]
    set net $input
    for {set step 1} {$step <= $steps} {incr step} {
        set x [expr {$x0 + ($x1 - $x0) * $step / double($steps)}]
        set y [expr {$y0 + ($y1 - $y0) * $step / double($steps)}]
        set net [tree_buffer ${name}_$step $master $x $y $net]
    }
    return $net
}

# ---------------------------------------------------------------- clock gates
# Each gate is set at the centre of the registers that it clocks, so that
# its own subtree stays short and the enable wire, which has a whole cycle,
# carries the distance instead.
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gates $inst
    }
}
foreach gate $gates {
    set sum_x 0
    set sum_y 0
    set loads 0
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
            incr loads
        }
    }
    if {!$loads} {
        error "clock gate [$gate getName] clocks no register"
    }
    $gate setLocation [expr {$sum_x / $loads}] [expr {$sum_y / $loads}]
}
join_central_fence $gates
detailed_placement -max_displacement {1000 200}
puts "clock gates: [llength $gates] set at their registers"

# ---------------------------------------------------------------- trunk
# The clk pin is at the foot of the central column next to the notch. The
# trunk climbs beside the notch to the spine height and turns to the die
# centre above the notch.
set clock_net [[$block findBTerm clk] getNet]
set pin_box   [[$block findBTerm clk] getBBox]
set pin_x     [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set sinks     [$clock_net getITerms]

set trunk [tree_buffer clock_root sg13g2_buf_16 $pin_x 4.0 $clock_net]
set trunk [tree_run clock_trunk_up $pin_x 4.0 $pin_x $spine_y $trunk sg13g2_buf_16]
set trunk [tree_run clock_trunk_across $pin_x $spine_y $die_centre $spine_y $trunk sg13g2_buf_16]

# ---------------------------------------------------------------- fishbone
# Three binary levels from the centre reach the eight region centres, every
# tap through the same number of buffers and the same wire length.
set level_nets [list [list $die_centre $trunk]]
foreach {level offset} {1 1152.0 2 576.0 3 288.0} {
    set next {}
    foreach node $level_nets {
        lassign $node x net
        foreach side {-1 1} {
            set target [expr {$x + $side * $offset}]
            set master [expr {$level == 3 ? "sg13g2_buf_8" : "sg13g2_buf_16"}]
            set end [tree_run clock_level${level}_[expr {int($target)}] $x $spine_y $target $spine_y $net $master]
            set node_net($level,[expr {int($target)}]) $end
            lappend next [list $target $end]
        }
    }
    set level_nets $next
}
set tap_net [dict create]
foreach node $level_nets {
    lassign $node x net
    dict set tap_net [expr {int($x / $region_span)}] $net
}

# The central units get their own tap, from the level-2 node above the
# central column, so that they are as deep as the regions.
set central_x [expr {([$fence xMin] + [$fence xMax]) / 2.0 / $dbu}]
set central_y [expr {[$fence yMax] / 2.0 / $dbu}]
set level2_x  [expr {$die_centre - 1152.0 + 576.0}]
set central_tap [tree_run clock_central $level2_x $spine_y $central_x $central_y $node_net(2,[expr {int($level2_x)}]) sg13g2_buf_8]

# ---------------------------------------------------------------- sinks to taps
# Central cells hang on the central tap, every other sink on the tap of the
# region span it stands in. An SRAM's clock pins go with the read-data
# registers at its pin edge. The tree builder gives the macros a shallower
# tree, about 0.7 ns early at slow, which helps the write port's 0.73 ns hold
# and the read data's setup alike.

# The capture registers of the matrix inputs hang on a tree of their own
# beside each region tap. Their 176 sinks need two levels fewer than the
# region's thousand, so they are clocked at about the mean arrival that the
# input delays count from rather than 0.13 ns after it at fast, which cost
# one hold buffer on almost every matrix input (run 08).
set capture_pattern {^g_region\[[0-7]\]\.u_region\.(column_valid|u_arbiter\.column_address)\[}
set capture_net [dict create]
dict for {key net} $tap_net {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set input [[$driver findITerm A] getNet]
    dict set capture_net $key [tree_buffer clock_capture_$key sg13g2_buf_8 \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 4 * 3.78}] $input]
}

# The clock gates of each region and of the central column hang on a tree
# of their own beside its tap as well, because a gate and its subtree add
# about two buffers to the path of its registers. The balance below then
# treats the gated registers as one more root of each span.
set gate_net [dict create]
dict for {key net} [dict merge $tap_net [dict create central $central_tap]] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set input [[$driver findITerm A] getNet]
    dict set gate_net $key [tree_buffer clock_gates_$key sg13g2_buf_8 \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu) - 4 * 3.78}] $input]
}
set counts [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    $iterm disconnect
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        if {[$inst getGroup] ne "NULL"} {
            set key central
        } else {
            lassign [$inst getLocation] x y
            set key [expr {min(7, max(0, int($x / $dbu / $region_span)))}]
        }
        $iterm connect [dict get $gate_net $key]
        set key gates_$key
    } elseif {[$inst getGroup] ne "NULL"} {
        set key central
        $iterm connect $central_tap
    } else {
        lassign [$inst getLocation] x y
        set key [expr {min(7, max(0, int($x / $dbu / $region_span)))}]
        if {[regexp $capture_pattern [string map {\\ {}} [$inst getName]]]} {
            $iterm connect [dict get $capture_net $key]
            set key capture_$key
        } else {
            $iterm connect [dict get $tap_net $key]
        }
    }
    dict incr counts $key
}
foreach key [lsort [dict keys $counts]] {
    puts "clock tap $key: [dict get $counts $key] sinks"
}

# ---------------------------------------------------------------- reg_clk delay
# In shift both clock ports carry the scan clock, so the reg_clk registers
# must see about the same latency as the clk registers, or the crossings and
# the register-port outputs miss hold. A chain of buffers at the reg_clk pin
# adds the clk trunk and fishbone delay (about 2.1 ns at slow) ahead of its
# own small tree.
set register_net  [[$block findBTerm reg_clk] getNet]
set register_box  [[$block findBTerm reg_clk] getBBox]
set register_x    [expr {([$register_box xMin] + [$register_box xMax]) / 2.0 / $dbu}]
set register_sinks [$register_net getITerms]
set delayed $register_net
for {set index 0} {$index < $::env(REG_CLOCK_DELAY_BUFFERS)} {incr index} {
    set delayed [tree_buffer clock_register_delay_$index sg13g2_buf_2 $register_x [expr {8.0 + 4.0 * $index}] $delayed]
}
foreach iterm $register_sinks {
    $iterm disconnect
    $iterm connect $delayed
}

# ---------------------------------------------------------------- leaf trees
# Leaves hold at most six sinks, below the fanout limit of 8, so that later
# flops can join them. The gated clocks of the register file and reg_clk get
# trees of their own.
set root_nets {}
foreach net [concat [dict values $tap_net] [dict values $capture_net] [dict values $gate_net] [list $central_tap]] {
    lappend root_nets [$net getName]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend root_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
lappend root_nets [$delayed getName]

foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# Net names keep their escaped brackets, so the list is passed as plain text.
clock_tree_synthesis -clk_nets [join $root_nets " "] \
    -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} \
    -root_buf sg13g2_buf_8 \
    -sink_clustering_enable \
    -sink_clustering_size 6 \
    -sink_clustering_max_diameter 60 \
    -distance_between_buffers 100 \
    -apply_ndr none \
    -dont_use_dummy_load \
    -repair_clock_nets

# ---------------------------------------------------------------- fanout
# The tree builder left branch buffers of two capture trees with 16 loads
# (run 20), over the fanout limit of 8. Each such buffer gets a twin on the
# same input, at the centre of the loads that it takes over, so that both
# stay at the same depth of the tree.
set split 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm X] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] <= 8} {
        continue
    }
    set loads [lsort -command {apply {{first second} {
        expr {[lindex [[$first getInst] getLocation] 0] - [lindex [[$second getInst] getLocation] 0]}
    }}} $loads]
    set moved [lrange $loads [expr {[llength $loads] / 2}] end]
    set sum_x 0
    set sum_y 0
    foreach iterm $moved {
        lassign [[$iterm getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set twin [tree_buffer [$inst getName]_twin [[$inst getMaster] getName] \
        [expr {$sum_x / [llength $moved] / double($dbu)}] [expr {$sum_y / [llength $moved] / double($dbu)}] \
        [[$inst findITerm A] getNet]]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $twin
    }
    incr split
}
puts "clock fanout: $split buffers split"

# ---------------------------------------------------------------- legalize
join_central_fence
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement

# ---------------------------------------------------------------- balance
# The capture trees are up to four levels shallower than their region's
# tree, so their registers were clocked up to 0.5 ns before the rest of the
# region at slow, and hold repair then delayed the grant paths behind them
# (run 15). The region taps and the central tap differ by up to 0.2 ns as
# well. Each of these roots gets buffers at its input until the mean clock
# arrival of its registers is within half a buffer of the latest root's.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

set balance_roots [dict create central $central_tap]
dict for {key net} $tap_net {
    dict set balance_roots region_$key $net
}
dict for {key net} $capture_net {
    dict set balance_roots capture_$key $net
}
dict for {key net} $gate_net {
    dict set balance_roots gates_$key $net
}

# Registers below each root, through tree buffers and clock gates
proc root_registers {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend nets [[$inst findITerm X] getNet]
            } elseif {[string match sg13g2_*lgcp_* $master]} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK" && ![[$inst getMaster] isBlock]} {
                lappend found $inst
            }
        }
    }
    return $found
}

set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
    dict set register_clock_pins [sta::sta_to_db_inst [get_cells -of_objects $pin]] $pin
}

proc root_arrival {net} {
    set total 0.0
    set count 0
    foreach inst [root_registers $net] {
        if {[dict exists $::register_clock_pins $inst]} {
            set total [expr {$total + [get_property [dict get $::register_clock_pins $inst] arrival_max_rise]}]
            incr count
        }
    }
    if {!$count} {
        error "balance: no register below [$net getName]"
    }
    return [expr {$total / $count}]
}

# A buffer at the root's input, which takes over every load of the root net
proc delay_root {name net} {
    global block dbu
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set output [tree_buffer $name sg13g2_buf_4 [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $output
}

# A buffer of the chain adds about 0.13 ns at slow. Each root's own figure
# replaces that once it has buffers, and the target stays the latest root's
# first mean, so that the chains do not chase each other.
set arrivals [dict create]
dict for {key net} $balance_roots {
    dict set arrivals $key [root_arrival $net]
}
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
set steps  [dict create]
set counts [dict create]
dict for {key net} $balance_roots {
    dict set steps $key 0.13
    dict set counts $key 0
}
for {set pass 1} {$pass <= 3} {incr pass} {
    set added [dict create]
    dict for {key net} $balance_roots {
        set gap   [expr {$target - [dict get $arrivals $key]}]
        set count [expr {max(0, int(round($gap / [dict get $steps $key])))}]
        puts [format "balance pass %d: %-10s mean %.3f ns, %.3f ns early, %d buffers" $pass $key \
            [dict get $arrivals $key] $gap $count]
        for {set index 0} {$index < $count} {incr index} {
            set net [delay_root clock_balance_${key}_${pass}_$index $net]
        }
        dict set balance_roots $key $net
        dict set added $key $count
    }
    if {[tcl::mathop::+ {*}[dict values $added]] == 0} {
        break
    }
    estimate_parasitics -placement
    dict for {key net} $balance_roots {
        set mean [root_arrival $net]
        if {[dict get $added $key]} {
            dict set steps $key [expr {max(0.05, ($mean - [dict get $arrivals $key]) / [dict get $added $key])}]
        }
        dict set arrivals $key $mean
        dict incr counts $key [dict get $added $key]
    }
}
dict for {key net} $balance_roots {
    puts [format "balance: %-10s mean %.3f ns, target %.3f ns, %d buffers" $key [dict get $arrivals $key] $target [dict get $counts $key]]
}
join_central_fence
detailed_placement -max_displacement {1000 200}
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

# ---------------------------------------------------------------- matrix input delay
# The matrix inputs may change at the mean clock arrival, which the capture
# registers now share, so each input path must carry the hold time and the
# derates itself. Hold repair put a delay cell in front of each port buffer
# (1,412 of 1,439 hold buffers in run 16). The port buffers become the same
# delay cells instead, which saves a cell and 7.3 um2 on each input. The
# smallest delay cell left 1,383 inputs short at fast in a trial.
set delay_cell [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set swapped 0
foreach bterm [$block getBTerms] {
    if {![string match mtx_valid* [$bterm getName]] && ![string match mtx_addr* [$bterm getName]]} {
        continue
    }
    foreach iterm [[$bterm getNet] getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            $inst swapMaster $delay_cell
            incr swapped
        }
    }
}
puts "matrix inputs: $swapped port buffers made delay cells"

# ---------------------------------------------------------------- timing repair
# Port budgets follow the built tree, so the constraints are read again now.
# The shift paths, which the clock gates now lie on as well, are repaired
# under their own constraints in cts_shift.tcl.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

repair_setup 0.05
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# The margin keeps the 10 ps of hold slack that sign-off must show once
# the wires are routed and extracted.
repair_timing -hold -hold_margin 0.06 -setup_margin 0.0

join_central_fence
detailed_placement -max_displacement {1000 200}
optimize_mirroring
check_placement -verbose

# global_connect skips cells marked dont_touch, so the mark comes off the
# hand-built tree before the supplies are connected.
foreach inst [$block getInsts] {
    if {[string match clock_* [$inst getName]]} {
        unset_dont_touch [get_cells [$inst getName]]
    }
}
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_design_area
write_db build/rdo_periphery/4_1_cts.odb

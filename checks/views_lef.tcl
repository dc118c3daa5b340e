# ----------------------------------------------------------------------------
# views_lef.tcl  Shapes of the LEF abstract as read by OpenROAD
# ----------------------------------------------------------------------------
read_lef $::env(CHECK_TECH_LEF)
read_lef $::env(CHECK_LEF)

set master [[ord::get_db] findMaster rdo_periphery]
if {$master eq "NULL"} {
    puts "views-lef: no macro rdo_periphery"
    exit 1
}
set micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {box} {
    global micron
    return [list [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] \
                 [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]]
}

puts "views-lef: size [expr {[$master getWidth] / double($micron)}] [expr {[$master getHeight] / double($micron)}]"
foreach mterm [$master getMTerms] {
    puts "views-lef: pin [$mterm getName] [$mterm getSigType]"
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            puts "views-lef: shape pin [$mterm getName] [[$box getTechLayer] getName] [microns $box]"
        }
    }
}
foreach box [$master getObstructions] {
    puts "views-lef: shape obs - [[$box getTechLayer] getName] [microns $box]"
}
puts "views-lef: done"

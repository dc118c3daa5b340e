# ----------------------------------------------------------------------------
# write_netlist.tcl  Netlist of a database without filler cells
# ----------------------------------------------------------------------------
read_db $::env(CHECK_DB)

# Filler and decap cells have no signal pins and only slow the simulation
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[regexp {^sg13g2_(fill|decap)_} [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
write_verilog -remove_cells $fillers $::env(CHECK_NETLIST)

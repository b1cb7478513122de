# ==============================================================================
# write_netlist.tcl    Netlist of one stage for the equivalence check
# ==============================================================================

read_db $::env(JHD_NETLIST_STAGE).odb

# Taps and end caps have no function and no timing view.
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(JHD_NETLIST_FILE)

source flow/setup.tcl
read_db $::env(NETLIST_DB)

set block [ord::get_db_block]

# ports left out of the copy that is compared in functional mode
if {[info exists ::env(NETLIST_DROP_PORTS)]} {
    set dropped 0
    foreach bterm [$block getBTerms] {
        foreach pattern $::env(NETLIST_DROP_PORTS) {
            if {[string match $pattern [$bterm getName]]} {
                # the layout keeps port nets from repair, which also refuses the disconnect in this copy
                set net [$bterm getNet]
                if {$net ne "NULL"} { $net setDoNotTouch 0 }
                $bterm disconnect
                odb::dbBTerm_destroy $bterm
                incr dropped
                break
            }
        }
    }
    puts "ports dropped: $dropped"
}

# physical-only cells carry no logic
set physical {}
foreach master [[ord::get_db] getLibs] {
    foreach cell [$master getMasters] {
        if {[string match sg13g2_fill_* [$cell getName]] || [string match sg13g2_decap_* [$cell getName]]
            || [string match sg13g2_antennanp [$cell getName]]} {
            lappend physical [$cell getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)

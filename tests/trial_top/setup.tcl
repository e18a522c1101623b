set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set out $::env(TRIAL_DIR)
set_thread_count $::env(THREADS)

read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(BLOCK_LIB_SLOW)

# the hardened block is the only instance whose master is a block
proc hardened_block {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend found $inst }
    }
    if {[llength $found] != 1} {
        error "expected one hardened block, found [llength $found]"
    }
    return [lindex $found 0]
}

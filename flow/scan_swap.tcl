source flow/settings.tcl
source flow/setup.tcl
read_db $::env(PNR_DIR)/3_pins.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]

# mux-d twins of the reset flops
set twins {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
foreach {plain scan} $twins {
    set twin($plain) [$db findMaster $scan]
}

# swap each flop; SCD stays open until the chains are stitched
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin($master) $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_en
    incr swapped
}
puts "scan flops: $swapped"
if {$swapped == 0} {
    error "no flop was swapped"
}

write_db $::env(PNR_DIR)/4_scan.odb

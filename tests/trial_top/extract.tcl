set out $::env(PARASITICS_DIR)
foreach lef $::env(TRIAL_LEFS) {
    read_lef $lef
}
read_def $::env(TRIAL_DEF)

# cut resistances as the sign-off extraction sets them
# the technology LEF gives none for Cont and the top vias
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
write_spef $out/typ_1p20V_25C.spef

# slow and fast scale the capacitance unit of the nominal extraction
foreach {corner scale} {slow_1p08V_125C 1.12 fast_1p32V_m40C 0.88} {
    exec sed "s/^\\*C_UNIT 1 /*C_UNIT $scale /" $out/typ_1p20V_25C.spef > $out/$corner.spef
    if {[catch {exec grep -q "^\\*C_UNIT $scale PF" $out/$corner.spef}]} {
        error "$out/$corner.spef: the capacitance unit is not scaled to $scale"
    }
}

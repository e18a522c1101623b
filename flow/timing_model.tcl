source flow/handoff_libraries.tcl
set_thread_count $::env(THREADS)

# one corner a session
# with several corners loaded every model takes the slow clock-to-output, which hides hold misses at the top
foreach library [corner_libraries $::env(CORNER)] {
    read_liberty $library
}
read_db $::env(LAYOUT_DB)

# the mode's constraints without the input drivers
# a model writer can count the driving cell into every arc, and the chip top would count it again
set source [open $::env(SDC)]
set kept [open $::env(MODEL_SDC) w]
foreach line [split [read $source] "\n"] {
    if {![string match "set_driving_cell*" [string trim $line]]} { puts $kept $line }
}
close $source
close $kept
read_sdc $::env(MODEL_SDC)

# the corner's sign-off parasitics, read after the loads are set
read_spef $::env(SPEF)

# the writer folds the derates of the constraints into the setup, hold, pulse width and period checks, and leaves
# the clock-to-output and clock tree arcs underated for the top to derate as any cell, so the model's constraints
# keep the derates
write_timing_model -cell_name cetu -library_name $::env(LIBRARY_NAME) $::env(LIB_OUT)

# the model's area is the outline's
# the writer gives the area of the rows, and a chip top reserves the whole die for the block
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set model [open $::env(LIB_OUT)]
set text [read $model]
close $model
if {![regsub {(cell \("cetu"\) \{\s*area : )[0-9.]+;} $text "\\1$outline;" text]} {
    error "no area of cell cetu in $::env(LIB_OUT)"
}
set model [open $::env(LIB_OUT) w]
puts -nonewline $model $text
close $model
puts "model area $outline um2"

SYNTH := gatesyn tools/synth.tcl
PNR := laypnr -no_splash -exit

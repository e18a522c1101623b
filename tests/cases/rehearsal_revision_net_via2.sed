# finding: Via2
/( u_regs\.u_metal_revision_1\.u_tie_high L_HI )/,/;$/ s/^\( *\)NEW Metal1 ( \([0-9]*\) \([0-9]*\) ) \(Via1_[A-Z]*\) ;$/\1NEW Metal1 ( \2 \3 ) \4\n\1NEW Metal2 ( \2 \3 ) Via2_YX ;/

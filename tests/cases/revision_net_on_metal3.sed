# finding: uses Metal3
/^    - u_regs\.u_metal_revision_0\.value /,/;/ s/NEW Metal2 (/NEW Metal3 (/

# finding: no net carries disabled_1
s/^ sg13g2_nor2_1 \\g_link\[1\]\.u_deframer\._1037_ / sg13g2_nand2_1 \\g_link[1].u_deframer._1037_ /

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cetu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2535840 1281420 ) ;
COMPONENTS 8 ;
    - g_link\[0\].u_queue.u_bnd_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 71520 1130220 ) N + HALO 4000 4000 4000 4000 ;
    - g_link\[0\].u_queue.u_edge_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 71520 926100 ) FS + HALO 4000 4000 4000 4000 ;
    - g_link\[1\].u_queue.u_bnd_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 884160 1130220 ) N + HALO 4000 4000 4000 4000 ;
    - g_link\[1\].u_queue.u_edge_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 884160 926100 ) FS + HALO 4000 4000 4000 4000 ;
    - g_link\[2\].u_queue.u_bnd_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 894160 11340 ) FS + HALO 4000 4000 4000 4000 ;
    - g_link\[2\].u_queue.u_edge_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 884160 215460 ) N + HALO 4000 4000 4000 4000 ;
    - g_link\[3\].u_queue.u_bnd_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 71520 11340 ) FS + HALO 4000 4000 4000 4000 ;
    - g_link\[3\].u_queue.u_edge_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 71520 215460 ) N + HALO 4000 4000 4000 4000 ;
END COMPONENTS
END DESIGN

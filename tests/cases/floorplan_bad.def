VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN parrotlet_hdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2227200 1391040 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4598 BY 1 STEP 480 0 ;
ROW ROW_361 CoreSite 10080 1375920 FS DO 4598 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_line_window.g_bank\[0\].u_x.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 85920 593460 ) W + HALO 10000 10000 10000 10000 ;
    - u_line_window.g_bank\[1\].u_x.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 427200 593460 ) W + HALO 10000 10000 10000 10000 ;
    - u_line_window.g_bank\[0\].u_z.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 638400 593460 ) W + HALO 10000 10000 10000 10000 ;
    - u_line_window.g_bank\[1\].u_z.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 979680 593460 ) FW + HALO 10000 10000 10000 10000 ;
    - u_line_window.g_bank\[0\].u_y.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1190880 1186920 ) N + HALO 10000 10000 10000 10000 ;
    - u_line_window.g_bank\[1\].u_y.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1532160 593460 ) FW + HALO 10000 10000 10000 10000 ;
    - u_level_memory.u_sram.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 1800480 1186920 ) S ;
    - u_frame_ctrl.frame_active_reg sg13g2_dfrbp_1 + PLACED ( 600000 200340 ) N ;
    - u_regbank.enable_reg sg13g2_sdfrbp_1 + PLACED ( 90240 200340 ) N ;
    - u_lane_logic sg13g2_nand2_1 + PLACED ( 283200 585900 ) N ;
END COMPONENTS
PINS 4 ;
    - pix_in_tdata[0] + NET pix_in_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 39840 1390540 ) S ;
    - pix_in_tdata[1] + NET pix_in_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -500 ) ( 100 500 )
        + FIXED ( 51840 500 ) N ;
    - axil_awvalid + NET axil_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 2226700 39900 ) N ;
    - state_out_tvalid + NET state_out_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -500 -100 ) ( 500 100 )
        + FIXED ( 500 80220 ) N ;
END PINS
END DESIGN

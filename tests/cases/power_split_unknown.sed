s/u_frame_ctrl\.pix_marker_error\$_DFF_P_/u_debug.pix_marker_error$_DFF_P_/g

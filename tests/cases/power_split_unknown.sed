s/u_frame_ctrl\.pix_marker_error\$/u_debug.pix_marker_error$/g

s/^\(u_regbank\.read_ready\$_DFF_P_\t[^\t]*\t\)[^\t]*/\1n\/a/

s/^\(u_regbank\.read_ready\$[^\t]*\t[^\t]*\t\)[^\t]*/\1n\/a/

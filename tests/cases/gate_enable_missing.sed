/u_regbank\.u_read_gate\.u_cell\/GATE/d

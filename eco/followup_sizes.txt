# New cells of the layout ECO sized up by eco/followup.tcl: cell, new master, and the reason
eco_backoff/sums.add_double.u11 sky130_fd_sc_hd__xor2_2  # ECO sign-off 3: 1.057 ns at ss on its X net (xor2_1), limit 1.0

# Test edit of the ECO route on the slice, never a design change: the D pin
# of s2_touch moves to the output of an inverter 16 um away.
disconnect_pin {u_lookup.s2_touch$_SDFF_PP0_} D
connect_pin {u_lookup.s2_touch$_SDFF_PP0_} D _06142_

# Test edit of the ECO route on the top, never a design change: the two
# logic loads of access_addr[8] move to access_addr[14], 4 um west of it in
# the register band. The scan input stays, so the chain is unchanged.
foreach load {{_69008_ A} {_51256_ A2}} {
  disconnect_pin {*}$load
  connect_pin {*}$load _00946_
}

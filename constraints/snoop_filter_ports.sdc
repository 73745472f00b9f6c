# Top ports by clock and interface

# Home-agent ports
set home_inputs [get_ports {req*_valid req*_addr* req*_core* req*_op* rsp*_ready}]
set home_outputs [get_ports {req*_ready rsp*_valid rsp*_mask* rsp*_hit rsp*_addr* rsp*_core* rsp*_op*}]

# Scan chain 0 holds the register port's own flops and shifts on cfg_clk,
# every other chain on clk.
set register_scan_input [get_ports {scan_in[0]}]
set register_scan_output [get_ports {scan_out[0]}]
set scan_inputs [get_ports scan_en]
set scan_outputs {}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_full_name $port]
  if {$name eq "scan_in\[0\]" || $name eq "scan_out\[0\]"} continue
  if {[string match scan_in* $name]} {
    lappend scan_inputs $port
  } else {
    lappend scan_outputs $port
  }
}

# Back-invalidation port
set binv_inputs [get_ports binv_ready]
set binv_outputs [get_ports {binv_valid binv_addr* binv_mask*}]

# Register port on cfg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata* reg_error}]

# scan_mode is static within each mode. With the registers' clear and set arcs in the timing graph
# its change would otherwise be timed on from every register that the reset synchronizers clear.
set_false_path -from [get_ports scan_mode] -through [all_registers -output_pins]

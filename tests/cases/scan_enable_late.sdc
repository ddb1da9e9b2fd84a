# the partition's shift constraints with scan enable arriving 49.0 ns into the 50 ns cycle
source constraints/sfe_port_shift.sdc
set_input_delay {*}$outside -max 49.0 [get_ports scan_en]

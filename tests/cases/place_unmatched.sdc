# Fault: a constraint on a port that does not exist
set_false_path -to [get_ports no_such_port]

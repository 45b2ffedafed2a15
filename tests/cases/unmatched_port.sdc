# ==============================================================
# unmatched_port.sdc  functional SDC with a name that matches nothing
# ==============================================================

source constraints/mce_port_func.sdc

# deliberate fault: no such port
set_false_path -from [get_ports no_such_port]

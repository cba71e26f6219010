# registers whose next state release 1.1 changes, as regular expressions on the netlist's names
# saturating event counters
^u_config\.g_counter\[[0-7]\]\.count_q\[\d+\]\$
# the response register's bits that the new ID changes
^u_config\.xfer_rdata\[[01]\]\$

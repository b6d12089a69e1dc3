# repair_design leaves nets under set_case_analysis alone (RSZ-9702) unless -case_ports is given.
set ::scan_enable_repair -case_ports

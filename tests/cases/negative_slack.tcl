set setup_wns_ps -12.0
set setup_tns_ps -40.0
set hold_wns_ps 3.0

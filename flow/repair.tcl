# setup repair after buffering, so that placed timing counts the real cells
estimate_parasitics -placement
repair_timing_helper -setup
report_tns
report_wns

# supplies of the buffers added by repair
global_connect

source flow/settings.tcl
read_stage 7_scan_stitch

estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 2.0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 2.0 TIEHIx1_ASAP7_75t_L/H

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns

save_stage 8_detail_place

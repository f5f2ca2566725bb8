source flow/common.tcl
read_stage 4_scan.odb
read_constraints

# Timing-driven placement took the placed worst slack from -150 to -100 ps and the total from
# -147 to -28 ns on the same netlist, for three more minutes.
global_placement -density $place_density -pad_left 1 -pad_right 1 -timing_driven

# Global placement lets cells into the keep-out, so the stage ends legal. Chains are then
# stitched by the final places.
detailed_placement
check_placement
global_connect
check_supplies

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_stage 5_1_global_place.odb

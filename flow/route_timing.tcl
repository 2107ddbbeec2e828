# Stage figures of the hold stage's layout, on the open timer's extraction
source flow/common.tcl
source flow/corners.tcl
load_corner_stage 5_3_hold
read_spef $build/5_3_hold.spef
report_corner_stage 5_3_hold

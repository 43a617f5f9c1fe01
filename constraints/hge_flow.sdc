# Constraints for placement, clock tree and routing, not for hand-off.
# The functional constraints with scan_en left free. Held constant, the scan-enable net was
# left out of repair_design (4,084 pins with no buffer tree) and the shift paths out of hold
# repair. Sign-off holds scan_en by case analysis in each mode, in the functional and shift
# constraints.
source constraints/hge_func.sdc
unset_case_analysis [get_ports scan_en]

# scan_en gets no input delay, so no path starts at it: it is static in functional mode and
# changes only between shift and capture, and no sign-off mode times it. Given the request
# ports' 450 ps, its tree of 4,084 pins (about 700 ps of buffers across the die) failed
# setup by 281 ps on 2,321 scan-enable pins after the clock tree, and repair worked on those
# in place of the functional paths.

# Clock slew
# Sign-off's clock slew limit is 60 ps. The tree is repaired to 40 ps on estimated wires,
# since routed leaf nets on M2 and M3 read about 1.3 times the estimate: 45 ps here gave
# 58.8 ps at TT at sign-off.
set_max_transition -clock_path 40 [all_clocks]

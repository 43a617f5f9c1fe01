u_lanes.lane_slice\[0\].u_tree.addend\[148\]$_DFF_P_/SE

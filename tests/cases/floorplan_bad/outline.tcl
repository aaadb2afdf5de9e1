set outline(core_margin) 1.08
set outline(lane_size) {141.264 194.400}
set outline(lane_utilization) 0.6157

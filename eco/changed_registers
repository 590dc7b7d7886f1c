# Tcl string patterns of the registers whose next state the patch changes
g_slice\[*\].u_lane.clip_end*
g_slice\[*\].u_lane.clip_live*

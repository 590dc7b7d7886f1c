# module, register whose next state the patch changes, its instances in the flat database
cps_lane clip_live g_slice[*].u_lane

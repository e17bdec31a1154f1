# FLOOR TEST
# B0's floor test reads norm_shift, which holds from six cycles before its tone
# is summed (the ratio lane asserts this in simulation), so the test's paths
# into the sums and the tone count have two cycles. Nothing else reads
# norm_shift.
set norm_shift [get_cells {u_ratio.g_lane*.u_lane.norm_shift*}]
set_multicycle_path -setup 2 -from $norm_shift
set_multicycle_path -hold 1 -from $norm_shift

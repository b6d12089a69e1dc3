# Repair after global routing stops early when it prices area high, although the core has room to spare
# (RSZ-9933: 28,000 um2 free, 150% of the cells). A lower price lets it close the coarse clock gate's enable.
set_opt_config -area_per_period 20

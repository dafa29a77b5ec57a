# SETUP REPAIR AT PLACEMENT
# The stock place stage repairs only slew, capacitance and fanout. Setup is repaired here as well, so that
# placement is judged on real slack and the tree starts from a design that meets timing.
estimate_parasitics -placement
repair_timing_helper -setup

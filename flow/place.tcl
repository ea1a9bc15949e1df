# After detailed placement: setup repair at SS with placement parasitics,
# legalization of what it changed, and supplies for the cells it added
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -verbose
detailed_placement
global_connect

# After detailed placement: setup repair at SS with placement parasitics, a
# second pass on slew and capacitance for what it moved, legalization, and
# supplies for the cells that were added
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -verbose
repair_design
detailed_placement
global_connect

# Timing repair after the clock tree
# Port delays count from the mean clock arrival, which exists only once the
# tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Supply pins of the repair buffers
global_connect

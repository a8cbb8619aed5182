# Filler and decap cells
# The decap cells carry M1 shapes, so they go in ahead of the router, which
# then routes around them, rather than into the gaps between finished wires.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

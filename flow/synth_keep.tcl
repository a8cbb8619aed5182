# Registers that must survive synthesis as written
# The front end gives each instance a module of its own, named after the
# module and the instance path, hence the wildcards.

# Hold copies drive separate groups, so they must not be merged into one flop.
setattr -set keep 1 fec_input*/w:*hold_flop* %ci1 fec_input*/t:$*dff* %i

# Synchronizer stages
setattr -set keep 1 sync_cell*/t:$*dff*

# Registers that must survive synthesis as written
# The front end gives each instance a module of its own, named after the
# module and the instance path, hence the wildcards.

# Hold copies drive separate groups, so they must not be merged into one flop.
setattr -set keep 1 fec_input*/w:*hold_flop* %ci1 fec_input*/t:$*dff* %i

# Synchronizer stages
setattr -set keep 1 sync_cell*/t:$*dff*

# Settle counters of the handshakes
# Both crossings count the same ring reset, so synthesis would merge their
# registers into one. Equivalence with the RTL is then a property of the
# reachable states, which a register-by-register proof cannot show.
setattr -set keep 1 cdc_handshake*/w:settle %ci1 cdc_handshake*/t:$*dff* %i

# Power grid
# Rails on M1 and M2 under the rows, M5 and M6 stripes across the core, and
# an M7, M8 and M9 mesh whose M8 and M9 straps are the block's supply pins.
# The SRAM supply pins are M4 stripes across each macro, which M5 straps over
# the macro cross.

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Each layer above M6 connects only to its neighbours. A via stack from M5
# straight to M8 leaves M6 landing pads as tall as the M8 strap, and the rules
# deck allows M6 shapes no taller than 0.64 um. The M7 straps take the widest
# width of the layer's width table.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 10.8
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.6 -pitch 21.6 -offset 2.22 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.0 -pitch 21.6 -offset 5.4 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays above M6 put cuts closer than the deck's spacing
# (45 nm on V6 and V7), hence the cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAM macros
# The core grid stops at the macro grid's halo. The placement halo keeps
# cells 2 um from a macro, and the row rail at that edge needs the core's M5
# straps and their vias: with a grid halo of 2 um as well, the rail beside
# each macro edge had neither, fed only from the channels, and it read the
# worst drop of both rails. A grid halo of 1 um reaches it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

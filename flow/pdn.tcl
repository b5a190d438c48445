# Power grid

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Every connect above M2 gets a cut pitch of 0.114 um. pdngen's default
# arrays break the via spacing rules of V6 and V8 otherwise. The stacks from
# M5 to M8 keep M6 at minimum width, because a pad as tall as the 1.6 um M8
# strap breaks the deck's largest M6 width across its direction. M7 keeps
# its full width, which V7 needs for its enclosure.
set cut_pitch 0.114

# standard cells: rails on M1 and M2, M5 stripes, straps on M8 and M9
# Stacks from a rail straight up to M9 would cross the M8 straps, so the
# rails under a strap of the other net would float. The M5 stripes take
# every rail up and meet the M8 straps, 5 um apart for each net. At 10 um the
# thin rails between them dropped 5.5% of VDD and 6.8% of VSS.
# The last VDD strap on M8 lies 11 to 14 um inside the core's south and
# north edges (the 20 um pitch puts VSS outermost), so the rows along the
# edges draw their current along the M5 stripes alone. At 0.12 um those dropped 3.03% of VDD in the
# north rows of the bank channels; they are as wide as the client table's
# (0.216 um), which passed the deck.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.216 -spacing 2.284 -pitch 5.0 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 4.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5} -cut_pitch $cut_pitch
add_pdn_connect -grid core_grid -layers {M5 M8} -cut_pitch $cut_pitch -min_width_layers {M6}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch $cut_pitch

# SRAMs: their M4 supply bars run across the whole macro
# Cross them with closer M5 stripes of their own, because the narrowest
# macro (8.4 um wide) would miss the M5 stripes of one net in the core grid.
define_pdn_grid -name memory_grid -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_2048x39} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid memory_grid -layer M5 -width 0.12 -spacing 0.72 -pitch 2.4 -offset 0.6
add_pdn_connect -grid memory_grid -layers {M4 M5}
add_pdn_connect -grid memory_grid -layers {M5 M8} -cut_pitch $cut_pitch -min_width_layers {M6}

# Give the client table wider and closer stripes. Its 1 mW came in through
# a few single stacks to M8, which dropped 3.05% of VDD at the macro.
define_pdn_grid -name table_grid -voltage_domains CORE -macro \
  -cells {fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid table_grid -layer M5 -width 0.216 -spacing 0.384 -pitch 1.2 -offset 0.3
add_pdn_connect -grid table_grid -layers {M4 M5}
add_pdn_connect -grid table_grid -layers {M5 M8} -cut_pitch $cut_pitch -min_width_layers {M6}

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 with M5 and M6 straps where the top's own cells stand,
# as in the slices. M7 runs over everything and lands on the slices' M6 pins,
# and an M8 and M9 mesh feeds it. The ECO stage replaces that mesh by the
# final one at twice the density, with the bumps.
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
lassign $m7_strap m7_width m7_pitch
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 1.0
lassign $bump_origin bump_x bump_y
add_pdn_stripe -grid core -layer M8 -width $upper_strap -spacing [expr {$upper_pitch / 2 - $upper_strap}] \
  -pitch $upper_pitch -offset [expr {fmod($bump_y, $upper_pitch)}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $upper_strap -spacing [expr {$upper_pitch / 2 - $upper_strap}] \
  -pitch $upper_pitch -offset [expr {fmod($bump_x, $upper_pitch)}] -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays between M6 and M7 break the V6 spacing rule, and those
# between M8 and M9 the wide-metal rules, so both are spaced out by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SLICES
# Each slice offers its supplies as M6 bars across its width, and the top's M7
# straps drop onto them.
define_pdn_grid -name slice -macro -cells dcu_slice -orient {R0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

# SRAMS
# The SRAMs' supplies are M4 bars over the whole macro, reached by the M5 straps above
define_pdn_grid -name sram -macro -cells fakeram_256x128 -orient {R0 R180 MX MY} \
  -halo [concat $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

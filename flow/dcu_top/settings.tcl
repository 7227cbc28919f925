# OUTLINE
# The four slices stand in a row on the south margin, the strip runs above
# them, and the output buffer fills a column at the east end. Die width is
# 4 W + 3 channels + 1 channel + column, die height is margin + H + strip,
# with W and H read from the slice's abstract. Positions step by 0.432 um in x
# and 2.16 um in y, so the slices' pins and the SRAMs' edges stay on the row
# and track grid.
set channel 9.936                    ;# between partitions, the specification's 10 um at most
set south_margin 4.32                ;# stream port buffers under the slices
set grid_x 0.432
set grid_y 2.16

# The strip carries the result chain from stop to stop, about 530 signals at
# every stop boundary on M2, M4 and M6, which give some 64 tracks per um
# together. At 45 um the chain takes under a fifth of the tracks and leaves
# the rest to the stops' own cells and the slice links that turn into the strip.
set strip_depth 45.36

# OUTPUT BUFFER
# Eight SRAMs in two rows of two mirrored pairs, bank 0 in the upper row. Each
# pair faces a channel that keeps 14 um rows between the halos, so the hold
# buffers and bank logic there get their taps.
set buffer_sram {16.72 84.0}
set buffer_channel 19.008
set buffer_row_gap 10.8
set macro_halo {2.16 1.08}           ;# rows kept off each SRAM, x and y

# TAPS
set tap_distance 25.0

# PINS
set north_layers {M3}
set east_layers {M4 M6}

# POWER
# Bumps of each rail stand 50 um apart. The VSS lattice sits 12.5 um east and
# 22.5 um north of the VDD lattice, on VSS straps of the final mesh, so both
# rails reach within 25 um of the east and west edges with their 16 um pads
# inside the die. The floorplan's M8 and M9 mesh serves placement and routing,
# and the ECO stage draws the final one.
set bump_pitch 50.0
set bump_origin {8.0 13.5}           ;# first VDD bump, x and y
set bump_shift {12.5 22.5}           ;# VSS lattice from the VDD lattice
set m7_strap {0.544 10.8}            ;# width and pitch of a VDD and VSS pair
set upper_strap 1.6                  ;# M8 and M9
set upper_pitch 10.0                 ;# M8 and M9, a VDD and VSS pair
set mesh_strap 1.5                   ;# M8 and M9 after routing
set mesh_pitch 5.0                   ;# M8 and M9 after routing, a VDD and VSS pair
set centre_gap 0.36                  ;# between a slice's centre straps
set centre_clearance 0.2             ;# from a centre strap to any other M7 strap
set bump_pad 16.0

# PLACEMENT
set place_density 0.45
set scan_chains 8

# CLOCK TREE
set early_slice_pins {u_slice0/clk u_slice1/clk u_slice2/clk u_slice3/clk}
set early_slice_shift -25.0          ;# at SS, the nearest whole buffer is taken

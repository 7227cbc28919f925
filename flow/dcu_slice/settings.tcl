# SIZE
# Core area = (macro area + synthesized cell area x growth) / utilization.
# Growth covers the scan flops, port buffers, repair and taps up to the end of
# placement: the placed slice had 1.20 times the synthesized cell area.
set macro_area 18067.0               ;# eight 64x256 and four 256x128 SRAMs, um2
set cell_growth 1.20
set target_utilization 0.66

# The outline was fixed at RTL freeze, and the specification's limit holds the
# die to 48,300 um2, so the core keeps that size when the RTL changes. The
# derivation above still runs and is reported beside it.
set frozen_core {155.088 298.08}     ;# um, width and height

# Height follows the top's outline of about 2.2:1, with the four slices in a
# row: die width 4 W + 40 + 92 (three 10 um channels, the 10 um gap and the
# output-buffer column) and die height 5 + H + 45 (south margin and north
# strip). With W = A / H this gives 2.2 H^2 - 22 H - 4 A = 0.
set top_ratio 2.2
set top_extra_width 132.0
set top_extra_height 50.0

# The height is at least a staging column and a result SRAM stacked, with a
# routing gap between them, so the result pairs can stand over the columns.
# The width holds both result pairs, or both columns, with a gap between.
set staging_sram {33.25 46.8}
set result_sram {16.72 84.0}
set sram_gap_y 20.0
set sram_gap_x 20.0

# The lowest read pin of a staging SRAM is 0.048 um above its edge, so
# stacked SRAMs abutting leave no M4 spacing there; one row step clears it
set staging_gap 2.16

# MACROS
set staging_a_pattern {u_staging_a.*}
set staging_b_pattern {u_staging_b.*}

# MARGINS
set core_margin 2.16                 ;# die to core, eight rows
set macro_halo {2.16 1.08}           ;# rows kept off each macro, x and y
set result_channel 19.44             ;# rows between the halos stay over 14 um and keep taps
set tap_distance 25.0
set hold_strip_width 4.32            ;# beside each SRAM's pin edge

# PINS
set stream_pin_layers {M3 M5}
set north_pin_layers {M5}
set control_share 0.3                ;# middle of the north edge

# PLACEMENT
set place_density 0.62
set scan_chains 24

# CLOCK TREE
# The stream pin registers are clocked about 20 ps ahead of the mean at SS,
# inside the port-skew bound of 37 ps, because their inputs count from the
# mean with no minimum delay and would otherwise need hold padding.
set early_clock_pins {u_input_a.u_pin_gate.u_icg/CLK u_input_b.u_pin_gate.u_icg/CLK}
set early_clock_offset -22.0

Slice clock tree, routing and GDS
=================================

Date: 2026-12-22.
Level ``dcu_slice`` at 8 lanes, from the placed database to GDS with ``make slice-layout``, on 6 threads.

The first pass reached GDS with timing met in every mode, but the router and the sign-off routing check both left 12 markers on M4 (9 spacing to VSS, 3 shorts into the SRAM), all at y = 49.0, 95.8 and 142.6 um on both staging columns:

.. code-block:: text

   fail rules/Metal_Spacing/M4: 9 ... VSS and _020582_ at 35.340 49.020 um ...
   fail rules/Short/M4: 3 ... _020582_ and inst:u_staging_a.g_bank[0].u_low.u_macro at 35.370 49.020 um ...

The staging SRAMs were stacked edge to edge, and each SRAM's lowest read pin lies 0.048 um above its edge, next to the lower SRAM's supply.
A gap of one row step (2.16 um) between stacked SRAMs cleared all 12 in a trial, where 1.08 um put the pins off the M4 track grid (DRT-0073).
The floorplan now leaves that gap, which grows the slice by 6.5 um in height.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Router markers
     - Cells
     - Utilization
   * - placement, first pass
     - +28.7
     - +2.4 (ideal clocks)
     -
     - 70,227
     - 66.0%
   * - route, first pass
     - +15.3
     - +11.0
     - 12
     - 79,515
     - 67.7%
   * - placement, SRAMs spaced
     - +25.4
     - (ideal clocks)
     -
     -
     - 66.0%
   * - clock tree, SRAMs spaced
     - +9.8
     - +9.8
     -
     - 77,157
     - 67.5%
   * - route, SRAMs spaced
     - +15.6
     - +12.8
     - 0
     - 80,678
     - 68.0%

The clock tree reaches the registers in 272 to 354 ps at SS and 166 to 217 ps at FF.
Hold repair added about 8,300 delay cells, a tenth of the slice; most sit on the 1,100 input ports, whose zero minimum input delay counts from the earliest register.
Placement met 66% utilization, and the clock tree and hold repair raised it to 68.0% after routing.

Not checked here: the top-level flat timing, and whether a smaller hold margin (10 ps now) would still hold at the top.

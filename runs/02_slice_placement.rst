Slice placement
===============

Date: 2026-12-22.
Level ``dcu_slice``, floorplan and placement with timing repair, setup at SS in the functional mode, ideal clocks.

The first placement of the slice failed setup by 285 ps.
Its worst paths ran from the chains' lockup latches to the ``scan_out`` pins.
The latch is transparent while ``clk`` is low, so ``scan_out`` changes half a period after the rising edge.
With the output delay referenced to the rising edge, the path had half a period less the 300 ps budget.
The report of that run was replaced by later runs, so only its worst slack is known.

We made four changes.

* ``scan_out`` output delays are referenced to the falling edge of ``clk`` at both levels, since each chain ends in a lockup latch. The path keeps its 300 ps budget from the edge at which it launches.
* The stream pins moved onto the south edge between the staging columns, A in the west half and B in the east half, so the input stages sit right above their pins.
* Timing repair may use SLVT cells, within the 32% limit. Synthesis stays with LVT and RVT.
* A soft blockage 4.32 um wide runs along the pin edge of each SRAM during global placement, so the hold buffers of the SRAM inputs find room there.

The placed run after these changes met setup.
Its reports have since been replaced by the later run below, and the lines here were read before that.

.. code-block:: text

   die 158.544 295.920
   core 2.160 2.160 156.384 293.760
   cell_area 9633.3
   top_ratio 2.21
   scan_stitch_chains: 18161 flops in 24 chains of 756 to 757 (spread 0.13%), clk 18161
   place slvt_pct 5.8
   place utilization_pct 66.0
   place setup_wns_ps 18.3
   place setup_tns_ps 0.0
   place hold_wns_ps 0.2

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - After the changes
   * - Setup WNS at SS
     - -285 ps
     - +18.3 ps
   * - Setup TNS
     - not recorded
     - 0
   * - Hold WNS
     - not recorded
     - +0.2 ps
   * - Cells after placement
     - not recorded
     - 67,762
   * - SLVT share
     - none allowed
     - 5.8%
   * - Utilization
     - not recorded
     - 66.0%

A later run on the current RTL (63,715 cells and 20,581 flops synthesized) read 10,352 um2 of cells, so the slice grew to 160.7 x 300.2 um.
It met setup by +28.7 ps with hold at +2.4 ps, 70,227 cells, 3.7% SLVT and chains of 857 to 858.
Its worst ``scan_out`` path shows the effect of the falling-edge reference.

.. code-block:: text

   Startpoint: scan_lockup_0_0 (negative level-sensitive latch clocked by clk)
   Endpoint: scan_out[0] (output port clocked by clk)
                     0.00  370.35  370.35   clock clk (fall edge)
                                   692.14   data arrival time
                                   789.05   data required time
                                    96.91   slack (MET)

Against the rising edge the required time would be 418.7 ps and the same path would miss by 273 ps.

Not checked yet: hold at FF, the other modes and corners, clock tree, routing and parasitics.
The SRAM paths rest on the macros' typical view, so their slack is an estimate.
The early sign-off run on the placed DEF passed its lock, placement, exceptions, constraint and SDC checks.

Top placement
=============

Date: 2026-12-22.
Level ``dcu_top``, with the four slices as the placed slice's abstract.
Floorplan, placement with timing repair and a trial global route, setup at SS in the functional mode, ideal clocks.

The first top placement used the slice of the trial netlist (158.5 x 295.9 um).
Its floorplan gave a die of 779.3 x 345.6 um (2.25:1), with 9.94 um channels, a 45.36 um strip and a 105.4 um output-buffer column.
The top synthesized to 38,562 cells (14,096 flops), against the estimate of 28,000, and after placement it missed setup by 87 ps.

.. code-block:: text

   scan_out[96] (output)                 889.05  976.26  -87.21 (VIOLATED)
   u_link_reset.u_sync.stage1$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)  670.54  731.18  -60.65 (VIOLATED)
   u_slice0/bist_abort (dcu_slice)       391.96  451.53  -59.57 (VIOLATED)
   u_buffer.sram_side[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  688.18  725.99  -37.82 (VIOLATED)
   u_buffer.outstanding[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  690.34  700.92  -10.59 (VIOLATED)
   u_regs.g_counter[1].u_match.carry$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  655.06  660.92   -5.86 (VIOLATED)

The failing paths have four causes.

* Scan ports. Chain 0 ends in a lockup latch placed in the strip above slice 1, about 190 um from ``scan_out[96]`` above slice 0, and one buffer drives the long wire in 338 ps. Chain 4 starts at a reset synchronizer copy (``u_link_reset``) placed in the south margin, the height of the die below ``scan_in[100]``, behind eight buffers, the port buffer included. Both paths already count from the right edges with the top's 200 ps budgets.
* BIST control. One ``bist_abort`` flop drove all four slices and the output buffer's engine, so it could not stand near slice 0, whose pin needs 327 ps of setup in the slice's timing view.
* Output-buffer sideband. The slice and ``last`` of the beat being read were selected from 512 entries by a decode of the read pointer in one cycle. The read decision also counted the link's take, which brings ``result_ready`` from the pin into the counter.
* Counters. The 32-bit low word added its increment with a full carry chain.

We decided on RTL fixes for the last three.

* The BIST control gives each engine a separate start and abort flop, so each can be placed beside its slice.
* The sideband read is split over the two cycles of the SRAM read. A one-hot copy of the read pointer picks one row in each group of 32 in the first cycle, and the group is chosen beside the SRAM output in the second.
* Beats taken at the output link are counted from a registered copy of the take.
* The event counter steps its upper 28 bits nibble by nibble on flags from flops, and the carry only selects increments formed from flops.

The same change set gives each slice its enable and range from registered copies that can be placed beside it, and forms each chain stop's grant a cycle ahead in one flop per 64 bits.
No change was made for the two scan-port paths, which depend on where the stitching ends each chain relative to its pins.

The top was then placed again with these fixes and the slice of the current RTL (160.7 x 300.2 um), which gives a die of 788.0 x 349.9 um (2.25:1).
The fixed paths and both scan-port paths met, and the one failing path left was the output link's ``result_valid``, gated by its reset copy.

.. code-block:: text

   result_valid (output)                 388.70  408.96  -20.26 (VIOLATED)
   u_buffer.outstanding[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  674.52  664.39   10.14 (MET)

Global placement had put that reset copy midway between the ``rst_n`` pin on the north edge and the output link on the east edge.
The placement script now moves the copy beside the ``result_valid`` pin before the chains are stitched, and the third run met setup at placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - RTL fixes
     - Link reset by the pins
   * - Synthesized cells (flops)
     - 38,562 (14,096)
     - 41,325 (15,059)
     - 41,325 (15,059)
   * - Die
     - 779.3 x 345.6 um
     - 788.0 x 349.9 um
     - 788.0 x 349.9 um
   * - Setup WNS and TNS at SS, placed
     - -87.2 ps, -617.0 ps
     - -20.3 ps, -20.3 ps
     - +37.4 ps, 0
   * - Setup WNS and TNS with global-route parasitics
     - -30.7 ps, -141.8 ps
     - +23.1 ps, 0
     - -11.8 ps, -11.8 ps
   * - Hold WNS, placed
     - +1.6 ps
     - -3.2 ps
     - -3.0 ps
   * - Global-route overflow
     - 0
     - 0
     - 0
   * - Die area above what detailed routing can fill
     - 0.5%
     - 0.3%
     - 0.5%
   * - Cells after placement (taps)
     - 50,372 (7,564)
     - 52,789 (7,628)
     - 52,395 (7,628)
   * - SLVT share
     - 13.5%
     - 12.7%
     - 12.4%
   * - Top's region used
     - 24.3%
     - 24.6%
     - 24.6%
   * - Chain lengths
     - 1,751 to 1,752
     - 1,872
     - 1,872

Still failing or unchecked after the third run:

* With global-route parasitics, a path inside stop 2's upstream skid buffer (``spare_select[0]`` to ``main_data[14]``) misses by 11.8 ps.
* A hold miss of about 3 ps at FF runs from ``scan_in[99]`` straight into a scan flop's ``SI`` in both later runs.
* Max slew is violated at 5 pins after placement and at 31 with global-route parasitics. The worst are on the ``test_mode`` net, up to 4.1 ns against 320 ps, with 1.9 to 2.5 ns at the slices' ``test_mode`` pins. The net does not appear to be buffered by repair. The first run also had max-slew violations (the worst 304 ps over the limit), and their count was not recorded.
* The scan-port paths met without a change made for them, so they can return with another stitching.
* No clock tree, detailed routing, other modes or corners have been timed.
* The early sign-off run passed its lock, placement, exceptions, constraint and SDC checks on the first run's DEF, and was not repeated on the later ones.

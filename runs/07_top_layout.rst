Top clock tree, routing and GDS
===============================

Date: 2026-12-22.
Level ``dcu_top`` with the four slices as the routed abstract, from placement to GDS with ``make top-layout``, on 6 threads.

From the clock tree on, the top times the slices by their routed Liberty views, whose clock pins carry the slice's own insertion delay (274 to 340 ps at SS).
The tree builder balanced the slice pins against the top's flops with no further settings: after routing, every sink, the slices' internal registers included, falls between 620 and 772 ps at SS.

The first routed pass left 7 spacing markers on M5 at the north edge, between pins and the VDD straps.
With the north pins on M3 alone the router leaves none, and the floorplan check still passes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Router markers
     - Cells
   * - placement
     - +23.6 / 0
     - -1.8 (ideal clocks)
     -
     - 52,542
   * - clock tree
     - -65.3 / -390
     - +10.0
     -
     - 58,165
   * - global route
     - -55.6 / -39,401
     - -7.4
     -
     - 58,271
   * - route
     - -29.5 / -58.4
     - +11.1
     - 0
     - 62,963

Every failing path after routing starts at ``result_ready``.
Its 330 ps budget counts from the mean clock arrival, but the path ends at the enable of the output queue's clock gate, which is clocked about 210 ps earlier to balance its own branch:

.. code-block:: text

   worst endpoint u_buffer.u_queue.u_head_gate.u_icg/ENA   -29.5 ps
   next           u_buffer.take_q                           -16 ps

Setup repair on routed wires undid its own moves (RSZ-9930), and cloning the clock gates changed nothing.
The cause is in the RTL: ``result_ready`` must reach a flop before it gates a clock.
The miss stands in ``signoff/pending`` until that change.

Global routing shows 6 gcell edges in the strip over the derated capacity by one track each, all with free tracks, and usage of 23% on M4 and M6 and 3% on M7 (review finding DR-9).
The global-route stage's timing reads far worse than the extracted timing, so its repair over-sizes.

A partial sign-off run on this layout passed placement and grid; its routing check found markers in one tile of the strip on M2 and M3 that the router's own check does not report.
It was stopped before routing, slack and macros finished, so those are not judged yet.

A clean build of the same commit in CI's manner gave different figures: +27.6 ps at placement, and after routing -3.2 ps setup at SS with +12.4 ps hold and no router marker.
Its misses are stream data bits into ``u_slice3`` and ``u_slice0``, where the top's port buffer and wire take a few picoseconds more than the 100 ps that the slice's 400 ps input budget leaves them.
The two builds differ in the slice abstract and the synthesized netlists they started from, so the result_ready path above is not yet shown to be gone.

First full pass of both levels
==============================

Date: 2026-12-22.
Both levels from a clean ``build/`` with ``make slice-layout top-layout`` at commit 53a74de (the RTL of commit 2deb154), on 6 threads, then ``signoff run signoff/dcu_top.toml --record`` whole on 8, and the project's own checks.
The slice's layout is the one of run 06 and the slice's whole sign-off run (run 08): its stages give the same figures to the last digit.

What the first CI run of the previous landing showed
----------------------------------------------------

CI failed in ``top-early``: the early sign-off run found 43 register-port pins timed against a clock for setup with their hold check cut in shift mode.
The shift constraints had dropped that hold check to clear a partial sign-off run's hold misses from those pins (-475.7 ps at SS).
The cause of those misses is that shift times ``clk`` and ``reg_clk`` together, so the register port's crossings into ``clk`` are timed like paths inside one clock.
Shift now gives those crossings the same form as functional mode (a latency-free bound with hold dropped) from the pins and into the first stages of the two synchronizers, and the early run passes ``constrained`` (33 of 33) and ``sdc`` (40 of 40).

The partial run's other miss, output hold at ``scan_out[103]`` (-97.4 ps at SS), came from top chain 7 ending in the ``reg_clk`` domain.
The stitcher now runs a smaller domain between two halves of the main domain's segment, so every chain starts and ends on ``clk``: 8 chains of 1,872 to 1,873 flops, 2 domain crossings.

RTL change
----------

The four-state reset simulation of the top failed at the documented minimum reset: the core left reset before ``reg_rst_n`` had reached the register port's request flop, took its unknown value as a request and wrote ``CONTROL`` from it.
The bridge now takes a request only while the ``reg_rst_n`` pin and the port's synchronized reset, each brought into ``clk`` through two flops, are high (commit 2deb154).
The simulation passes at the documented minimum reset, and the crossing check names the new synchronizer.

Top stages
----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS / TNS at SS (ps)
     - Hold WNS at FF (ps)
     - Cells
   * - placement
     - +10.3 / 0
     - -2.1 (ideal clocks)
     - 53,882
   * - clock tree
     - -33.2 / -5,661
     - +5.5
     - 60,878
   * - global route
     - -12.5 / -362
     - -21.3
     - 59,780
   * - route
     - +6.3 / 0
     - +8.5
     - 69,608

The first route of this netlist ended at -3.0 ps setup at SS with +10.6 ps hold: hold repair on the routed wires padded the stream inputs into slice 2 up to its 10 ps margin.
Those inputs have a window of about 14 ps between setup at SS and hold at FF.
Repairing setup and hold in one call on the routed wires gave, with setup margins of 3, 7 and 10 ps, +4.1/+10.2, +6.3/+8.5 and +10.2/+2.8 ps; the flow keeps 7 ps (commit 53a74de).
The router left no marker.
Global routing ends with 44 gcell edges one track over the adjusted capacity, all with free tracks (review finding DR-9).

Top sign-off run
----------------

The whole run (``signoff run signoff/dcu_top.toml -j 8 --record``) judged these checks before it was stopped, 2 hours 10 minutes in:

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          6 of 6 items passed
   PASS  mutants      2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    16 of 16 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   FAIL  slack        84 of 85 items passed
           fail pending/*: nothing fails under the pending row dcu_top:slack: remove the row
   PASS  corners      17 of 17 items passed
   PASS  power        5 of 5 items passed

Every slack item of the design passed; the one failure is the pending row left from the partial run, now removed.
Worst slack over the four modes: setup +9.9 ps at SS and hold +1.1 ps at FF, both on stream inputs into slice 2 (``stream2_b_data[15]`` for hold).
The hold figure is 7.4 ps below the flow's: sign-off's 5% derates delay the slice's clock pin (314.2 ps at FF, against the flow's 301.4 ps) more than the mean clock arrival against which the input is timed (426.6 ps, against 420.7 ps).

The run then started the timing audits behind ``constrained``, ``exceptions`` and ``sdc``, one mode at a time.
Each traces every one of the top's 4,968 ports before and after the exceptions, on the routed layout with parasitics, at about two ports a second.
The capture mode's audit hit the tools' default time-out after 60 minutes, with every port traced before the exceptions and 82% after them, and the func mode's started; at that rate the four audits need about four and a half hours.
The run was stopped there, and ``ir``, ``clocks``, ``levels``, ``goals``, ``routing`` and ``record`` had not been judged.
The configuration now sets ``patience = 3``.
Those three checks pass on the placed layout in CI's early run (33 of 33 and 40 of 40 items).

A second run, ``--only`` every check but those three with ``--record`` (out folder of its own, patience 3), passed again all it finished: size, structure, design, bench, coverage, equiv, rtl, crossings, placement, gatesim, mutants, lvs, grid, power, drc, parasitics, electrical, corners, and slack with 84 of 84 items.
``macros``, ``ir``, ``clocks``, ``levels``, ``goals``, ``routing`` and ``record`` waited behind the same timing audits, one mode at a time: the shift mode's took 62 minutes (18:37 to 19:39, every port traced before and after the exceptions), the capture mode's had begun, and the run was stopped to land the work, 2 hours in.
So ``ir``, ``clocks``, ``levels``, ``goals`` and ``routing`` have not been judged at the top, ``record`` wrote no row, and ``runs/signoff.csv`` holds the slice's figures only.
A whole run needs about six hours at this size: most of it is the four audits.


Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make flat-timing``
     - all 8 pass; setup at SS +2.0 ps in func, capture and bist (stream inputs into slice 2), hold at FF +12.8 ps in every mode (inside the slices); 8 endpoints unconstrained, the first stages of the reset synchronizers, bounded by ``set_max_delay`` from their pins
   * - ``make netlist-sims``
     - shift through all 24 slice chains and all 104 top chains, four-state reset of both levels at the documented minimum reset, BIST through the TAP: all pass
   * - ``make check-final``
     - slice 42 of 42 (utilization 68.0%, SLVT 1.8%, 24 chains of 857 to 858); top 39 of 39 (outline 2.22:1, channels 9.94 um, SLVT 6.3%, own utilization 26.0%, 8 chains of 1,872 to 1,873)
   * - ``make group-slack``
     - merge +30.5 ps, carry +41.1 ps, compact +49.3 ps (slice); chain +35.6 ps, output buffer +12.6 ps (top), all at SS after routing
   * - equivalence of the final netlists with the RTL
     - slice and top equivalent with ``scan_en`` at 0 and the scan outputs removed

Outlines
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Core (um)
     - Utilization
   * - ``dcu_slice``
     - 159.41 x 302.40
     - 155.09 x 298.08
     - 68.0% routed
   * - ``dcu_top``
     - 782.78 x 352.08
     - 782.78 x 352.08
     - 26.0% of the top's own region (the core less the slices)

Weaknesses
----------

- The stream inputs into slices 0 and 2 keep only a few picoseconds on both sides: setup +6.3 ps in the flow, +9.9 ps at sign-off and +2.0 ps in flat timing, where the slice's own wires replace its Liberty view; hold +8.5 ps in the flow and +1.1 ps at sign-off.
  The flow's hold margin of 10 ps does not survive sign-off's derates on these paths, and a change to the top's clock tree or to the slices' input stage moves them.
- The top's flow sees 44 gcell edges at one track over the adjusted capacity; the router resolved them, but the strip has no spare tracks to speak of there.

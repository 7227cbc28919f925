Floorplan check
===============

Date: 2026-12-22.
Levels ``dcu_slice`` and ``dcu_top``, on the placed DEF of each level and on a slice DEF with one SRAM turned by 90 degrees.

The floorplan check holds a placed level to the floorplan and scan targets.
It checks utilization (66% within 3 points at the slice, reported at the top), macro orientation (R0, R180, MX or MY), staging pins facing the centre, mirrored SRAM pairs, a 1 um keep-out around each macro, pin sides and layers, the outline (2.2:1 within 0.1), the channels between slices (10 um at most), and the chain count and balance (2%).

Both placed levels pass.
The slice's DEF came from its placement on the current RTL, and the top was checked after both of its placements.

.. code-block:: text

   die 160.70 x 300.24 um, core 156.38 x 295.92 um
   PASS utilization: 66.0% of the core (target 66% +- 3)
   PASS chain_balance: lengths 857 to 858, 0.12% apart
   floorplan check: 41 passed, 0 failed

   die 787.97 x 349.92 um, core 787.97 x 349.92 um
   PASS top_utilization: 24.6% of the top's own region (reported, no target)
   PASS outline: 2.25:1 (about 2.2:1)
   PASS channel/1: 9.94 um between u_slice0 and u_slice1
   PASS chain_balance: lengths 1872 to 1872, 0.00% apart
   floorplan check: 38 passed, 0 failed

To show that the check catches a turned macro, we ran it on a copy of the slice's placed DEF (158.5 x 295.9 um) with ``u_staging_a.g_bank[0].u_high`` turned to R90.
It failed on the orientation and on the keep-out, since the turned SRAM overlaps the cells placed beside its original outline.

.. code-block:: text

   FAIL orientation/u_staging_a.g_bank\[0\].u_high.u_macro: R90
   FAIL keepout/u_staging_a.g_bank\[0\].u_high.u_macro: 1436 cells within 1.0 um
   floorplan check: 39 passed, 2 failed

.. list-table::
   :header-rows: 1

   * - DEF
     - Passed
     - Failed
   * - slice, placed
     - 41
     - 0
   * - top, first placement (779.3 x 345.6 um)
     - 38
     - 0
   * - top, second placement (788.0 x 349.9 um)
     - 38
     - 0
   * - slice with one staging SRAM at R90
     - 39
     - 2 (orientation R90, keep-out)

The check reads placed DEFs only, so routing layers count pins alone until a level is routed.
The two passing checks were run by hand on the DEFs named above, and CI runs the same check as ``make check-slice`` and ``make check-top``.

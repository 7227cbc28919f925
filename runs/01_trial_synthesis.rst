Trial synthesis of the slice
============================

Date: 2026-12-22.
Level ``dcu_slice``, synthesis at the slow corner with the functional constraints, LVT and RVT cells, registers kept by name.

The slice's RTL, with the merge, staging, scan, carry, compaction, result FIFO and March C- engine in place, was synthesized at ``LANES`` = 8 to fix the sizing parameter.
The estimate was 70,000 cells, and sign-off can run at most about 110,000 cells in one level on our machines.

.. code-block:: text

   dcu_slice cells 60937 macros 12 flops 18161 slvt_pct 0.0 params {LANES=8}

The count includes the sideband flops of staging and the FIFO.
Synthesis reported an area of 27,276 um2 and a worst slack of -268 ps before any repair, with ideal clocks and wires estimated from fan-out.
Its estimate of the placed design missed the 740.7 ps clock by 14 ps, on a path from the BIST fail map to ``bist_fail``.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells
     - Flops
     - Result
   * - 8
     - 60,937
     - 18,161
     - below the 70,000 estimate, kept
   * - 4
     - not recorded
     - not recorded
     - not chosen

We kept ``LANES`` = 8.
It is the largest legal value, it stays below the estimate and well below the 110,000-cell capacity, and it keeps the peak throughput limit at 30,400 records per 1,000 cycles.
The merge elaborates for 4 or 8 lanes only.

The cell count at 4 lanes was not kept in the build, so the table has no figure for it.

Synthesis of the current RTL, after the changes made since, gives 63,715 cells and 20,581 flops at 8 lanes, still below the estimate.

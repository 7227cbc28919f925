First whole sign-off run of the slice
=====================================

Date: 2026-12-22.
``signoff run signoff/dcu_slice.toml`` on the routed slice of the slice layout record, with 6 cores, in 70 minutes (the machine was shared with other runs).

Every check that judges the design passed except ``structure``, and ``record`` could not run:

.. code-block:: text

   PASS  slack        72 of 72 items passed
   PASS  electrical   25 of 25 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  structure    4 of 6 items passed
         fail latch: 24 latches not listed under [[allow]] what = "latch": scan_lockup_0_0, ...
         fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for dcu_slice: run once with --record, and commit it
   SIGNOFF FAIL dcu_slice (not signed off): 26 passed; failed: structure, record

The 24 latches are the lockup latches that end the scan chains, and ``test_mode`` is a slice port that only the top's reset bypass uses.
Both are now listed under ``[[allow]]`` with their reasons, and a ``--only structure`` run passes.
``runs/signoff.csv`` is written by the next whole run with ``--record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst mode and corner
     - +11.5 ps
   * - hold slack, worst mode and corner
     - +12.7 ps
   * - clock latency (mean), skew, port skew
     - 312.6 ps, 32.6 ps, 16.3 ps
   * - clock slew at registers (TT)
     - 27.8 ps
   * - power on the workload (TT)
     - 125.5 mW
   * - static IR drop
     - 0.43% (3.0 mV), against the slice's share of 0.6%
   * - utilization (cells, taps, macros over the core)
     - 68.0%
   * - synthesized cells, placed cells
     - 63,703, 80,678
   * - DRC markers of kinds that stock blocks also show
     - 51,563 (not counted as failures)

Paths through the SRAMs rest on their typical-only timing views, so their slack is an estimate.
The kit has no antenna rules, so ``antenna`` had nothing to judge.

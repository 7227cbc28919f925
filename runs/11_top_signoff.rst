Whole sign-off run of the top
=============================

Date: 2026-12-22 and 23.
``signoff run signoff/dcu_top.toml -j 8 --record`` on the layout of run 09 (commit 53a74de, rebuilt unchanged at commit 066dd16), in 5 hours 40 minutes.
The configuration gives the tools three times their default time-out, and every check ran to its end.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  placement    4 of 4 items passed
   PASS  grid         7 of 7 items passed
   PASS  corners      17 of 17 items passed
   PASS  macros       11 of 11 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.6534 % (at most 1.8), 18.6 mV at u_buffer.g_bank[1].g_slot[2].u_sram.u_macro (738.44, 169.344)
         fail drop/VSS: 3.3284 % (at most 1.8), 23.3 mV at u_buffer.g_bank[0].g_slot[3].u_sram.u_macro (774.296, 264.384)
   PASS  exceptions   3 of 3 items passed
   FAIL  clocks       41 of 44 items passed
         fail port_skew/func/SS/clk: 0.048792 ns (at most 0.037035), scan_lockup_6_0/CLK at 0.7745, mean 0.7257; 1 of 550 port registers over
         fail port_skew/capture/SS/clk: (the same)
         fail port_skew/bist/SS/clk: (the same)
   PASS  constrained  33 of 33 items passed
   PASS  sdc          40 of 40 items passed
   PASS  routing      6 of 6 items passed
   FAIL  levels       0 of 1 items passed
         fail dcu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dcu_top (not signed off): 26 passed; failed: ir, clocks, levels

LVS, crossings, parasitics, electrical, power and slack passed as well (slack 84 of 84 items, the same figures as run 09).
The three failures are listed in ``signoff/pending`` with their figures.
``runs/signoff.csv`` now holds the top's figures.

Static IR drop
--------------

The drop gathers at the east end, over the output buffer's eight SRAMs, each taken at the specification's 5 mW.
The worst cells there sit 15 to 23 mV from their rail, and the strip above the slices stays under 14 mV.
The M8 and M9 straps of each rail stood only under its bumps, 50 um apart, so between two VDD straps M7 (0.544 um wide, 0.74 ohm per um) carried the current up to 25 um.
VSS is worse because its last column of bumps is at x = 750 um, 33 um short of the east edge.

We rebuilt the top on a branch with M8 and M9 straps every 10 um for each rail pair, 1.6 um wide as before, and the bumps and their feed points where they were.
The router and timing were unaffected (setup +6.5 ps at SS and hold +12.7 ps at FF in the flow, no marker).
A ``--only ir`` run on that layout gave:

.. list-table::
   :header-rows: 1

   * - Rail
     - Straps only under the bumps (this run)
     - Straps every 10 um (trial)
   * - VDD
     - 2.65% (18.6 mV)
     - 1.14% (8.0 mV)
   * - VSS
     - 3.33% (23.3 mV)
     - 1.40% (9.8 mV)

The trial was judged by ``ir`` alone, so it stays out of the committed layout until the next whole run.
Its grid is in ``flow/dcu_top/pdn.tcl`` of that branch: the two ``add_pdn_stripe`` calls for M8 and M9 take a pitch of 10 um, and the bump list keeps only the crossings on the 50 um lattice of each rail.

Port-register skew
------------------

One port register in 550 is clocked late: the lockup latch that ends top chain 6 and drives its ``scan_out`` pin, 48.8 ps after the mean arrival at SS against a bound of 5% of the period (37.0 ps).
It passes at TT (30.4 ps) and FF (22.5 ps), and in shift mode, whose bound is wider.
The latch is clocked from a leaf net behind a clock gate (``clknet_leaf_14__018263_``), and the tree builder balances gated branches only coarsely against the port flops.

Levels
------

``levels`` wants a passing whole run of the slice on the same GDS and RTL.
The slice's last whole run (run 08) failed ``structure`` and ``record``, both mended since, and it has not been repeated, so the top cannot pass this check yet.

What was not judged
-------------------

The bench, coverage and mutants of this run read the testbench before the tests of run 10.
The new tests passed ``bench``, ``coverage``, ``mutants`` and ``gatesim`` at both levels in runs of their own (run 10), not in a whole run.

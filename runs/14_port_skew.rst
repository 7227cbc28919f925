Port-register skew at the chain ends
====================================

Date: 2026-12-23.
Run 11 failed ``clocks`` at the top in three modes at SS:

.. code-block:: text

   fail port_skew/func/SS/clk: 0.048792 ns (at most 0.037035), scan_lockup_6_0/CLK at 0.7745, mean 0.7257; 1 of 550 port registers over

Cause
-----

Every scan chain ends in a lockup latch that launches ``scan_out``, so each of these latches is a port register.
Scan stitching gave each latch the clock net of the chain's last flop, and for chain 6 that was a leaf behind a clock gate (``clknet_leaf_14__018263_``).
Gated branches sit later than the free ones, and the latch came out 48.8 ps after the mean at SS, against the bound of 5% of the period (37.0 ps).
It passed at TT and FF, where the tree is faster.

Fix
---

The stitching script now connects the latch that ends a chain to the clock port's net before the tree is built, at both levels, so the tree builder hangs it on an ungated branch balanced with the other registers (commit a57f8d5).
A latch inside a chain, where the chain passes from one clock to another, still takes the launching flop's clock, as a lockup must.
Port registers that a clock gate serves in the RTL (the output queue, the register port's read data) keep their gates, because taking them off the gate would change the logic.
None of them was over the bound in run 11.

Result
------

In the slice's whole run (run 12) ``clocks`` passed with the worst port register at 21.7 ps, the latch ``scan_lockup_2_0``.
At the top, the sign-off check reads its port registers from the timing audits, so it has not judged the new layout yet.
A session of our own on the routed top of commit 1b3abd0, with the sign-off helper's mean of all clock sinks and the flow's extraction, gave the chain-end latches these offsets from the mean (the other port registers stay within 9.6 ps), and the top of commit 5b41787 gave the same to 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean
     - Chain-end latches
     - Bound
   * - SS
     - 756.7 ps
     - -18.4 to -29.2 ps (``scan_lockup_0_0`` worst)
     - 37.0 ps
   * - TT
     - 576.8 ps
     - down to -21.6 ps
     - 37.0 ps
   * - FF
     - 475.2 ps
     - down to -16.9 ps
     - 37.0 ps

The latches are early because the free branches run ahead of the gated ones, which pull the mean later.
The margin at SS is 7.8 ps, the smallest of any port register.
``signoff/pending`` no longer lists ``dcu_top:clocks``; the next whole run of the top judges it.

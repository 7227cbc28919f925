Netlist simulations and hand-off views
======================================

Date: 2026-12-23.
``make netlist-sims`` and ``make handoff`` on the final netlists and databases of commit 1b3abd0, and again on those of commit 5b41787 with the same results; the figures below are from commit 5b41787, whose slice is the same as in 1b3abd0 byte for byte.
Every simulation runs zero-delay: the kit's cell models are read with their timing paths off, and no SDF and no parasitics are annotated.
Each log says so in its first line.

.. list-table::
   :header-rows: 1

   * - Target
     - What it checks
     - Result
   * - ``shift-slice``
     - a pattern through each of the slice's 24 chains that shows a stuck or swapped flop
     - 24 of 24 chains, 26 s
   * - ``shift-top``
     - the same through all 104 chains of the top with the four slices' netlists
     - 104 of 104 chains, 361 s
   * - ``reset-slice``, ``reset-top``
     - no control output unknown after reset, from four states
     - 966 and 9,605 checks passed
   * - ``bist-top``
     - March C- on all 56 SRAMs at the core clock through the TAP
     - pass, done 5,946 ``clk`` cycles after Update-IR
   * - ``tap-top``
     - every one of the 16 instruction codes, each data register's length, IDCODE 0x1DC00001, scan mode in and out, BIST start and abort
     - 85 checks passed
   * - ``bist-fail-staging``
     - BIST with a stuck bit in SRAM 18, a slice's staging SRAM
     - fail reported, fail map bit 18 alone, first failing index 18
   * - ``bist-fail-fifo``
     - the same in SRAM 35, a slice's result-FIFO SRAM
     - fail reported, bit 35 alone, index 35
   * - ``bist-fail-buffer``
     - the same in SRAM 54, an output-buffer SRAM
     - fail reported, bit 54 alone, index 54

The stuck bit lives in a copy of the SRAM model under ``tests/netlist/models``, chosen by the define ``SRAM_STUCK_BIT`` and a run-time argument that names the instance, so the design and its models are untouched.
Each new simulation was seen to fail on a bad input: ``tap-top`` on a top netlist with one slice's ``test_mode`` tied to 0 (3 checks failed), and ``bist-fail-staging`` with the good SRAM models (BIST reported a pass, 3 checks failed).

``make handoff`` wrote both levels' views in about 2.5 minutes and read them back:

.. code-block:: text

   chains: dcu_slice: 24 chains, 20581 flops, 24 lockup latches, lengths 857 to 858, spread 0.12% of the longest
   chains: dcu_top: 8 chains, 14980 flops, 10 lockup latches, lengths 1872 to 1873, spread 0.05% of the longest
   chains: one load of the longest chain: 1873 shifts, 18.73 us at 100 MHz
   handoff-check dcu_slice: PASS (7 passed, 0 failed)
   handoff-check dcu_top: PASS (7 passed, 0 failed)

The read-back check was seen to fail on a LEF without ``scan_in[5]``, a truncated SPEF, a SPEF missing 500 nets, an SDC with a misspelt port, a chain list with two rows swapped and a truncated GDS.
Not checked: the views against a chip-level flow, and the top LEF's power pins, which show VDD and VSS only as short shapes at the die edge, so the integration notes give the bump sites instead.

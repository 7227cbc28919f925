Whole sign-off run of the slice
===============================

Date: 2026-12-23.
``signoff run signoff/dcu_slice.toml -j 8 --record`` on the slice layout of commit f39bb2b, in 74 minutes, on a machine shared with layout runs.
The slice was rebuilt at commit 1b3abd0 and later from the same sources, and its GDS came out byte for byte the same (md5 bfb85cd876da71007c7d165654105a51), so this run stands for the slice that the top uses.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        15 of 15 items passed
   PASS  crossings    6 of 6 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        72 of 72 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       20 of 20 items passed
         port_skew/func/SS/clk: 0.021746 ns (at most 0.037035), scan_lockup_2_0/CLK at 0.3522, mean 0.3304; 0 of 1721 port registers over
   PASS  constrained  33 of 33 items passed
   PASS  sdc          38 of 38 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run takes the slice as this session left it: the chain-end lockup latches clocked from the clock port, the stream pin registers clocked early, and the post-route repair in its own ECO stage (runs 14 to 16).
The timing audits behind ``exceptions``, ``clocks``, ``constrained`` and ``sdc`` took 48 of the 74 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - This run
   * - setup slack, worst mode and corner
     - +11.5 ps
     - +25.2 ps (``a_data[368]`` into its pin register, SS)
   * - hold slack, worst mode and corner
     - +12.7 ps
     - +11.1 ps (a scan path, FF)
   * - port skew, worst
     - 16.3 ps
     - 21.7 ps at ``scan_lockup_2_0``, against 37.0 ps
   * - placed cells
     - 80,678
     - 79,129
   * - static IR drop
     - 0.43%
     - 0.48% (3.4 mV), against the slice's share of 0.6%
   * - die area
     - 48,205 um2
     - 48,205 um2, against the outline goal of 48,300 um2
   * - DRC markers of kinds that stock blocks also show
     - 51,563
     - 50,919 (not counted as failures)

``runs/signoff.csv`` holds the slice's rows from this run.

Four RTL faults mended, and both levels laid out again
=====================================================

Date: 2026-12-24.
The machine had lost its build folder, so every stage ran from an empty one (15 cores, 47 GiB).

Faults and tests
----------------

Each fault has a test that fails on the RTL of commit 8029803 and passes on the mended RTL (commit fbd0a5a adds the tests, commits e5bc0b8 to 6f64077 the mends).
Sign-off takes at most twelve bench runs, and the first try with the new tests as runs of their own failed its ``design`` check (16 runs), so a run now chains tests, each from a fresh power-up.

.. list-table::
   :header-rows: 1

   * - Fault
     - Test
     - On the old RTL
     - Mend
   * - A lone slice moves one result row every two cycles
     - bench ``peak,rate``; unit ``slice`` and ``slice4``
     - slice 0 alone took 4,000 records per 1,000 cycles (7,600 asked), also after a stall; 2,000 and 1,992 at 4 lanes
     - gather takes a closing row in the cycle the FIFO drains its row register; the FIFO reads first, holds back a row that can bypass a cycle later, and has a third link register, so the credit from flops allows a read every cycle
   * - A read cut by a core reset is acknowledged with 0
     - bench ``reset_core,reset_read``
     - ``reg_ack`` 24.8 ns after the request with ``reg_rdata`` 00000000, for ``rst_n`` falling 8 to 18 ns after it
     - the core's acknowledge stays high through a core reset until the request drops, and the reset clears the core's read data only while no acknowledge is high
   * - BIST_STATUS just after a core reset reads done without pass
     - bench ``tap_bist,reset_status,tap_update``
     - done 1 pass 0 aborted 0 at every lead from 2.5 to 40.5 ns before Capture-DR
     - the core reset clears the done flag alone; the other fields hold until the next start
   * - An instruction takes effect half a ``tck`` period late
     - the same run, ``tap_update``
     - BIST_STATUS 0 after ``trst_n`` fell 3 ns after the falling edge in Update-IR (5 asked)
     - instruction, ``test_mode`` and the start level change on the falling edge of ``tck`` in Update-IR and Test-Logic-Reset

The workload (3,968 results per 1,000 cycles) and peak (32,000 records) figures are unchanged.
An RTL simulation from the falling edge of ``tck`` in Update-IR of BIST_START saw the start reach slice 0 at the third ``clk`` edge, the engine run 2,564 cycles, ``done`` set at the 2,571st edge, and its synchronized copy high at the second rising ``tck`` edge after that, as the DCU interface note states.

The crossing reasons for the read data and the BIST status in ``signoff/dcu_top.toml`` were rewritten for the mended RTL; the exceptions themselves did not change.

Layout
------

Both levels were rebuilt by ``make`` in 13 minutes (slice 8, top 5).
Four layouts were judged before the one kept (commit 079af05, slice layout unchanged since commit 92525ce):

* The slice's outline was derived from its cell area, and 1,688 more synthesized cells widened its die to 161.14 x 302.40 um.
  Its whole run passed 27 checks and failed ``goals`` (``die_area_um2: 48728 (at most 48300)``).
  The outline is now held at the size fixed at RTL freeze (commit 92525ce).
* On that first layout the top's flow read -2.5 ps of setup, and sign-off's ``slack`` failed at -0.69 ps on three stream inputs into slice 0.
  The failing pins had 30 ps of hold at FF behind ``HB3xp67`` delay cells that hold repair had sized before routing, and setup repair does not resize delay cells.
  The ECO stage now gives such a data pin the faster delay cell or buffer that keeps most hold above 15 ps (commit c5352e7), and sign-off's slack passed (+0.67 ps, +3.4 ps).
  ``make flat-timing`` failed hold there by -8.9 ps on 431 endpoints (``result_ready`` into the output queue's head register).
* Widening that step to the valid, last and count pins moved the budgets' reference register and left ``stream2_a_valid`` at -0.26 ps, a pin with no delay cell, so the step stays on the data pins.
* With the slice's outline held, the top's whole run failed ``crossings`` (16 of 17): loading the port's read data on reads only had put ``reg_write``, which the crossing list names as held data for ``clk``, into a ``reg_clk`` enable.
  The read data is again loaded at every acknowledge, and the core's reset clears its copy only while no acknowledge is high (commit 079af05); ``--only crossings`` then passed 17 of 17.
  That run was stopped after 9 checks (lock, size, structure, placement, design, grid, macros and equiv passed).

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs 25 and 26 (commit def7df9)
     - Run 27 (commit 079af05)
   * - Slice synthesized cells, flops
     - 63,715, 20,581
     - 65,403, 21,098
   * - Slice routed cells, delay cells, utilization
     - 79,129, 9,037, 67.7%
     - 81,913, 10,396, 68.4%
   * - Slice sign-off setup, hold
     - +25.2 ps, +11.1 ps
     - +13.9 ps, +12.7 ps
   * - Top synthesized cells
     - 41,294
     - 41,189
   * - Top routed cells, delay cells
     - 66,380, 14,808
     - 65,631, 15,093
   * - Top sign-off setup, hold (``slack``)
     - +5.3 ps, +12.6 ps
     - +15.6 ps, +8.6 ps
   * - Stream inputs at sign-off, setup, hold
     - +14.8 ps, +16.8 ps
     - +15.6 ps; hold at least +9.6 ps (only the five worst paths of ``clk`` are listed, all from ``result_ready``)
   * - Flat timing, setup, hold; stream inputs
     - +6.6, +11.3 ps; +25.1, +22.7 ps
     - +9.3, +12.8 ps; +15.7, +18.3 ps
   * - Slice chains
     - 857 to 858
     - 879 to 880

The top's placement stage reads -333.4 ps on the path from ``scan_in[100]`` to its chain's first flop, through six slew buffers at ideal clocks; repair after placement mends it, and the stage check now reports it as open from ``signoff/pending``.

The slice's whole run
---------------------

``signoff run signoff/dcu_slice.toml -j 8 --record`` on the slice layout of commit 92525ce, 1 h 16 min, beside the project's own checks:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 300 s
   PASS  coverage     3 of 3 items passed, 365 s
   PASS  slack        72 of 72 items passed, 878 s
   PASS  ir           2 of 2 items passed, 1717 s
   PASS  drc          3 of 3 items passed, 2181 s
   PASS  mutants      2 of 2 items passed, 2338 s
   PASS  clocks       20 of 20 items passed, 4570 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS dcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +13.9 ps, hold +12.7 ps, static drop 0.51% on VDD and 0.48% on VSS, port-register skew 24.8 ps at SS, lines 100% and branches 99.3%.
Mutants: 27 of 30 caught, and 18 of 20 in control logic.
The survivors are the stuck bit 13 of the boundary's last key, ``bist_all_zeros`` of a staging SRAM stuck at 1 and a result SRAM's ``macro_ce`` stuck at 1 (both need SRAM fault injection or are not seen at the ports), the merge's ``b_known`` term stuck at 1, and the March engine's ``last_address`` compare inverted; none has a new test yet.

Own checks on the kept layout
-----------------------------

``make flat-timing`` 8 of 8, ``make netlist-sims`` (shift through every chain, resets, BIST, every TAP instruction and three BIST failure runs), ``make handoff``, both ``lec-final`` proofs, ``make check-final`` (42 and 39 of the floorplan checks), ``make group-slack`` (chain +31.8 ps, buffer +13.3 ps), ``check-power-sources`` and the stage checks pass.

The top's checks
----------------

``signoff run signoff/dcu_top.toml --only`` with every check but the four mode audits and ``record``, ``-j 8``, on the layout of commit 079af05, 1 h 0 min:

.. code-block:: text

   PASS  crossings    17 of 17 items passed
   PASS  bench        15 of 15 items passed
   PASS  slack        84 of 84 items passed, 733 s
   PASS  lvs          7 of 7 items passed, 1153 s
   PASS  ir           2 of 2 items passed, 1345 s
   FAIL  mutants      1 of 2 items passed, 2345 s
           fail all: 83.333 % (at least 85), 25 of 30 caught
   PASS  drc          3 of 3 items passed, 3580 s
   OPEN  levels       0 of 1 items passed, 0 s
           fail dcu_slice: build/signoff/dcu_slice/report.json says PASS, but changed since: rtl/top/dcu_reg_bridge.v, rtl/top/dcu_regs.v, rtl/top/dcu_top.v
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL dcu_top (not signed off): 23 passed; failed: mutants; open: levels

Setup +15.6 ps, hold +8.6 ps (``result_ready`` into the output queue), static drop 1.37% on VDD and 1.47% on VSS from 0.601 W, die 275,602 um2.
The stream inputs keep +15.6 ps of setup; their hold is not in the report's five worst ``clk`` paths, all from ``result_ready`` and the fifth at +9.6 ps, so it is known only to be at least that.

``mutants`` fails with a new draw on the mended RTL: the survivors are the March engine's ``address[7]`` compare inverted in slice 0, a staging SRAM's ``bist_addr[0]`` inverted, compaction's ``out_makes_row`` stuck at 1 in slice 3 (a partial result then waits for the row register, which delays it and changes no output), SATURATED[1]'s sticky term stuck at 0 (a count of 2^31 records) and the link reset's ``test_mode`` pin stuck at 0 (scan mode only); in control logic 18 of 20 are caught.
``levels`` is open because the slice's bench reads the top's RTL, which commit 079af05 changed after the slice's run.
The mode audits (``clocks``, ``constrained``, ``exceptions``, ``sdc``) and ``record`` were not run on this layout, so the top's port-register skew is not judged on it.

Not done
--------

* A new whole run of the slice on the current files and then the top's whole run, for ``levels``, the mode audits and ``record``.
* Tests for the surviving mutants at both levels.
* ``make signoff`` from a clean checkout and ``signoff run --release``.

Whole sign-off runs of both levels on the layouts of run 27
===========================================================

Date: 2026-12-25.
The whole runs read the layouts of run 27 (slice of commit 92525ce, top of commit 079af05), kept in the project's build folder and not rebuilt.
Only the bench and the documents changed before these runs (commit 95e3404).
Each run was alone on the machine (15 cores, 47 GiB), one after the other.

A test for a surviving mutant
-----------------------------

Run 27 left five survivors in the top's draw, and the top caught 25 of 30 against the 26 asked.
One of them was the link reset's ``test_mode`` pin stuck at 0 (``u_link_reset.u_mode_inv``): in scan mode ``result_valid`` then fell two ``clk`` edges after ``rst_n`` instead of with it.
The DCU interface note says that in scan mode the reset synchronizers are bypassed and ``rst_n`` drives the reset directly from the pin, and the output link's reset copy gates ``result_valid``.
The bench's reset edge check (the ``reset_tap`` and ``reset_core`` runs) now also reads ``result_valid`` 0.2 of a period after ``rst_n`` falls, before the next edge: low in scan mode, still high outside it (commit 95e3404).

Before the runs, the bench was built from the project's sources with a copy of ``dcu_top.v`` whose link reset had its ``test_mode`` tied to 0.
The ``reset_tap`` run failed on it (``in scan mode result_valid stayed high with rst_n low, before a clock edge``) and passed on the design, as did ``reset_core,reset_read`` and ``reset_reg``.
The draw comes from each expression's own text, so the bench change did not move it.

The slice's whole run
---------------------

``signoff run signoff/dcu_slice.toml -j 8 --record``, 1 h 17 min 30 s, peak memory 11.6 GB:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 169 s
   PASS  slack        72 of 72 items passed, 1077 s
   PASS  ir           2 of 2 items passed, 1525 s
   PASS  gatesim      24 of 24 items passed, 1848 s
   PASS  drc          3 of 3 items passed, 2128 s
   PASS  mutants      2 of 2 items passed, 2273 s
   PASS  clocks       20 of 20 items passed, 4639 s
   PASS  sdc          38 of 38 items passed, 4641 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS dcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its ``--record`` rows are those of run 27, figure for figure (setup +13.9 ps, hold +12.7 ps, die 48,205 um2), so ``runs/signoff.csv`` did not change for the slice.
Its report now covers the current bench and the top's RTL that the bench reads.

The top's whole run
-------------------

``signoff run signoff/dcu_top.toml -j 8 --record``, started when the slice's run ended, 2 h 24 min 50 s, peak memory 20.8 GB:

.. code-block:: text

   PASS  crossings    17 of 17 items passed, 234 s
   PASS  bench        17 of 17 items passed, 788 s
   PASS  slack        84 of 84 items passed, 835 s
   PASS  lvs          7 of 7 items passed, 1233 s
   PASS  gatesim      24 of 24 items passed, 1355 s
   PASS  ir           2 of 2 items passed, 1763 s
   FAIL  mutants      2 of 3 items passed, 3889 s
           fail pending/*: nothing fails under the pending row dcu_top:mutants: remove the row
   PASS  drc          3 of 3 items passed, 5147 s
   PASS  exceptions   3 of 3 items passed, 8670 s
   FAIL  clocks       38 of 44 items passed, 8671 s
           fail port_skew/func/SS/clk: 0.051865 ns (at most 0.037035), scan_lockup_7_2/CLK at 0.7114, mean 0.6596; 3 of 550 port registers over
           fail port_skew/func/TT/clk: 0.03926 ns (at most 0.037035), scan_lockup_7_2/CLK at 0.543, mean 0.5037; 1 of 550 port registers over
   PASS  constrained  33 of 33 items passed, 8672 s
   PASS  sdc          40 of 40 items passed, 8680 s
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row dcu_top:levels: remove the row
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL dcu_top (not signed off): 26 passed; failed: mutants, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record

What the three failures are:

* ``mutants`` itself passed: 26 of 30 caught (the bar) and 17 of 20 in control logic.
  It failed only because the run-27 row ``dcu_top:mutants`` was still in ``signoff/pending``, and a row under which nothing fails must be removed.
  The row was not taken out before the run, although the new test had been seen to catch the mutant; it is removed now.
* ``levels`` passed on the slice's new report and failed the same way on its stale row ``dcu_top:levels``, which is removed now.
* ``clocks`` is a real miss, and the first of this layout, since run 27 did not run the mode audits.
  The port-register skew on ``clk`` is over 5% of the period at SS (51.9 ps, 3 of 550 registers) and TT (39.3 ps, 1 register) in the func, capture and bist modes, and within it at FF (33.6 ps) and in shift mode, whose bound is 500 ps.
  The latest register is ``scan_lockup_7_2``, the latch that ends scan chain 7 and drives ``scan_out[103]``.
  It stands at the east end of the die (751.0, 309.7 um), on a leaf buffer that drives it alone, 21 buffer levels below the root.
  The other chain-end latches lie between 19.9 ps before and 9.1 ps after the mean on the project's reading below.
  The ECO stage was changed for it afterwards (below).

The remaining survivors of the top's draw are the March engine's ``address[7]`` inverted in the short SRAMs' select, a staging SRAM's ``bist_addr[0]`` inverted, compaction's ``out_makes_row`` stuck at 1 in slice 3 and ``SATURATED[1]``'s sticky term stuck at 0; in control logic, an output-buffer SRAM's ``bist_mode`` stuck at 1 and two March engine terms.
None has a new test.

The rest passed on the layout that run 27 judged: setup +15.6 ps and hold +8.6 ps, static drop 1.37% on VDD and 1.47% on VSS at 0.601 W, the three other mode audits (``exceptions``, ``constrained``, ``sdc``), crossings 17 of 17.
The func, shift and capture audits ran side by side from 01:40 to 02:47 (about 66 minutes each); the bist audit began at 02:46, when the first of them had ended, and ended at 03:51.
The ``--record`` rows in ``runs/signoff.csv`` are this run's.

Readings beside the runs
------------------------

These read sign-off's own extracted parasitics of the top's whole run (``parasitics/FF.spef`` and ``SS.spef``), its copy of the routed database and the committed func constraints, in an OpenROAD session of the project's, with the libraries that sign-off listed for that corner; nothing of the sign-off command was changed or rerun.

* Hold at FF in func: the worst endpoint read +8.56 ps at ``u_buffer.u_queue.head_beat[249]``, sign-off's figure and path, so the session times as sign-off's does.
  The stream inputs into the slices keep at least +13.7 ps (``u_slice0/b_last``); the data pins at least +22.0 ps, the count pins +23.5 ps and the valid pins +19.7 ps.
  Run 27 could only say at least +9.6 ps, since sign-off's report lists five paths.
* Clock arrival at SS in func on the 554 ``clk`` pins that the func audit lists as port registers (the mean of early and late, derates included): ``scan_lockup_7_2`` is the latest, 17.1 ps after the mean of all the pins; ``u_stream_reset0`` and ``u_stream_reset1`` (their synchronizers' second stages) are 16.7 and 16.4 ps after it, and the output buffer's ``main_data[289]`` 13.3 ps.
  This mean counts the slices' clock pins at their own arrival, some 300 ps before the rest, where sign-off's counts them otherwise, so these offsets are not sign-off's; they only rank the late registers.

The port-register skew mended in the ECO stage
----------------------------------------------

Sign-off counts a latch's arrival on its opening edge, the falling edge of ``clk`` for the DLLx1 lockups, less half the period; its figure for ``scan_lockup_7_2`` (0.7114 ns) is the falling-edge arrival at that pin in the session above, where the rising edge, which the tree builder balances, arrives 39 ps earlier.
Counted so, against the mean of all 14,951 sinks of ``clk`` in sign-off's own slack sessions (0.6596 ns, its figure), the eight chain-end latches stood 16.7 to 54.0 ps after the mean at SS, and ``scan_lockup_7_2``, ``4_0`` and ``2_0`` were the three over the limit.

The top's ECO stage now moves each chain-end latch that is late to the clock net above its driver, one level at a time while that brings it nearer the mean and its clock slew stays within 45 ps at SS, and takes out a leaf buffer left without a load (commits 89b269c and 8352fa4).
A first version judged the moves on the extracted wires, which do not reach a moved pin: it left two latches at 54 and 56 ps of clock slew at TT in sign-off's slack sessions (60 allowed), so the moves are now judged on estimated wires, with the slew bound, and the wires are extracted again after them.
Five latches moved (0_0, 1_0, 2_0, 4_0 and 5_0 lost their leaf buffers, 7_2 too); 3_0 and 6_0 stayed, since one level up would have given them 47 and 53 ps of slew.

``signoff run signoff/dcu_top.toml --only parasitics,slack,electrical,corners,routing,placement,structure,lvs,equiv`` on the new layout (commit 8352fa4):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 33 s
   PASS  placement    4 of 4 items passed, 49 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  parasitics   3 of 3 items passed, 477 s
   PASS  electrical   25 of 25 items passed, 479 s
   PASS  slack        84 of 84 items passed, 482 s
   PASS  corners      17 of 17 items passed, 482 s
   PASS  lvs          7 of 7 items passed, 675 s
   PASS  routing      6 of 6 items passed, 857 s
   SIGNOFF PARTIAL dcu_top (not signed off): 9 passed

Setup +18.0 ps and hold +8.4 ps (against +15.6 and +8.6 ps before); 65,686 routed cells, 15,157 of them delay cells (65,631 and 15,093 before).
Its slack sessions' sink arrivals, with the port registers that run 28's func audit listed, read the port registers at -19.2 to +26.9 ps of the mean at SS (``scan_lockup_6_0`` the latest), -14.3 to +20.2 ps at TT and -15.5 to +17.7 ps at FF in the func, capture and bist modes, none over 37.0 ps, and the clock-pin slew at TT at 27.5 ps at most (60 allowed).
These are readings of the sessions' figures, not sign-off's ``clocks`` check, which reports only with the mode audits of a whole run; ``drc``, ``ir``, ``crossings``, ``gatesim``, ``mutants`` and the audits were not run on this layout.
The project's session on this run's FF parasitics reads the worst hold at 8.36 ps (sign-off's 8.355 ps) and the stream inputs into the slices at +13.6 ps at least (``u_slice0/b_last``).

Own checks on this layout: ``make check-final-top`` 39 of 39, ``group-slack-top`` (chain +31.8 ps, buffer +12.9 ps), ``top-lec-final`` equivalent, ``make flat-timing`` 8 of 8 (+9.3 and +12.8 ps; stream +16.0 and +18.1 ps), ``make netlist-sims`` 63 of 63 and ``make handoff`` pass.
The row ``dcu_top:clocks:port_skew/*`` is taken out of ``signoff/pending``, since nothing is known to fail under it on this layout; the next whole run of the top judges it.

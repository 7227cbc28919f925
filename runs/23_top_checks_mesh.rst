Top checks on the final mesh, and the capturing flop in hold mending
====================================================================

Date: 2026-12-23.
Layout of commit 4ecca79: the final M8 and M9 mesh and the slices' centre straps drawn in the ECO stage (run 22), and hold mending that may resize the capturing flop.

Hold mending
------------

With the mesh drawn before the ECO stage's repair, three ``result_ready`` endpoints in the output queue stayed under the 10 ps hold target in the top's view, and flat timing read them at -1.1 ps:

.. code-block:: text

   flow: eco hold u_buffer.u_queue.head_beat[23]$_DFFE_PP_/D left at hold 6.3 ps, setup 16.1 ps
   FAIL flat_timing_func_ff_hold wns_ps -1.1 tns_ps -2.2 failing_endpoints 3

Their only own gate had no slower flavour that kept setup above its 10 ps floor, and a buffer costs more setup than they had.
In a session of our own on that layout, other versions of the capturing flop moved hold at no setup cost (``head_beat[23]``, hold and setup at its data pin):

.. list-table::
   :header-rows: 1

   * - Flop
     - Hold
     - Setup
   * - SDFHx1, LVT (as built)
     - 6.3 ps
     - 14.9 ps
   * - SDFHx1, RVT
     - 5.1 ps
     - 13.2 ps
   * - SDFHx3, LVT
     - 8.0 ps
     - 14.8 ps
   * - SDFHx2, SLVT
     - 8.6 ps
     - 16.3 ps
   * - SDFHx4, LVT
     - 11.2 ps
     - 9.1 ps

``mend_hold`` now first tries every size and flavour of the capturing flop and keeps the best one while setup at the data pin stays above the floor and the flop's output keeps its own hold and setup floors.
The ECO stage then mended all 30 endpoints and left none (18 mended and 5 left on run 21's layout).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 21 (5b41787)
     - This layout (4ecca79)
   * - ECO stage, setup and hold
     - +10.2 and +7.1 ps
     - +10.6 and +9.3 ps
   * - Cells, delay cells
     - 65,169, 14,154
     - 64,370, 13,130
   * - ``make flat-timing``, setup and hold
     - +17.8 and +0.2 ps
     - +18.2 and +0.9 ps
   * - Flat stream inputs, setup and hold
     - +31.8 and +10.7 ps
     - +33.4 and +9.1 ps
   * - ``slack`` (sign-off, alone), setup and hold
     - +3.2 and +6.3 ps
     - +3.3 and +7.6 ps
   * - ``ir``, VDD and VSS
     - 3.18% and 3.18%
     - 1.37% and 1.47%

Sign-off's checks run alone on this layout: ``slack`` (84 of 84), ``electrical`` and ``corners`` with ``-j 6`` in 32 minutes; ``ir`` in 17 minutes; ``size``, ``structure``, ``placement``, ``grid``, ``lvs``, ``crossings``, ``macros``, ``routing`` and ``drc`` pass, the last on its 569 drawn windows in 72 minutes with ``-j 4``.
``goals`` could not be judged in that partial run, because its bench figures come from the bench, which was left out.
The worst setup path is still ``stream1_a_data[423]`` into ``u_slice1`` at +3.3 ps (func and capture, SS), and the worst hold path ``u_buffer.u_queue.read_select[3]`` at +7.6 ps (FF).
Equivalence of the routed netlist, ``make check-final``, ``make handoff`` with its read-back check and ``make netlist-sims`` (all chains, reset, BIST, TAP and the three stuck-bit runs, on this commit's netlists) pass.

What fails
----------

``make flat-timing`` fails in its four hold runs: no endpoint misses hold (+0.9 ps), but the stream inputs keep +9.1 ps against the 10 ps that the check asks of them.
This is the stream-window target of ``signoff/pending`` (``dcu_top_stream_window``): the window between setup at SS and hold at FF on these paths is some 12 ps at sign-off, and every layout so far has put it on one side or the other.

Timing audits
-------------

``signoff run signoff/dcu_top.toml --only clocks,exceptions,constrained,sdc -j 8`` ran on run 21's layout (commit 5b41787) in 4 hours 13 minutes, one process at a time, beside the runs above:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed
   PASS  clocks       44 of 44 items passed
   PASS  constrained  33 of 33 items passed
   PASS  sdc          40 of 40 items passed
   figures: timed_endpoints=1.458e+05 exceptions=26 excepted_endpoints=20938 max_delays_ns=13.981

Run 11 had excepted 30,474 endpoints; the reset crossings of run 17 account for the fall.
This layout has the same constraints, placement and clock tree, but the audits were not run again on it, so ``clocks`` here rests on the whole run still to come.

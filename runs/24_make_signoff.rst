``make signoff``: whole sign-off runs of both levels
====================================================

Date: 2026-12-23.
``make signoff SIGNOFF_ARGS="-j 6 --record"`` on commit f90d22c, whose layouts are those of commit 4ecca79 (runs 22 and 23), in the project's build folder with every layout already built.
It ran the slice's layout targets (up to date), then the slice's whole run beside the top's layout targets, the project's checks and the top's whole run.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - ``signoff run signoff/dcu_slice.toml -j 6 --record``
     - SIGNOFF PASS dcu_slice, 28 checks passed
     - 71 minutes
   * - top layout, power sources, hand-off views, equivalence of both final netlists, ``check-final``, group slack
     - pass (all up to date but the hand-off views and equivalence)
     - 2 minutes
   * - ``make flat-timing``
     - **fails**: the stream inputs keep +9.1 ps of hold against its 10 ps margin; no endpoint misses
     - 2 minutes
   * - ``make netlist-sims``
     - pass
     - 6 minutes
   * - ``signoff run signoff/dcu_top.toml -j 6 --record``
     - SIGNOFF FAIL dcu_top: 28 checks passed, ``levels`` failed
     - 5 hours 51 minutes
   * - ``make signoff`` as a whole
     - fails, on ``flat-timing`` and the top's ``levels``
     - 6 hours 0 minutes; the largest process 21.5 GB, the machine at most 26.2 GB in use where sampled (from 18:13 on, trial layouts included)

Slice
-----

.. code-block:: text

   PASS  slack        72 of 72 items passed, 828 s
   PASS  ir           2 of 2 items passed, 1650 s
   PASS  drc          3 of 3 items passed, 2039 s
   PASS  mutants      2 of 2 items passed, 2151 s
   PASS  exceptions   3 of 3 items passed, 4246 s
   PASS  constrained  33 of 33 items passed, 4248 s
   PASS  clocks       20 of 20 items passed, 4248 s
   PASS  sdc          38 of 38 items passed, 4251 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS dcu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure is the same as in run 12 (setup +25.2 ps at SS, hold +11.1 ps at FF, port skew 21.7 ps, IR drop 0.48%, 79,129 cells), and the rows it wrote to ``runs/signoff.csv`` equal the committed ones.

Top
---

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  bench        17 of 17 items passed
   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  grid         7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        5 of 5 items passed
   PASS  lvs          7 of 7 items passed
   PASS  crossings    17 of 17 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  corners      17 of 17 items passed
   PASS  macros       11 of 11 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
         drop/VDD 0.74529 % (at most 1.8), 5.22 mV at clkbuf_20_11_0_clk (710.478, 187.65)
         drop/VSS 0.74086 % (at most 1.8), 5.19 mV at clkbuf_leaf_155_clk (710.316, 212.22)
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       44 of 44 items passed
         port_skew/func/SS/clk: 0.019855 ns (at most 0.037035), scan_lockup_3_0/CLK at 0.7928, mean 0.7729; 0 of 550 port registers over
   PASS  constrained  33 of 33 items passed
   PASS  sdc          40 of 40 items passed
   PASS  routing      6 of 6 items passed
   FAIL  levels       0 of 1 items passed
         fail dcu_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        3 of 3 items passed
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dcu_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

Every check but ``levels`` passed, ``ir``, ``clocks``, ``constrained``, ``exceptions`` and ``sdc`` among them, on this layout for the first time in a whole run.
Setup is +3.3 ps (``stream1_a_data[423]`` into ``u_slice1``, SS) and hold +7.6 ps (FF), as in run 23; 64,370 cells, 13,130 of them delay cells; 20,938 excepted endpoints.

``levels`` failed although the slice's run had passed on the same GDS (sha256 3533d7ca... in both) and RTL.
The top's run started at 15:32, an hour before the slice's run ended at 16:34, and read the slice's report before that; ``signoff run signoff/dcu_top.toml --only levels`` on the same files after both runs passed (1 of 1 items, 41 s).
So the arrangement of ``make signoff`` was wrong, not the design: the Makefile now starts the top's whole run once the slice's has ended, and ``signoff/pending`` lists ``dcu_top:levels`` until a whole run shows it.
Run that way, ``make signoff`` takes about 71 minutes longer, some 7 hours against the 6.5 hours asked for; the audits take 4 hours 35 minutes of the top's run, one mode at a time (func 61, shift 68, bist 70, capture 76 minutes), and the constraint rewrite of run 18, which we expect to save 20 to 25 minutes, is still not in the design.

The whole run read the static drop at 0.75% per rail, where ``--only ir`` had read 1.37% and 1.47% on the same layout (run 22). We did not trace the difference; the README gives the whole run's figure and the larger one beside it.

The stream-input window
-----------------------

The top's sign-off timing reads the stream inputs into the slices at +3.3 ps of setup at SS (``stream1_a_data[423]`` into ``u_slice1``) and +19.2 ps of hold at FF (``stream3_a_data[71]`` into ``u_slice3``), the same in func, capture and bist, from the per-endpoint slacks of its timing sessions.
Flat timing reads the same paths at +33.4 ps and +9.1 ps.
Run 23 called the window at sign-off "some 12 ps"; it is 22.5 ps, and the two views disagree on where it lies.

A session of our own on the flat netlist and parasitics of this layout (func, one corner a session, the clock arrival that the budgets count from, midway between early and late) measured why:

.. list-table::
   :header-rows: 1

   * - Registers on ``clk``
     - Count
     - Mean arrival at SS
     - Mean arrival at FF
   * - the top's own
     - 14,950
     - 760.9 ps
     - 477.8 ps
   * - the slices', but their stream pin registers
     - 77,812
     - 736.7 ps
     - 468.4 ps
   * - the slices' stream pin registers
     - 4,560
     - 723.1 ps
     - 461.7 ps
   * - all
     - 97,322
     - 739.8 ps
     - 469.5 ps

The top's sign-off counts the port budgets from the register nearest its own registers' mean (``u_stop2.g_merge.u_chain.main_data[299]``, 758.8 ps at SS and 477.6 ps at FF), since a slice is a block and none of its registers is a sink there.
Flat timing counts them from the mean of all registers, and the slices' registers outnumber the top's five to one.
That reference is 21.1 ps earlier at SS and 8.2 ps earlier at FF, which gives flat timing about 21 ps more setup and 8 ps less hold on every input.
Together with the 9 ps by which sign-off's extraction reads these paths later (run 20), that accounts for the two views: 3.3 + 21 + 9 = 33 ps of setup, 19.2 - 8 = 11 ps of hold against the 9.1 ps measured.

The slices' registers sit 24 ps (SS) and 9 ps (FF) ahead of the top's.
The flow takes one series buffer out of each slice pin's branch on purpose (-14.5 to -15.8 ps at SS, run 15); the rest comes from how the tree builder balanced each slice pin against the slice's own tree, which its timing view gives as 275 to 343 ps at SS, and we did not take that part apart.

From these figures alone, with the padding held as it is: moving the whole slices later moves the flat reference by 85% of the shift, since the slices hold 85% of the registers, so it trades the top's setup for the top's hold almost one for one and leaves flat hold nearly where it is.
The ECO stage does not hold the padding, though, as the trials below show.

Two trial layouts of the top, on a copy of the project and not in the design, tested this while the whole runs went on (slice unchanged, the top rebuilt from its floorplan, sign-off's ``slack`` alone on each):

.. list-table::
   :header-rows: 1

   * - Top layout
     - Sign-off, stream setup / hold
     - Flat, stream setup / hold
     - Flow's ECO stage, all paths, setup / hold
     - Delay cells at the top
   * - this run (commit 4ecca79)
     - +3.3 / +19.2 ps
     - +33.4 / +9.1 ps
     - +10.6 / +9.3 ps
     - 13,130
   * - A: no slice pin taken earlier (slice pins 14 ps later at SS, 8 ps at FF)
     - +4.2 / +19.6 ps
     - +23.5 / +15.1 ps
     - +6.2 / +8.4 ps
     - 14,456
   * - B: as A, the ECO stage keeping 21 ps of setup instead of 12
     - +13.4 / +12.5 ps
     - +31.4 / +8.4 ps
     - +4.6 / +7.1 ps
     - 13,895

Trial A passes flat timing, stream margin included, but sign-off's stream setup hardly moved, and it took 1,326 more delay cells. We read this as the ECO stage at work: it repairs setup and hold together and pads hold until setup reaches its 12 ps floor, which sign-off's extraction reads about 9 ps lower.
So sign-off's stream setup follows that floor more than where the slices are clocked.
Trial B raised the floor: sign-off then read +13.4 ps of setup and +12.5 ps of hold on the stream inputs, both over 10 ps, but the repair padded less and flat hold fell to 8.4 ps, and the ECO stage left four hold endpoints under its target.
The worst setup and the worst hold on the stream inputs are at different pins (``b_data[19]`` of slice 1 and ``a_data[209]`` of slice 3 in trial A), so the window per pin, which the repair sees, is narrower than the sum of the two worst figures.
Neither trial passes both views, and neither went into the design; trial B's sign-off figures say that the floor, with the slices clocked later, is the lever for the sign-off side.
The item stays open in ``signoff/pending`` under ``dcu_top_stream_window``.

Clean checkout
--------------

A clean clone of commit f90d22c ran ``.ci/run`` with an empty ``HOME`` in 30 minutes (16 steps passed, peak 3.2 GB in one process), beside the runs above.
Its routed databases, final netlists and the top's routed DEF are byte for byte those of the build that ``make signoff`` judged, and its GDS files differ from them only in the date stamps of their library and structure records (one and 248 records in the slice, one and 282 in the top).
``make signoff`` itself was not run from a clean checkout; in that case it would add the layouts, which CI's clean clone built in about 6 minutes (synthesis and layout of both levels); the clone ran while the slice's and the top's runs were going, and may have slowed them.

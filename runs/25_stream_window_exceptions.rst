Stream-input window and the crossing exceptions
===============================================

Date: 2026-12-24.
The machine was new and ``build/`` empty. ``make slice-layout top-layout`` rebuilt both levels from the committed files of commit 06173b0 in 15 minutes, with the same figures as run 24: 64,370 cells at the top, +10.6 ps of setup and +9.3 ps of hold after the ECO stage.
This run then tried four top layouts on copies of the project, each with the slice unchanged, took the last into the design (commits 302787c and 5f278d0), and found in CI that its placement stage had read the crossing exceptions before the cells they name existed; with that mended (commit 07a4717) the top's layout changed once more, and that fifth layout is the design's.
The slice's whole run went beside them, on the rebuilt slice.

Crossing exceptions from their launching cells
----------------------------------------------

Run 18 found that the four exceptions from the whole ``clk`` clock (``clk`` to ``reg_clk`` and ``clk`` to ``tck``, a bound and a hold false path each) slow every port query of the timing audits, and that a first rewrite, from the launching registers, failed the placement stage at -674.9 ps because the lockup latches that it named did not exist yet when placement read the constraints.
A session of our own on the routed top of run 24 listed every ``clk``-clocked start point in the fan-in of the data pins of ``reg_clk`` and ``tck`` registers, in all four modes:

.. list-table::
   :header-rows: 1

   * - Towards
     - Launching cells, every mode
   * - ``reg_clk``
     - ``u_bridge.core_ack``, the 32 ``u_regs.access_rdata`` flops, and the lockup latch ``scan_lockup_7_0``
   * - ``tck``
     - the 65 ``u_bist.status_*`` flops (done, pass, aborted, index and the 56 fail flags)

The constraints now name ``u_bridge.core_ack*``, ``u_regs.access_rdata*`` and every ``scan_lockup_*`` for ``reg_clk``, and ``u_bist.status_*`` for ``tck``; where none matches, the whole clock stands in, so an exception never loses its ``-from`` list.
On that routed top, old and new constraints gave, in each of the four modes, the same setup and hold slack at all 360 data pins of ``reg_clk`` and ``tck`` registers, and the same worst slacks of the design.
Ten stream-bit path queries (setup and hold) took:

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock-level exceptions
     - Cell-level exceptions
   * - func
     - 39 ms
     - 7 ms
   * - shift
     - 9 ms
     - 7 ms
   * - bist
     - 32 ms
     - 11 ms
   * - capture
     - 24 ms
     - 5 ms

These are single timings on a loaded machine; the saving in a whole run's audits is not measured yet (run 18 expected 20 to 25 minutes).

Synthesis reads the constraints too. With the new ones it kept another of its builds (41,294 cells instead of 41,501; its estimate rated the two 0.1% apart), and the top's layout changed with it.

Top layouts
-----------

All four start from the slice of commit 06173b0. *Advance* is the series buffer taken out of each slice clock pin's branch (run 15); *floor* is the setup that the ECO stage keeps while it pads hold; *stream mend* mends the hold of stream-input ends up to 13.5 ps while 19 ps of setup stay.
Sign-off figures come from ``signoff run signoff/dcu_top.toml --only slack`` on each layout, read from its per-endpoint slacks at SS (setup) and FF (hold); flat figures from ``make flat-timing``; both are the worst over the four modes.

.. list-table::
   :header-rows: 1

   * - Layout
     - Sign-off, all / stream: setup, hold
     - Flat, all / stream: setup, hold
     - ECO stage setup / hold
     - Cells, delay cells
   * - run 24 (commit 4ecca79): clock exceptions, advance, floor 12
     - +3.3 / +3.3, +7.6 / +19.2 ps
     - +18.2 / +33.4, +0.9 / +9.1 ps
     - +10.6 / +9.3 ps
     - 64,370, 13,130
   * - C: clock exceptions, no advance, floor 21, stream mend
     - +6.8 / +13.4, +5.9 / +15.6 ps
     - +16.8 / +31.4, +2.5 / +11.1 ps
     - +4.6 / +7.1 ps, 4 hold ends left under 10 ps
     - 65,107, 13,895
   * - R: cell exceptions, advance, floor 12
     - +18.0 / +18.0, +8.8 / +14.6 ps
     - +21.8 / +25.4, +5.8 / +17.4 ps
     - +18.2 / +10.1 ps
     - 68,314, 18,016
   * - RC: cell exceptions, no advance, floor 21, stream mend
     - not run
     - +13.0 / +13.0, **-8.1** / +22.7 ps
     - +19.9 / +7.5 ps
     - 67,431, 15,997
   * - R2 (commit 5f278d0): cell exceptions, advance, floor 21
     - +18.0 / +18.0, +8.8 / +14.7 ps
     - +21.8 / +25.8, +11.1 / +19.0 ps
     - +21.3 / +10.1 ps
     - 68,326, 18,027
   * - R3 (commit 07a4717, taken): as R2, the placement stage reading the constraints again after stitching
     - +5.3 / +14.8, +12.6 / +16.8 ps
     - +5.4 / +23.8, +8.5 / +20.6 ps
     - +1.6 / +12.8 ps
     - 66,380, 14,808

The whole design's sign-off hold is the worst over the corners (TT in C, FF in the others); the stream inputs' is at FF.
``slack`` passed 84 of 84 items on C, R, R2 and R3. R2's sign-off figures were read on a copy whose routed database and final netlist are byte for byte those that the project's own build made of commit 5f278d0.
R3's worst setup at sign-off is ``result_ready`` into the output queue (``u_buffer.u_queue.head_beat[515]``, +5.3 ps at SS), the deep cone that the ECO stage's hold mending already names; the ECO stage could not keep its 21 ps floor there (RSZ-0062) and ended at +1.6 ps.

What the layouts show:

* C closes the stream window in both views with the synthesis of run 24, but the ECO stage leaves four hold ends of the output queue under its 10 ps target and the whole design at +2.5 ps of flat hold.
* With the cell-level exceptions, synthesis's other build meets setup after the clock tree (+1.9 ps, against -79 ps for the old build), so the repairs have room: setup at sign-off rises from +3.3 to +18.0 ps, and flat hold from +0.9 to +11.1 ps.
  Sign-off's stream setup is then no longer held at the ECO stage's floor, and R alone keeps the stream inputs at +18.0 / +14.6 ps at sign-off and +25.4 / +17.4 ps flat.
* RC fails flat hold at 44 output ports (``result_data[497]`` at -8.1 ps, where C's worst output port read +2.5 ps). Without the advance the slices' registers, five in six of all, move the flat reference later; we did not trace why this build's output paths lose more to it than C's.
* R2 keeps R's advance and raises the ECO stage's setup floor from 12 to 21 ps, since sign-off's extraction reads the stream inputs about 8 ps later than the stage does (run 24). Its stream mend found no end under 13.5 ps, and without it the same layout results, byte for byte; it is not in the design, because it needs a change of the shared ECO library, which would rebuild the slice.
* R2's placement stage had read the constraints before stitching made the lockup latches (see below), and its repair there worked against a false -674.9 ps path and left the real placed setup at -96.3 ps. R3 reads the constraints again after stitching: the placed setup is +34.9 ps, and the routed layout is another one, with less setup than R2 but more hold, 3,219 fewer delay cells, and the stream window still over 10 ps on both sides in both views.

Delay cells
-----------

The taken layout R3 has 1,678 more delay cells than run 24's, and R2 had 4,897 more. Followed through delay cells and buffers to their sinks, in a script of our own on the final netlists:

.. list-table::
   :header-rows: 1

   * - Delay cells ending at
     - Run 24
     - R2
     - R3
   * - top registers
     - 7,225
     - 8,311
     - 8,513
   * - output ports, or nets with no cell load
     - 5,030
     - 7,371
     - 6,203
   * - other logic
     - 864
     - 2,328
     - 71
   * - slice pins
     - 11
     - 14
     - 15
   * - SRAMs
     - 0
     - 3
     - 6

The stream inputs into the slices carry almost none of them, at both layouts; their hold comes from the slices' own input padding and the path through the port buffers.
In R2 the rise came with the clock stage meeting setup: in run 24's layout hold repair there stopped short of its margin, with setup missed by 79 ps (RSZ-0062 and RSZ-0064 in the stage's log), and the ECO stage inserted 6,485 hold buffers against 9,459 in R2 and 7,305 in R3.
Flat hold rose from +0.9 ps to +11.1 ps in R2 and +8.5 ps in R3. We did not try to buy the same hold with less padding; the top's padding stays a weakness, as the first full pass recorded it.

The placement stage
-------------------

``.ci/run`` on a clean clone of commit 5f278d0 (empty ``HOME``, 55 minutes beside the sign-off runs) rebuilt the top's routed database, its final netlist and the slice's database byte for byte, and passed 15 of its 16 steps; ``slack-top`` failed:

.. code-block:: text

   FAIL dcu_top_place_setup: setup_wns_ps -674.9, not listed in signoff/pending

The path is the scan path from the lockup latch ``scan_lockup_7_0`` into ``u_bridge.rdata_q[1]/SI``, timed at placement as a plain ``clk`` to ``reg_clk`` path: the placement stage read the constraints before stitching made the lockup latches, so the exceptions' list of launching cells lacked them there, and the stage's setup repair then worked against that path. The later stages read the constraints again, which is why sign-off and the ECO stage saw nothing of it. This was the cause of the same figure in run 18's first rewrite.
The placement stage now reads the constraints again once the chains are stitched, before any repair, and the layout changes with it (R3 above). Reading them again only before the stage's figures, on R2's layout, showed the placed setup at -96.3 ps, which the stage check also fails; that variant was not kept.

The slice
---------

``signoff run signoff/dcu_slice.toml -j 6`` on the rebuilt slice, whose GDS differs from run 24's only by the date stamps in its records:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 2123 s
   PASS  ir           2 of 2 items passed, 3139 s
   PASS  drc          3 of 3 items passed, 4131 s
   PASS  exceptions   3 of 3 items passed, 8431 s
   PASS  clocks       20 of 20 items passed, 8435 s
   PASS  constrained  33 of 33 items passed, 8436 s
   PASS  sdc          38 of 38 items passed, 8441 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS dcu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of runs 12 and 24 (setup +25.2 ps, hold +11.1 ps, port skew 21.7 ps, drop 0.48% on VDD and 0.41% on VSS, lines 100% and branches 99.3%), and ``record`` compared them with the committed rows.
It took 2 hours 21 minutes, against 71 minutes in run 24, since the trials below ran beside it on the same cores.
Its report stays in the build folder, for the top's whole run on the same GDS.

Checks on the taken layout
--------------------------

On R3, each in a run of ``--only`` beside the others: ``slack`` 84 of 84, ``ir`` (1.37% on VDD and 1.47% on VSS, as on the previous layout, whose mesh is the same), ``lvs``, ``grid``, ``power``, ``placement``, ``structure``, ``size`` and ``lock`` passed.
``drc``, ``crossings``, ``electrical``, ``corners``, ``macros`` and ``routing`` were still running when this run's session closed and were stopped; they are not judged on this layout.
``make flat-timing``, ``top-lec-final``, ``check-final-top``, ``group-slack-top``, ``handoff`` and ``netlist-sims`` pass on it, and ``.ci/run`` on a clean clone of commit 07a4717 passed all 16 steps in 58 minutes (beside the runs above), rebuilding the top's routed database and final netlist byte for byte.

Results
-------

* The stream window is closed on the taken layout: +14.8 ps of setup and +16.8 ps of hold at sign-off, +23.8 ps and +20.6 ps flat, in every mode, and ``make flat-timing`` passes.
  ``dcu_top_stream_window`` leaves ``signoff/pending``.
* The top's whole run has not been run on this layout: ``clocks``, ``constrained``, ``exceptions``, ``sdc``, ``levels`` and ``record`` wait for it, and so does the time that the new exceptions save in the audits. ``dcu_top:levels`` stays in ``signoff/pending``.
* The slice's report of this run stays in the build folder; a whole run of the top on the same slice GDS can follow it at once.

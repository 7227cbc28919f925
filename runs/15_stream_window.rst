Hold padding and the stream-input window
========================================

Date: 2026-12-23.
In run 11 the stream inputs into the slices kept a window of about 14 ps at sign-off (setup +9.9 ps overall with the stream paths at +14.6 ps, hold +1.1 ps) and +2.0 ps of setup in flat timing.
Hold repair had put 10,215 delay cells into each slice, mostly behind the 1,040 stream pins, and the top grew from 42,278 synthesized cells to 69,608 routed ones, 15,891 of them delay cells.

Cause
-----

A stream input counts from the mean clock arrival with no minimum delay.
Inside the slice, its pin register sits behind the pin gate at the mean or just after it, so every input needed 30 to 47 ps of padding at FF.
At the top, the slices' pins are fed by long chains of lightly loaded buffers, whose delay shrinks less from SS to FF than the top's own leaves do: balanced at SS, the slices' registers came out about 47 ps after the top's mean at FF, so the top padded the stream ports again.
The delay cells take about 2.5 times as long at SS as at FF (``HB3xp67``: 80 ps against 31 ps), the clock tree about 1.6 times, so every ps of hold bought with padding costs more setup than a ps bought with clock skew.

What we tried
-------------

Each row is a full rebuild of the layouts from the same RTL; "top view" is the top's own timing with the slices' Liberty views and the flow's extraction (from row 7 on with the constraints read after extraction, and in row 8 one corner a session, as sign-off does), "flat" is ``make flat-timing`` (stream inputs only, worst mode).

.. list-table::
   :header-rows: 1

   * - Layout
     - Stream setup / hold, top view
     - Stream setup / hold, flat
     - Delay cells, slice / top
     - Verdict
   * - run 11
     - +6.3 / +8.5 ps
     - +2.0 / +14.7 ps
     - 10,215 / 15,891
     - the start
   * - 1: slice pin registers one tree level early (-14 ps at SS, -8 ps at FF, routed)
     - +5.5 / +11.6 ps
     - +4.7 / +20.2 ps
     - 9,037 / 15,120
     - kept: fewer cells, wider flat window
   * - 2: as 1, slice hold repaired only after routing
     - not measured
     - -4.2 / +31.2 ps, other paths -9.3 ps setup
     - 7,849 added in the ECO stage
     - dropped: the top padded what the slice no longer did
   * - 3: slice pin registers two levels early (-31 ps at SS, placed)
     - +9.3 / -1.2 ps
     - -7.5 / +16.3 ps
     - not measured / 14,649
     - dropped: padding per input did not shrink, the window did
   * - 4: as 1, and each slice pin two series buffers early at the top (-31 to -38 ps at SS)
     - not measured, top hold -11.0 ps
     - +31.1 / +12.1 ps, other hold -16.3 ps
     - not measured
     - dropped: ``result_ready`` paths into the output queue lost hold
   * - 5: as 1, each slice pin one series buffer early (-14.5 to -15.8 ps), top repair keeps 12 ps of setup
     - +11.3 / +16.8 ps, top hold -0.2 ps
     - +22.1 / +19.5 ps
     - 9,037 / 15,399
     - kept, with the last hold misses mended
   * - 6: as 5, with the ECO stage mending the last hold misses (commit 1b3abd0)
     - +10.6 / +16.8 ps; sign-off's own timing -6.7 ps of setup
     - +21.4 / +19.4 ps
     - 9,037 / 15,399
     - dropped: the ECO stage counted the budgets from another register than sign-off (run 20)
   * - 7: as 6, the ECO stage reading the constraints again after extraction (commit 1d853fc)
     - +11.3 / +17.2 ps (SS and FF in one session); sign-off's ``slack`` passed at +2.9 and +4.5 ps
     - +32.0 / +10.5 ps, other hold -3.6 ps
     - 9,037 / not counted
     - dropped: flat hold failed behind ``result_ready``
   * - 8: as 7, mending those hold misses up to 10 ps (commit 5b41787)
     - +10.9 / +17.0 ps
     - +31.8 / +10.7 ps
     - 9,037 / 14,154
     - the layout now in use

The slice's pin registers are moved by ``advance_clock_pins`` (``flow/lib/early_clock.tcl``): after the tree, every branch that leaves the way from the root to the two pin gates gets one buffer, level by level from the gates up, until the registers reach the target.
Level 1 put them at -18.9 ps on the placed tree and -14.0 ps (-18.8 to -9.1) routed; level 2 would have put them at -31.1 ps placed, too near the 37 ps port-skew bound.
At the top, ``advance_block_clock`` takes out one buffer that the tree builder strung in series on each slice pin's own branch, so no other sink moves, and stops where the next removal would overshoot the target.

Result
------

On the layout of commit 5b41787 every flat session passes, with the stream inputs at +31.8 ps of setup and +10.7 ps of hold in func, capture and bist (shift leaves them untimed), and the whole top at +17.8 ps and +0.2 ps.
In the top's own timing, read as sign-off reads it but with the flow's extraction, the stream inputs keep +10.9 ps and +17.0 ps.
Sign-off's extraction puts them about 9 ps later (run 20), so at sign-off the setup side is expected near +2 ps, under the 10 ps asked for; the README gives sign-off's figure.
The slice has 1,178 fewer delay cells (9,037), and the top 1,737 fewer (14,154), so the window was not bought with padding.
The top's routed cells fell from 69,608 to 65,169.

The hold margin stays at 10 ps in both levels.
Flat timing reads hold inside the slices at +10.7 ps against +11.1 ps in the slice's own sign-off run, so the flat view costs under 1 ps inside the block.
The ``make flat-timing`` sessions now report ``stream_wns_ps`` and fail under 10 ps; on the layout of commit f39bb2b they failed as they should, at +4.7 ps.

Not explained: in attempt 3 the window narrowed although the pin registers were another 12 ps earlier. The slice still took about one delay cell per input, and we did not trace the top's side of it.
Attempt 1 raised the slice view's latest clock-tree path by 21 ps (321 to 343 ps at SS), because the branches off the pin gates' way got a buffer, and the top's tree met that with an earlier slice pin.

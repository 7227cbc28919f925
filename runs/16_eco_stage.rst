ECO stage
=========

Date: 2026-12-23.
The repair on routed wires used to sit inside ``route.tcl`` of each level.
It is now a stage of its own, ``flow/<level>/eco.tcl``, on the routed database (commit 8c4e936):

#. read ``route.odb``, extract the routed parasitics and note every signal net's pins and their places;
#. repair on the extracted wires (hold at 10 ps in the slice; setup at 12 ps and hold at 10 ps together at the top) inside an incremental global route;
#. at the top, mend the endpoints where hold repair stopped at the setup margin (RSZ-0064), each on its own cells: slower threshold flavours from the data pin back, then a buffer, a step kept only while setup stays above 10 ps and until hold reaches 10 ps;
#. legalize, release the wires of every net whose pins changed or moved, end the incremental global route and route those nets again;
#. save ``eco.odb`` and report the stage's slack and router markers, which ``make slack-slice`` and ``make slack-top`` judge.

``route.tcl`` now only routes, saves ``route.odb`` and reports the slack before the ECO stage, and ``finish.tcl`` reads ``eco.odb``.
The CI runs the stage as part of ``slice-layout`` and ``top-layout``.

Result on the layout of commit 5b41787 (the slice's as in commit 1b3abd0):

.. list-table::
   :header-rows: 1

   * - Level
     - Routed (before the ECO)
     - ECO stage
     - Nets routed again
     - Cells
   * - slice
     - setup +23.1 ps, hold -2.2 ps, no marker
     - setup +22.1 ps, hold +11.3 ps, no marker
     - 7,741
     - 75,246 to 79,129
   * - top
     - setup -25.2 ps, hold -8.5 ps, no marker
     - setup +10.2 ps, hold +7.1 ps, no marker
     - 13,348
     - 57,885 to 65,169

At the top, the ECO stage reads the constraints again once the routed parasitics are in, so that the budgets count from the same register as at sign-off (run 20).
Hold repair leaves registers in the output queue under the margin: registers behind the queue's head gate that take ``result_ready`` through a deep cone shared with setup-critical paths.
The mending brought 18 of them to the 10 ps margin while keeping 10 ps of setup, and left 5 where no step kept that much setup.
On the layout of commit 1b3abd0, with a 3 ps target and a 4 ps floor, it had brought eight endpoints to +3.5 to +5.0 ps, and a second hold pass of ``repair_timing`` with a 7 ps and then a 2 ps setup margin, tried before the mending, inserted 1,526 more buffers and left the worst endpoint at -0.2 ps.
Each ECO stage takes under a minute on this machine, with the incremental detailed route about 5 seconds.

The flow's timing against sign-off's
====================================

Date: 2026-12-23.
A sign-off run of ``slack`` alone on the top layout of commit 1b3abd0, where the flow had seen the stream inputs at +10.6 ps of setup, failed them:

.. code-block:: text

   func/SS/setup.rpt: -0.0067 slack (VIOLATED)
   Startpoint: stream1_a_data[377] (input port clocked by clk)
   Endpoint: u_slice1 (rising edge-triggered flip-flop clocked by clk)

We took the difference apart in sessions of our own on that layout, with the stream inputs' worst setup slack at SS:

.. list-table::
   :header-rows: 1

   * - Session
     - Stream setup
   * - the flow's ECO stage: constraints read before extraction, SS and FF loaded
     - +10.6 ps
   * - the same, constraints read again after extraction
     - +0.6 ps
   * - SS alone, the flow's extraction, constraints read again after extraction
     - +2.6 ps
   * - SS alone, sign-off's parasitics, constraints read again after them
     - -7.9 ps
   * - sign-off (``slack``, func, SS)
     - -6.7 ps

Two causes add up:

* The budgets' reference is the register nearest the mean clock arrival when the constraints are read. The flow's ECO stage read them before extraction, so it repaired against another register, some 10 ps from sign-off's.
  The top's ECO stage now reads them again after extraction (commit 1d853fc), at both reports too.
* Sign-off extracts the layout again with its own extraction, which put the slices' clock pins and the input paths about 9 ps later than the flow's extraction of the same wires (a clock net of the tree read 12.09 fF against 11.39 fF).
  We found no setting that brings the two together, so the flow keeps 12 ps of setup in its repair, and the stream inputs read about 9 ps less at sign-off than in the flow.

The hold side agrees within 0.5 ps (+10.6 ps in our FF session with the flow's extraction against +10.1 ps at sign-off).

With the constraints read again, the top of commit 1d853fc passed sign-off's ``slack`` in all 84 items, at +2.9 ps of setup (capture and func, SS) and +4.5 ps of hold.
Flat timing then read -3.6 ps of hold at six output-queue registers behind ``result_ready``, because flat timing counts the budgets from the mean of every register, slices' included, and the early slices pull that mean ahead.
Commit 5b41787 mends those endpoints up to 10 ps of hold while 10 ps of setup stay, and its sign-off timing is in the README.

Not changed: the slice's flow still reads its constraints before extraction in its ECO stage.
Its sign-off run passed with +25.2 ps of setup and +11.1 ps of hold, so its layout was kept as signed off, and the change waits for the slice's next layout.
Flat timing still reads the flow's parasitics, so its stream figures are some 9 ps kinder than sign-off's would be.

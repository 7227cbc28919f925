Wider stream windows in the slice, and the top's stream mends against sign-off
===============================================================================

Date: 2026-12-25.
The slice was laid out again from its ECO stage and the top from its clock stage, on the placements of run 29.
Each top layout below was judged by sign-off's ``slack`` run alone (``--only slack``, its own ``--out``), and the last one was to be judged by both levels' whole runs.
It was not adopted: the top's whole run was stopped when the machine ran out of memory (below), and there was no time for another, so the layouts of run 30 (top) and run 29 (slice) stay current.
The flow changes and the slice's longer time-out are kept as ``runs/32_stream_windows.patch``, which applies to commit 639a9fe (commits 42fa9b4, 2fb5dd8, b12d4ed and 2d7979d there).

Why the slice
-------------

Run 31 showed that moving a slice's clock or padding its pins at the top only moves a ``last`` pin's window: a cell of delay *d* at FF costs about 2 *d* at SS, so for setup *S* and hold *H* at the pin the sum *S* + 2 *H* stays where it is.
That sum is set where the path ends, inside the slice, and by the share of wire in the clock paths.
Read in sign-off's own sessions of the slice (run 29's layout, slice alone), ``b_last`` and ``a_last`` end on two registers:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup at SS, ``u_input_a.ready_q`` / ``u_input_b.ready_q``
     - Hold at FF, ``u_input_a.ready_q`` / ``u_input_b.ready_q``
   * - ``b_last``
     - +14.8 / +24.9 ps
     - +40.1 / +29.5 ps
   * - ``a_last``
     - +22.8 / +32.8 ps
     - +37.8 / +32.1 ps

Setup is set by stream A's ready register and hold by stream B's.
The slowest path into ``u_input_a.ready_q`` ends in ``hold10822``, an HB1xp67 in RVT (34.0 ps at SS, 13.0 ps at FF) that the repair put in front of the register's data pin, and that no fastest path from the pins passes.
It narrowed both windows by its whole delay at SS.

The slice's ECO stage now gives each delay cell on a control pin's slowest path, that the pin's fastest path does not pass, the faster size or flavour that gives the pin most setup while every control pin keeps its hold and every path through the cell keeps the 10 ps margin (commit 42fa9b4).
One cell changed: ``hold10822`` took the SLVT flavour.
The slice's view, written from its routed database one corner a session:

.. list-table::
   :header-rows: 1

   * - Arc
     - Run 29
     - Run 32
   * - ``b_last`` setup at SS, falling / rising
     - -31.8 / -44.8 ps
     - -42.6 / -56.8 ps
   * - ``a_last`` setup at SS, falling / rising
     - -41.1 / -40.0 ps
     - -53.2 / -50.7 ps
   * - ``b_last`` and ``a_last`` hold at FF
     - 135.6 to 139.5 ps
     - the same, within 0.04 ps

The slice's stage figures at the end of its flow are those of run 29 but for its setup at FF.

The top
-------

The slice's views changed, so the top was laid out again from its clock stage on the same placement.
The tree came out with the same latencies as in run 30; the repairs after it did not, and in layout a the register nearest the mean clock arrival, the port budgets' reference, sat 3.7 ps earlier at FF than in run 30, which takes that much hold from every stream pin.

.. list-table::
   :header-rows: 1

   * - Layout
     - ECO stage setup / hold
     - Sign-off setup / hold
     - Stream pins under 10 ps at sign-off
   * - run 30 (current before)
     - +10.8 / +5.2 ps
     - +7.3 / +6.8 ps
     - 6, worst ``u_slice0/b_last`` +7.3 / +7.0 ps
   * - a: the slice's new views, and the ECO stage's stream mend may also size or take out the pin's own cells, the port buffer included (from run 31's trial d)
     - +7.2 / +1.8 ps
     - +11.1 / +6.7 ps
     - 13: ``u_slice0/b_last`` +13.9 / +7.5 ps, ``u_slice1/b_last`` +19.1 / +9.1 ps, ``u_slice0/a_last`` +28.8 / +9.2 ps and ten ``u_slice0/b_data`` pins at +8.3 to +9.98 ps of hold
   * - b: and every stream pin with less than 13 ps of hold is padded while setup keeps 15 ps (commit 2fb5dd8)
     - +7.3 / +1.8 ps
     - +12.0 / +6.9 ps
     - 1: ``u_slice0/b_last`` +13.8 / +8.1 ps
   * - c: and before the mend's one-move search, each cell that serves a pin short of the target takes the size and flavour that leaves most setup plus twice hold (commit b12d4ed)
     - +7.2 / +1.8 ps
     - +9.8 / +6.7 ps
     - 2: ``u_slice0/b_last`` +15.6 / +9.2 ps, ``u_slice2/b_last`` +9.8 / +13.2 ps

In layout a, the stream pins' hold in the flow's own routed timing and in sign-off's differed by slice: sign-off read hold 3.0 ps worse into slice 0, 2.1 ps worse into slice 1, 0.5 ps worse into slice 3 and 1.1 ps better into slice 2, and setup 1.1 ps better into slice 0 and 4.3 ps worse into slice 2.
Layout b pads against the worst of these: 13 ps of hold where 15 ps of setup stay.

In layout b, ``u_slice0/b_last`` kept an HB2xp67 in LVT as its port buffer (45.2 ps at SS, 18.3 ps at FF), and its setup plus twice hold was 29.9 ps, short of the 30 ps that 10 ps on both sides needs.
The mend moves one step at a time while the smaller of hold and setup less 5 ps rises, so it never took a faster port buffer, which first lowers hold.
In layout c that cell is sized first, and the sum rose to 33.9 ps (+15.6 ps of setup, +9.2 ps of hold).
The mend judges setup by the flow's timing less 5 ps, and sign-off read ``u_slice2/b_last`` 4.3 ps worse than the flow in layout a; in layout c that pin keeps +9.8 ps of setup with +13.2 ps of hold, so its setup plus twice hold, 36.2 ps, leaves room for 10 ps on both sides, but the split came out 0.2 ps short.
The other ``last`` pins keep their 10 ps: ``u_slice1/b_last`` +20.5 / +10.5 ps, ``u_slice3/b_last`` +18.8 / +10.6 ps, and ``u_slice0/a_last`` to ``u_slice3/a_last`` at least +21.5 ps of setup and +10.8 ps of hold.
Layout c was taken to the whole runs: its worst stream pin misses by 0.8 ps where layout b's missed by 1.9 ps.
Both pins leave room for 10 ps on each side (33.9 and 36.2 ps of setup plus twice hold); a split judged by sign-off's own reading was not tried, since the whole runs of both levels had to start.

Own checks
----------

On the slice of commit 42fa9b4: ``slack-slice``, ``check-final-slice``, ``group-slack-slice`` and ``slice-lec-final`` pass. On layout c: ``slack-top``, ``check-final-top`` (SLVT 6.5%, the top's own utilization 25.9%), ``group-slack-top``, ``check-power-sources``, ``top-lec-final``, ``handoff`` (the chain lists of both levels equal to run 30's) and ``netlist-sims`` pass.
``make flat-timing`` passes in every mode: setup +9.3 ps and hold +3.3 ps, the stream pins +20.4 ps of setup and +12.4 ps of hold (layout b: +18.7 and +11.8 ps), which would drop flat timing's four stream-hold rows from ``signoff/pending``.
Flat timing reads the slice's own netlist and parasitics; sign-off reads the slice through its view, and there two pins keep less than 10 ps.

Whole runs
----------

* The slice's whole run on the layout of commit 42fa9b4 (``-j 8``, beside the top's layout, slack runs and probes) passed 24 checks, its slack as in run 29 (setup +13.9 ps, hold +12.7 ps).
  Its ``clocks``, ``constrained``, ``exceptions`` and ``sdc`` checks failed unread: the functional mode's timing audit, some 55 minutes of work, passed the default time-out of 60 minutes.
  Commit 2d7979d gave the slice's configuration three times the time-out, as the top's already has; it is part of the patch.
* The top's whole run on layout c (``-j 12``) started beside the own checks and a second run of the slice, and passed 20 checks (among them ``slack``, ``power``, ``gatesim``, ``bench``, ``mutants`` with the same survivors as run 30, and ``lvs``).
  After 40 minutes the machine ran out of memory and its controller was killed (15 GB); ``ir``, ``drc``, ``clocks``, the mode audits and ``levels`` were not read.
* A second whole run of the slice on the same layout, with three times the time-out and ``-j 4``, passed 21 checks in the 103 minutes before it was stopped (``slack``, ``ir``, ``gatesim``, ``bench``, ``coverage``, ``lvs`` and ``crossings`` among them) for this stop's deadline, with ``drc``, ``mutants``, ``clocks``, ``constrained``, ``exceptions``, ``sdc`` and ``goals`` not ended; two of the four mode audits had run 32 and 41 minutes.

What next
---------

Layout c needs both whole runs, the slice's first, then the top's alone: together with the own checks the runs passed the machine's 47 GB.

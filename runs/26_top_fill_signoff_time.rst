The top's whole run, and what made it slow
============================================

Date: 2026-12-24.
Two whole runs of the top, ``signoff run signoff/dcu_top.toml -j 8 --record``, alone on the machine (15 cores, 47 GiB), in the project's build folder.
The slice's layout and its PASS report of run 25 (slice GDS sha256 4cd80b48...) were in place and did not change.

Run A: the layout of run 25 (commit 07a4717)
--------------------------------------------

Started at 04:54 and stopped at 07:50, with 21 checks passed (lock, size, structure, design, bench, coverage, equiv, rtl, gatesim, mutants, lvs, placement, crossings, grid, drc, macros, power, parasitics, electrical, slack, corners) and none failed.
Its IR session read 1.37% of drop on VDD, the figure of ``--only ir`` on the same layout (run 25); the check had not reported VSS when the run was stopped.

It was stopped because it could not end within the working session.
Its twelve timing sessions (four modes at SS, TT and FF) ran one after the other, 6 to 19 minutes each, and the first mode audit began only after 2 hours 26 minutes; the audits then ran one at a time too, at about 1.6 ports a second, which puts the run's end at seven hours or more.
The machine was mostly idle meanwhile: a load of 1 with one OpenROAD process.

Cause
-----

Sign-off lets its OpenROAD runs go side by side only while an estimate of their memory fits 80% of the machine, and it estimates from the size of the routed database that it writes from the layout: 60 bytes for each byte in its own process, 22 in each tool run.
The top's database was 446 MB there (558 MB in the flow), so its own share (27 GB) and one tool run (10 GB) filled the 40 GB, and every timing session and audit had to wait for the one before.

Most of that database was fill.
The top's core is three quarters free of cells, and the finishing stage filled it with the two-site fillers only, 1,623,221 of them (1,069,665 of one flavour alone), beside 66,380 cells.
The routed database before fill was 176 MB.

Fix
---

The finishing stage now places the kit's decap cells first (1, 2, 4, 6 and 10 times as wide), and the fillers only in the gaps that are left (commit def7df9).
No cell or wire moves; only the fill and everything written after it change.

.. list-table::
   :header-rows: 1

   * - Top, finishing stage
     - Fillers alone (run A)
     - Decaps first (run B)
   * - fill instances
     - 1,623,221
     - 211,971
   * - routed database, flow / sign-off's copy
     - 558 MB / 446 MB
     - 226 MB / 131 MB
   * - router markers after fill
     - 0
     - 0
   * - sign-off timing sessions
     - one at a time, 2 h 20 min for twelve
     - five at a time, 12 minutes for twelve
   * - first mode audit begins
     - after 2 h 26 min
     - after 21 minutes, three modes at once

Sign-off's slack is the same to the tenth of a picosecond on both fills (setup +5.3 ps, hold +12.6 ps; stream inputs +14.8 ps and +16.8 ps), since sign-off's extraction does not see the fill.
The flow's own extraction does see the fill cells' shapes: the top's SPEF moves by about 0.3% of capacitance on some nets, and ``make flat-timing`` now reads setup +6.6 ps and hold +11.3 ps, and +25.1 ps and +22.7 ps on the stream inputs (against +5.4, +8.5, +23.8 and +20.6 ps on the old fill, run 25).

The slice's fill is unchanged; its database is 266 MB, and its whole run takes 71 minutes beside the top's layout.

Run B: the new fill (commit def7df9)
------------------------------------

Started at 07:54 and stopped at 10:34, at the end of the working session, with 23 checks passed (lock among them) and none failed; it gave no verdict.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    7 of 7 items passed, 56 s
   PASS  placement    4 of 4 items passed, 91 s
   PASS  design       14 of 14 items passed, 115 s
   PASS  grid         7 of 7 items passed, 245 s
   PASS  crossings    17 of 17 items passed, 262 s
   PASS  bench        17 of 17 items passed, 623 s
   PASS  equiv        6 of 6 items passed, 645 s
   PASS  coverage     3 of 3 items passed, 685 s
   PASS  parasitics   3 of 3 items passed, 1257 s
   PASS  electrical   25 of 25 items passed, 1262 s
   PASS  slack        84 of 84 items passed, 1286 s
   PASS  corners      17 of 17 items passed, 1286 s
   PASS  macros       11 of 11 items passed, 1298 s
   PASS  rtl          6 of 6 items passed, 1371 s
   PASS  gatesim      24 of 24 items passed, 1580 s
   PASS  power        5 of 5 items passed, 1637 s
   PASS  lvs          7 of 7 items passed, 1975 s
   PASS  ir           2 of 2 items passed, 2711 s
   PASS  routing      6 of 6 items passed, 2985 s
   PASS  mutants      2 of 2 items passed, 4186 s
   PASS  drc          3 of 3 items passed, 7877 s

The whole run reads the static drop at 1.37% on VDD and 1.47% on VSS, as ``--only ir`` did on this layout (run 25), from the same 0.601 W.
Run 24's whole run had read 0.75% on the previous layout, against 1.37% alone; that layout is gone, and the difference stays untraced, but on this layout the two agree.

``drc`` passes on the decap fill (569 of the die's 2,844 windows, as sign-off draws them).
The mode audits behind ``clocks``, ``constrained``, ``exceptions`` and ``sdc`` ran three at a time from 08:15: func, shift and capture each traced all ports before and after the exceptions and ended at 10:06, 10:07 and 10:10 (1 h 51 min to 1 h 55 min each, three beside the deck's six windows).
The bist audit could start only when one of them had ended, within sign-off's memory estimate, whose own share follows its process's size (15 to 19 GB here); at the stop it had traced 2,541 ports before the exceptions in 24 minutes alone.
So the checks left were those four, and ``levels``, ``goals`` and ``record``, which report at the end; no ``--record`` rows were written.
From the rates seen, the bist audit would have ended near 11:25, and the whole run at about 3 h 35 min, against about 7 hours or more on the old fill.
In these audits the port queries after the exceptions ran at about the rate of those before them (1.4 and 1.5 ports a second, three at once), where run 18 had measured 522 against 424 ms a port with the exceptions started from the whole clock.

Own checks on the new fill
--------------------------

Run beside run B, on the final databases of commit def7df9:

* ``make check-power-sources check-final-top group-slack-top top-lec-final``: power sources match, floorplan check 39 of 39, group slack chain +64.3 ps and buffer +5.9 ps, the routed netlist equivalent to the RTL (1.5 minutes).
* ``make handoff``: views of both levels written and read back, PASS (4 minutes).
* ``make flat-timing``: 8 of 8 (4.5 minutes), figures above.
* ``make netlist-sims``: 63 of 63, shift through all chains, resets, BIST, TAP and the three BIST failure runs (15.5 minutes).

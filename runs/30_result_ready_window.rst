The top's input windows on the current RTL, and its whole run
============================================================

Date: 2026-12-25.
The build folder of run 29 was kept, so the slice's layout and the top's placement and clock tree (layout L3) were reused; only the top's ECO stage and what follows it were made again.
Every layout below was judged by sign-off's ``slack`` run alone (``--only slack``, its own ``--out``), and the last one by the top's whole run.

The miss
--------

On L3, sign-off's ``slack`` failed setup at SS by 9.3 ps on 77 paths from ``result_ready`` to the output queue's ``head_beat`` registers.
These registers sit behind the queue's head gate, take ``result_ready`` through a fanout of some 520 and drive the output link.
The port budgets count from the register nearest the mean clock arrival, with no reconvergence credit between that reference and the capturing register, so the 5% derates act on both whole latencies (about 760 ps at SS).
In sign-off's session at SS the reference arrived at 809.8 ps and ``head_beat[136]`` at 681.7 ps, where their latencies midway between early and late were 756.3 ps (the mean) and about 740 ps.

Two causes were found on this layout:

* The ECO stage's output-link mend (commit 044a6b3) tries every INV and BUF on an output's worst path, and that path starts at the launching register's clock.
  It had taken four clock buffers above the ``head_beat`` registers to SLVT (``clkbuf_leaf_13_clk``, ``clkbuf_0__018252_``, ``clkbuf_2_0__f__018252_``, ``clkbuf_leaf_3__018252_``), which clocked them about 13 ps earlier at SS.
  That helped their outputs and cost their inputs the same, a loss that the mend's guard does not see, since it reads setup only at the cells' own pins.
  Put back to LVT on the routed L3 database, the paths read +1.6 ps of setup at SS and 3.2 ps of hold at FF in the stage's own timing, against -11.7 and +6.8 ps, and the output link kept 35.2 ps of setup.
* The window itself is narrow: the ``head_beat`` inputs need setup at SS and their outputs have room.
  Below the head gate the tree's 21 buffers were LVT; in RVT they read some 20 ps later at SS for 9 ps later at FF (+7.5 and +6.9 ps in the stage's timing, the outputs at 38.1 ps).

The mends, both in the top's ECO stage:

* The output-link mend sizes data cells only (commit 4592c6a).
* The buffers below ``u_buffer.u_queue.u_head_gate.u_icg`` go to RVT before the stage's repair (same commit); they keep their footprint and pins, so no wire changes.
* Each stream ``last`` pin into a slice that still lacks 10 ps of hold after repair takes cells of its own in front of it, one at a time, while that raises the smaller of its hold and its setup less 5 ps (commit 46bd9f5).
  Three pins reached 10 ps of hold (``u_slice0/a_last``, ``u_slice1/a_last``, ``u_slice2/a_last``, one cell each); five were left as they were, since the smallest cell costs about 16 ps of setup for 8 ps of hold.

.. list-table::
   :header-rows: 1

   * - Layout
     - ECO stage setup / hold
     - Sign-off setup / hold
     - Stream pins under 10 ps
     - Flat timing setup / hold
   * - L3 (run 29)
     - -15.5 / +3.7 ps
     - -9.3 / +4.1 ps, 81 of 84
     - 8
     - -12.9 / +5.9 ps
   * - data cells only in the output mend
     - -5.9 ps / not read
     - not run
     - not read
     - not run
   * - and RVT below the head gate
     - +10.8 / +3.9 ps
     - +7.3 / +5.3 ps, 84 of 84
     - 8
     - +6.2 / +5.3 ps
   * - and the stream hold cells (current)
     - +10.8 / +5.2 ps
     - +7.3 / +6.8 ps, 84 of 84
     - 6
     - +6.2 / +6.6 ps

In the second row the stage's repair left the ``head_beat`` paths at -5.9 ps, short of the +1.6 ps read on L3's database with the four buffers put back; the RVT branch gave the room that both setup and the stage's hold padding need (86 of its registers took cells of their own in the stage's last hold step).

Stream inputs
-------------

Sign-off's ``slack`` on the current layout, per pin, setup at SS and hold at FF, for the pins under 10 ps:

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup
     - Hold
     - Window
   * - ``u_slice0/b_last``
     - +7.3 ps
     - +7.0 ps
     - 14.2 ps
   * - ``u_slice2/b_last``
     - +9.6 ps
     - +7.9 ps
     - 17.6 ps
   * - ``u_slice3/b_last``
     - +12.6 ps
     - +7.4 ps
     - 20.0 ps
   * - ``u_slice2/a_last``
     - +9.3 ps
     - +15.6 ps
     - 24.9 ps
   * - ``u_slice1/b_last``
     - +18.6 ps
     - +7.3 ps
     - 25.9 ps
   * - ``u_slice3/a_last``
     - +23.0 ps
     - +9.6 ps
     - 32.7 ps

Every other stream pin keeps at least 10 ps on both sides.
Two of the windows are narrower than the 20 ps that 10 ps on each side needs, so no split of them meets the specification's figure.
The ``last`` pins take the slice's largest hold time (about 140 ps at FF in its view), and the port budget's reference and the slice's clock pin lose some 100 ps of the window to the derates.

Part of each window goes to the hold cells themselves.
The cells that the repair left on these pins are RVT (a BUFx4, a BUFx3 or an HB1xp67 at the port), whose delay at SS is some 2.6 times that at FF.
Read on the current database in the ECO stage's timing, taking them to SLVT widens the windows by 4 to 13 ps (``u_slice0/b_last`` from 16.1 to 29.1 ps), but the smallest cell that then brings hold back costs about 17 ps of setup for 8 ps of hold, so ``u_slice0/b_last`` would end near +9.3 ps of hold and +11.0 ps of setup there, about +12 and +6 ps at sign-off.
This was read, not laid out.

The clock tree
--------------

The tree of ``clk`` is deep: 14 to 25 levels, latencies of 485 to 837 ps at the tree builder's reading, and a mean of 736 ps at SS in the ECO stage.
Over a slice only M7 is open to the top, and it runs vertically, so the tree's horizontal wires run in the strip.
The path to the head gate runs from the clock pin (x = 333 um) east to x = 651 um, back west to 409 um and east again to 675 um before it turns south down the buffer column, 20 buffers in all.
Built without the slices' clock pins, the top's own registers still got a tree of 677 to 717 ps (18 to 22 levels), so the slices do not set its depth.
Trials of the tree builder's options on the L3 placement, read on estimated wires before repair, moved the mean at SS by 21 to 56 ps: a skew limit of 77 ps, a buffer distance of 100 or 150 um, and both.
None of them was laid out.
The registers of ``clk`` lie at a median of 213 um and at most 723 um (Manhattan) from the clock pin, which a buffered wire covers in some 360 ps at SS, so a trunk of our own along the strip could take about 250 ps off the tree.
It is the mend that the cause points to, and it is not made.

Own checks
----------

On the current layout: ``check-final-top`` 39 of 39 (SLVT 6.6%, the top's own utilization 26.0%), ``slack-top`` (placement open as listed, ECO stage setup +10.8 ps, hold +5.2 ps, no router marker), and ``make flat-timing`` setup +6.2 ps in func, capture and bist, hold +6.6 ps, with the stream pins at +6.7 ps of hold.
``signoff/pending`` drops the ECO stage's and flat timing's setup rows, and keeps the placement row and the flat stream-hold rows with this run's figures.

Whole run
---------

``signoff run signoff/dcu_top.toml -j 12 --record`` on commit 46bd9f5, with the slice's report of run 29, 2 h 41 min, peak memory 22.2 GB:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 495 s
   PASS  crossings    17 of 17 items passed, 703 s
   PASS  slack        84 of 84 items passed, 776 s
   PASS  gatesim      24 of 24 items passed, 1478 s
   PASS  mutants      2 of 2 items passed, 1875 s
   PASS  lvs          7 of 7 items passed, 2244 s
   PASS  ir           2 of 2 items passed, 2474 s
   PASS  drc          3 of 3 items passed, 6640 s
   PASS  clocks       44 of 44 items passed
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS dcu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Figures: setup +7.3 ps and hold +6.8 ps, drop 1.37% on VDD and 1.47% on VSS from 601.5 mW, clock-pin slew 27.7 ps at TT, mean latency 758.6 ps at SS, coverage 99.6% of lines and 99.0% of branches, mutants 26 of 30 and 17 of 20 (the same survivors as in run 28).
Its ``--record`` rows replace the top's rows of run 24 in ``runs/signoff.csv``.

The port-register skew passes by 0.08 ps: ``u_stream_reset1.u_sync.stage2`` is clocked 36.95 ps before the mean at SS, against 37.0 ps allowed.
The ECO stage does not move that register, so the margin is what the tree builder left, and a new tree can fail ``clocks`` there.

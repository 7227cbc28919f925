Clocking the slices to centre the stream windows
================================================

Date: 2026-12-25.
Run 30's build folder was kept, so every trial below started from layout L3's placement, and from its clock tree unless the trial changed the clock stage.
None of the trials was adopted: the layout of the repository stays that of run 30, whose whole sign-off run passed.
The flow changes of the trial that sign-off judged last are kept as ``runs/31_slice_clock_trial.patch``, which applies to commit cf6975d.

Why the slices' clocks
----------------------

A stream ``last`` pin into a slice goes from the top's input port through a single port buffer to the slice pin.
With the fastest port buffer, a BUFx3 in SLVT (about 18 ps at SS and 8 ps at FF), run 30's sign-off figures give ``u_slice0/b_last`` about +30 ps of setup and 0 ps of hold, so the window is some 30 ps wide but lies on the setup side.
A delay cell in front of the pin moves it at a cost of about 2.1 ps of setup for each ps of hold, which leaves that pin near +12 ps of setup and +8 ps of hold at best.
Clocking the slice earlier at FF moves the whole window instead, so we tried to place each slice's clock pin where its ``last`` pins are centred.
The slice pins already sit one whole buffer earlier than the tree builder put them (the clock stage's early slices), 16 to 26 ps at SS.

Trials
------

Each trial was judged by the ECO stage's own timing on the routed wires, and the two marked below by sign-off's ``slack`` run (``--only slack``, own ``--out``).
A pin's margin is the smaller of its hold and its setup less 5 ps (8 ps in trial h), as the ECO stage's stream mend scores it.

.. list-table::
   :header-rows: 1

   * - Trial
     - What changed
     - Result
   * - a
     - Clock stage: after the whole buffers, the buffer that drives a slice pin alone is sized toward 33 ps earlier at SS.
     - Only ``u_slice0`` has such a buffer; BUFx12f in SLVT gained 4.9 ps of the 17 ps asked. Not judged further.
   * - b
     - Clock stage: each slice pin takes its clock from its own net or one of three above it through a buffer of its own, landing within 0.5 ps of 34 ps earlier at SS by estimate (4.8 ps for ``u_slice3``).
     - The clock stage's repair came out differently, and the ECO stage left setup at -13.0 ps on ``u_buffer.u_queue.head_beat[72]``. Dropped.
   * - c
     - ECO stage: the same move, before the stage's repair, with shifts of 15, 11, 13 and 7.5 ps at SS.
     - The stage judged the moved clock nets before they were routed. Sign-off: setup -6.4 ps (``u_slice3/a_data[505]``), hold +1.9 ps (``u_slice0/b_last``).
   * - d
     - Global-route stage: the move aims at a shift at FF and takes the latest arrival at SS within 1.5 ps of it. The ECO stage then sizes each slice's own clock buffer on the routed wires, and its stream mend may also swap or take out the pin's own cells.
     - Stopped in the ECO stage: a trial removal in the mend replaced a cell that the chosen swap still pointed to. Mended for trial e by trying removals first.
   * - e
     - As d, with a buffer of its own on every slice pin.
     - ECO stage setup +12.1 ps, hold +6.7 ps; slice margins 5.1, 4.6, 12.7 and 9.2 ps.
   * - f
     - Shifts at FF 5 ps larger (16.6, 11.8, 14.8 and 11.8 ps).
     - Slice margins 8.0, 12.8, 11.8 and 8.3 ps.
   * - g
     - The slice clock buffer's slew limit raised from 45 to 55 ps at SS.
     - ECO stage setup +12.0 ps, hold +7.1 ps; slice margins 8.5, 13.0, 11.6 and 8.6 ps. Sign-off: setup +5.9 ps, hold +3.3 ps.
   * - h
     - The move reaches one net up at most; the mend's setup allowance 8 ps instead of 5.
     - ``u_slice0`` kept its clock; ECO stage setup -6.2 ps, slice margins 10.2, 9.4 and 8.4 ps for ``u_slice1`` to ``u_slice3``, ``u_slice0/b_last`` at +7.7 ps of hold. Not judged by sign-off.

Sign-off against the ECO stage
------------------------------

The ``b_last`` pins in trial g, setup at SS and hold at FF:

.. list-table::
   :header-rows: 1

   * - Pin
     - ECO stage
     - Sign-off
   * - ``u_slice0/b_last``
     - +14.4 / +9.7 ps
     - +20.1 / **+3.3** ps
   * - ``u_slice1/b_last``
     - +18.0 / +13.2 ps
     - +14.0 / +14.9 ps
   * - ``u_slice2/b_last``
     - +16.9 / +12.0 ps
     - +10.2 / +15.3 ps
   * - ``u_slice3/b_last``
     - +13.6 / +17.0 ps
     - **+8.3** / +19.8 ps

Two slices met 10 ps on both sides.
For ``u_slice1`` to ``u_slice3`` sign-off reads 4 to 7 ps less setup and 2 to 3 ps more hold than the ECO stage, where run 30 saw about 4 ps less setup.
For ``u_slice0`` it reads the reverse: its clock comes from ``clkbuf_9_0_0_clk``, three levels up, over a long wire (30.9 fF) to its own BUFx3 in RVT beside the pin, and at FF sign-off gives that buffer 68 ps, where the ECO stage put the pin 18 ps earlier.

.. code-block:: text

   2   30.8612    0.0092    0.0193    0.2545 ^ clkbuf_9_0_0_clk/Y (BUFx12f_ASAP7_75t_L)
   1    8.8410    0.0248    0.0680    0.3225 ^ slice_clock19561/Y (BUFx3_ASAP7_75t_R)
                  0.0273    0.0043    0.3268 ^ u_slice0/clk (dcu_slice)

Sizing that buffer on the trial's routed database moved the pin in steps of 2 to 15 ps at SS: for ``u_slice0`` the choices read in the ECO stage's timing ran from +4.7 ps of setup with +11.9 ps of hold (BUFx6f, RVT) to +11.5 and +9.2 ps (BUFx4f, RVT) and +17.2 and +7.1 ps (BUFx3, RVT).

What this shows
---------------

* With the fastest port buffer a ``last`` pin's window at sign-off is 20 to 30 ps, so 10 ps on both sides needs each slice's clock within about 2 ps of its centre, at SS and FF at once.
* The steps at hand are coarser: whole buffers, one of 24 sizes and flavours for the slice's own buffer, or a net one level further up.
  Estimates before routing missed the routed arrival by up to 9 ps, and the ECO stage's extraction misses sign-off's by 2 to 7 ps on these pins, with the sign depending on the clock wire.
* Every change of the clock stage re-rolls the repair after it: trial b lost 24 ps of setup on the output queue's ``head_beat`` registers, which no slice pin touches.
* The ``b_last`` pins are the narrowest because of the slice itself: its view gives ``b_last`` a setup time of about -31 ps for a falling input at SS, where a rising one gets about -41 ps, and a hold time of 140 ps at FF.

Not made or not checked
-----------------------

* No trial had a whole sign-off run, and ``clocks``, whose port-register skew passes by only 0.08 ps on run 30's tree, was not run on any of them.
* Flat timing and the own checks were not run on the trials.
* The trunk of our own along the strip (run 30) was not tried.

Sign-off checks of the top, run alone
=====================================

Date: 2026-12-23.
The top's whole run takes about 5 hours 40 minutes, so the layout of commit 5b41787 was judged check by check, in two runs beside each other:
``signoff run signoff/dcu_top.toml --only slack,electrical,corners -j 8`` (42 minutes) and ``--only drc,lvs,routing,placement,grid,macros,structure,size,goals,crossings,ir -j 4``.

.. code-block:: text

   PASS  size         2 of 2 items passed
   PASS  structure    7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  crossings    17 of 17 items passed
   PASS  grid         7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  routing      6 of 6 items passed
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.1813 % (at most 1.8), 22.3 mV at u_slice0 (79.704, 155.877)
         fail drop/VSS: 3.1774 % (at most 1.8), 22.2 mV at u_slice3 (587.736, 155.493)
   PASS  electrical   25 of 25 items passed
   PASS  slack        84 of 84 items passed
   PASS  corners      17 of 17 items passed
   figures: period_ns=0.7407 setup_slack_ns=0.003221 hold_slack_ns=0.006286

Slack passes in all four modes at SS, TT and FF, at +3.2 ps of setup (stream inputs into slices 1 and 2, func and capture, SS) and +6.3 ps of hold (``result_ready`` into the output queue, FF).
The stream inputs' setup stays under the 10 ps asked for, and ``signoff/pending`` lists it as ``dcu_top_stream_window`` (runs 15 and 20).

Static IR drop
--------------

``ir`` failed.
Run 13 had passed it at 1.19% and 1.06%, but its power was the top's own 98 mW, because the slice had no run of its own then, and sign-off counts a hardened block with its own run's power.
With the slices' 125.6 mW each from run 12 the top's grid carries 600 mW, and the drop is 3.18% on each rail, against the top's share of 1.8%.
The worst node of each rail is a slice's own node at its centre: the solver's voltage list gives one node for each slice, on M1, and none for its 56 pin shapes on M6.
We have not yet traced how the solver spreads a slice's current over its pins, so the cause is not known.
An estimate of our own points at the bumps: over a slice the current density is about 3.7 uA per um2, so each bump feeds some 9 mA, and it enters one 1.6 um M9 strap at three points (0.25 ohm per um).
Half of it leaving each way over the first 10 um to the next M8 crossing already drops about 12 mV, while the M7 straps and the vias onto the slice pins come to under 1 mV.
If that holds, the fix lies in the bump landings (a wide M9 land for each bump, with the other rail's straps kept clear of it) rather than in the mesh pitch.
``signoff/pending`` lists ``dcu_top:ir`` with these figures, and the specification's derivation in its Power section covers only the output buffer's share.

Not judged here: ``drc``, which had covered 248 of its 569 windows in 45 minutes when this record was written, and the audits behind ``clocks``, ``exceptions``, ``constrained`` and ``sdc``, which only the whole run makes.

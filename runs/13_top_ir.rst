Static IR drop at the top
=========================

Date: 2026-12-23.
Run 11 failed ``ir`` at the top:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 2.6534 % (at most 1.8), 18.6 mV at u_buffer.g_bank[1].g_slot[2].u_sram.u_macro (738.44, 169.344)
         fail drop/VSS: 3.3284 % (at most 1.8), 23.3 mV at u_buffer.g_bank[0].g_slot[3].u_sram.u_macro (774.296, 264.384)

Cause
-----

The output buffer's eight SRAMs draw 40 mW (5 mW each) from the east column of about 105 x 352 um, which is some 1.5 uA per um2 at 0.7 V, twice the die's average.
The M8 and M9 straps of each rail stood only under its bumps, 50 um apart, so M7 (0.544 um, 0.74 ohm per um) carried that current up to 25 um to the nearest upper strap.
The VSS bumps also stopped at x = 750 um, 33 um short of the east edge, and their rows at y = 50 and 300 um left 50 um at the south and north edges.

Fix
---

A strap of resistance r per um, fed every L and collecting a current density J over a pitch p, drops J p r L² / 8 at the middle.
With the bumps 50 um apart (L = 50 um) and the SRAM column's density:

.. list-table::
   :header-rows: 1

   * - Layer
     - r
     - p = 50 um
     - p = 10 um
   * - M8 and M9, 1.6 um
     - 0.25 ohm per um
     - 6.0 mV
     - 1.2 mV
   * - M7 between two M8 straps of a rail, 10.8 um pitch
     - 0.74 ohm per um
     - 3.9 mV (over 50 um)
     - 0.15 mV (over 10 um)

At 50 um the upper layers alone take 10 mV of the top's 12.6 mV, before the rails, the straps below M7 and the SRAM pins.
At a 10 um pitch for each VDD and VSS pair they take under 1.5 mV, so we kept the width at 1.6 um (a width that the deck has passed) and set the pitch to 10 um.
The bumps keep their 50 um lattice per rail, and the VSS lattice now sits 15 um east and 25 um north of the VDD lattice (first VDD bump at 8.0, 13.5 um), so that both rails reach within 25 um of the east and west edges with their 16 um pads inside the die.
Each rail has 16 x 7 = 112 bumps (VSS had 90).
``scripts/power_sources.py`` writes the feed points (three per bump, 8 um apart on the M9 strap) into ``signoff/dcu_top.toml`` and ``make check-power-sources`` holds the configuration to the floorplan's list; it failed as it should on the old table.

Result
------

``signoff run signoff/dcu_top.toml --only ir`` on the top layout of commit f39bb2b, which has the new grid (the later top changes touch only the clock tree and the ECO stage), in 19 minutes:

.. code-block:: text

   PASS  drop/VDD: 1.1946 % (at most 1.8), 8.36 mV at u_buffer.g_bank[1].g_slot[3].u_sram.u_macro (774.296, 169.344)
   PASS  drop/VSS: 1.06 % (at most 1.8), 7.42 mV at clkbuf_leaf_155_clk (710.316, 212.22)
   note: static, with ideal supplies: VDD at the 336 points of power.sources; VSS at the 336 points of power.sources

.. list-table::
   :header-rows: 1

   * - Layout
     - M8 and M9 pitch
     - VSS bumps
     - VDD drop
     - VSS drop
   * - run 11
     - 50 um
     - 15 x 6, last column 33 um from the east edge
     - 2.65%
     - 3.33%
   * - trial of run 11 (not kept)
     - 10 um
     - as in run 11
     - 1.14%
     - 1.40%
   * - this run
     - 10 um
     - 16 x 7, within 25 um of every edge
     - 1.19%
     - 1.06%

This run took the top's own power alone (97.9 mW), because the slice had no sign-off run of its own yet and sign-off counts a hardened block with that run's power.
With the slices' power, once run 12 existed, the same grid dropped 3.18% on each rail (run 21), so this result does not stand for the whole block.

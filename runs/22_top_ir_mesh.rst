Static IR drop at the top with the slices' power
================================================

Date: 2026-12-23.
Run 21 failed ``ir`` at 3.18% on each rail once the slices' 125.6 mW each (run 12) were drawn through the top's grid:

.. code-block:: text

   fail drop/VDD: 3.1813 % (at most 1.8), 22.3 mV at u_slice0 (79.704, 155.877)
   fail drop/VSS: 3.1774 % (at most 1.8), 22.2 mV at u_slice3 (587.736, 155.493)

Cause
-----

We read the solver's segment currents (``ir/VDD.current.csv``) of that run.
Sign-off loads a hardened block's current at the middle of each of its pin bars: every VDD bar of slice 0 has a node at x = 79.704 um, the slice's centre, and the slice's 179 mA enter there and nowhere else.
About 4.8 mA leave each of the 56 bars at that point, 3.5 mA of it along 2.3 um of 0.288 um M6 (0.38 ohm per square, 1.3 ohm per um) to the nearest M7 VDD strap at x = 82.0 um, which is 10.6 mV on its own.
The rest of the drop lay in the M7 straps next to that line and in the M8 and M9 mesh that spreads the current to the bumps.
Between a bump's three feed points the M9 strap carries no current, so each bump fed the mesh through three M8 crossings only.

Trials
------

The first five were judged with ``signoff run --only ir`` on copies of the layout of commit 5b41787 with shapes added by a scratch script, or on trial layouts; only the last is in the design.

.. list-table::
   :header-rows: 1

   * - Trial
     - VDD
     - VSS
   * - run 21, as routed
     - 3.18%
     - 3.18%
   * - A: an M7 VDD and VSS pair over each slice's centre line, with vias to the bars and to M8
     - 2.51%
     - 2.56%
   * - C: as A with 2 um straps
     - 2.45%
     - 2.41%
   * - B: as A with M8 and M9 widened to 3.2 um (over the deck's 2 um limit)
     - 1.73%
     - 1.71%
   * - D: the floorplan's mesh at a pair every 5 um (1.5 um straps), each pad landing on three straps, no centre pair
     - 2.29%
     - 2.39%
   * - D with the centre pair added
     - 1.46%
     - 1.46%
   * - this commit: the mesh of D and the centre pair drawn in the ECO stage
     - 1.37%
     - 1.47%

A wider centre strap (C) gained little, so the drop past the bars lies in the upper mesh, and its density, not the M7 width, is the lever.
M8 and M9 may be at most 2 um wide with 1 um between wide straps, so a pair every 5 um of 1.5 um straps is about as dense as the deck allows.

Drawing the denser mesh in the floorplan (trial D) changed nothing but M8, M9 and their vias, yet the placer's timing moved (setup at placement 30.7 ps to 35.1 ps at the same wire length) and the closed layout with it: the ECO stage ended at +3.6 ps of setup on the stream inputs instead of +10.2 ps, with 67,218 cells instead of 65,169.
Putting the centre straps into the floorplan as well gave 15,215 router markers, where the VSS strap over slice 1 overlapped a grid strap and their via arrays met.

Fix
---

The floorplan keeps its mesh for placement and routing.
The ECO stage (``flow/dcu_top/eco.tcl``, with ``flow/lib/mesh.tcl``), before it reads the routed parasitics, removes the M8 and M9 straps and their vias, draws 1.5 um straps as VDD and VSS pairs every 5 um on both layers, cuts via arrays as the grid generator does at every crossing of a rail's M7, M8 and M9 straps, and moves the die-edge pins onto the new M8 straps.
Each slice gets a VDD and VSS pair of M7 straps 0.36 um apart over its centre line, with vias to its M6 bars and to M8, unless a grid strap stands within 0.2 um (VSS over slice 1, where a grid VSS strap already lies 0.35 um from the centre).
The bump list and the feed points are written there too: the VSS lattice moves to 12.5 um east and 22.5 um north of VDD so that its bumps land on VSS straps, and each 16 um pad lands on the three M9 straps of its rail under it, three points 6.5 um apart on each, 1,008 points per rail.
The route stage's DEF is unchanged byte for byte, so placement, tree and routing are those of run 21.

Result
------

``signoff run signoff/dcu_top.toml --only ir`` on the layout of the ECO stage, first on a trial layout with this mesh (19 minutes) and again on the layout of commit 4ecca79 (17 minutes), with the same figures:

.. code-block:: text

   PASS  drop/VDD: 1.3707 % (at most 1.8), 9.59 mV at u_slice0 (79.704, 155.877)
   PASS  drop/VSS: 1.4707 % (at most 1.8), 10.3 mV at u_slice1 (249.048, 155.493)
   note: static, with ideal supplies: VDD at the 1008 points of power.sources; VSS at the 1008 points of power.sources

The VSS worst node is the slice whose centre line has the grid strap 0.35 um away rather than a pair of its own.
Run 13's derivation in the specification's Power section sized the mesh by the output buffer; it now gives the centre line's share too.
The figures come from the check run alone; the whole run is still to come.

Sign-off run time
=================

Date: 2026-12-23.
The top's whole run 11 took 5 hours 40 minutes, and four and a half of them went to the timing audits behind ``constrained``, ``exceptions`` and ``sdc``: one single-threaded session a mode, 60 to 75 minutes each, one after the other (shift 63, bist 75, func 67, capture 60 minutes).

Where the time goes
-------------------

We reproduced the func audit at SS in a session of our own on run 11's layout, parasitics and constraints, and timed its queries.
About 94% of the session is the census of the ports, before and after the path exceptions are applied.
Each of the 4,299 inputs gets its own search for every path end that starts at it, and with no end named the timer walks all 36,454 endpoints for each one.
The search itself is small (six arrivals for a stream bit), and the size of a port's cone hardly matters: one stream bit took 330 to 370 ms, all 512 bits of a bus together 350 to 420 ms.
The 666 outputs are searched by their end and cost nothing.

.. list-table::
   :header-rows: 1

   * - Step of one audit (func, SS)
     - Time
   * - reading views, layout, parasitics and constraints
     - about 1.5 minutes
   * - census before the exceptions, 4,299 inputs at about 424 ms
     - about 30 minutes
   * - what each of the 14 exceptions covers
     - 26 seconds
   * - census after the exceptions, 4,299 inputs at about 522 ms
     - about 37 minutes
   * - the rest
     - about 2.5 minutes

These times come from a tenth of the ports, scaled up, on a shared machine (within about 20%), and they add up to the 58 to 73 minutes that the audits took.
The census sets a floor of about 49 minutes a mode, which is the command's way of asking and not ours to change.

Causes of our own
-----------------

* Four crossing exceptions start from the whole ``clk`` clock (``clk`` to ``reg_clk`` and ``clk`` to ``tck``, a bound and a hold false path each).
  They reach only 34 and 65 endpoints, but the timer carries them on every path that ``clk`` launches, and they make each query after the exceptions about 90 ms slower.
  Started from the launching registers instead (the acknowledge, the read data and the lockup latches towards ``reg_clk``, the BIST status towards ``tck``), the path ends of every mode on the routed top (72,938 to 75,288 of them, with their check, bound, slack and capture clock, at SS and FF) were the same as before.
  Ten stream-bit queries then took 4.3 ms instead of 12.4 ms in func and 3.8 ms instead of 13.5 ms in bist in our session, and we expect 20 to 25 minutes less in a whole run.
* The reset pins' bound and hold false path cost the three reset ports' own queries 15 to 30 seconds an audit, and need no change.
* Case analysis and the many ports on one clock cost nothing measurable.

The rewrite is not in the design.
Synthesis reads the constraints too, and with the rewrite it gave 41,294 cells instead of 41,501, so the top's layout moved with it:

.. list-table::
   :header-rows: 1

   * - Top layout
     - ECO stage setup / hold
     - Flat setup / hold
     - Verdict
   * - clock-level exceptions (commit 1b3abd0)
     - +6.6 / +2.3 ps
     - +12.1 / +4.9 ps
     - kept
   * - register-level exceptions
     - +15.2 / +10.1 ps
     - +19.5 / +4.5 ps
     - fails the placement stage check at -674.9 ps: the lockup latches that the bound names do not exist yet when placement reads the constraints
   * - the same, with the constraints read again after stitching
     - -3.1 / +12.8 ps (after a first try at +4.6 / +1.8 ps)
     - -2.7 / +11.3 ps (first try)
     - fails

The top closes with 5 to 10 ps to spare, so a change of synthesis can land either side, and the layout of commit 1b3abd0 is the one we have checked through every step.
The rewrite waits for a round that can take a new layout through to a whole run.

``make signoff``
----------------

``make signoff`` now builds the slice, then runs the slice's whole sign-off beside the top's layout, the project's checks and the top's whole run.
The top's ``levels`` check, which wants the slice's PASS on the same GDS and RTL, comes at the end of the top's run, hours after the slice's 75 minutes.
The two makes never check the same stamps, because the slice's run step has no prerequisites of its own.
From the runs so far we expect about 10 minutes of layout and 5 hours 40 minutes for the top's run, with the slice's run within it, about 6 hours against the 6.5 hours asked for.
``make signoff`` has not been run whole yet, so its duration and peak memory are not measured.
A whole run of the top started on the layout of commit 1b3abd0 passed its first 12 checks in 13 minutes (bench, equivalence, gate-level simulation, crossings, mutants among them) and was stopped after 26 minutes to try the constraint change above.

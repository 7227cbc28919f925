Hungerford-DCU
==============

The DCU reduces sorted key/value runs to one result per distinct key, in four slices under one top level.

* `DCU interface <interface.rst>`_: ports, registers, results and reset behaviour
* `DCU block specification <spec.rst>`_: pipeline, memories, clocks, test, floorplan, power and budgets, with the figures measured so far
* `DCU integration notes <integration.rst>`_: views, power, clocks, programming, TAP and scan use
* `DCU design review <design_review.rst>`_: findings on the specification, their fixes and the runs that cover them

The runs behind the measured figures are recorded in ``runs/`` at the top of the repository, with one table of all runs in ``runs/runs.csv``.

Hungerford-DCU
==============

The DCU reduces sorted key/value runs to one result per distinct key, in four slices under one top level.

* `DCU interface <interface.rst>`_: ports, registers, results and reset behaviour
* `DCU block specification <spec.rst>`_: pipeline, memories, clocks, test, floorplan, power and budgets
* `DCU integration notes <integration.rst>`_: views, power, clocks, programming, TAP and scan use
* `DCU design review <design_review.rst>`_: findings on the specification and their fixes

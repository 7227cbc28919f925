Testbench runs
==============

Date: 2026-12-22.
Level ``dcu_top`` with the RTL of both levels, through the sign-off command's bench, coverage and mutant checks, at both levels' configurations.

The self-checking testbench drives all eight stream links, the output link, the register port and the TAP, and checks each output beat against its model.
Its runs are named by their ``+test=`` plusarg: ``workload``, ``peak``, ``runs``, ``ranges``, ``order``, ``stalls`` (seed 1), ``drain``, ``reset_core``, ``reset_reg``, ``reset_tap`` and ``tap_bist``.
The slice's configuration adds ``stalls`` with seed 2 and checks the slices through the same bench.
All runs pass in both configurations.

.. code-block:: text

   FIGURE results_per_kcycle 3968
   FIGURE records_per_kcycle 15872
   slice 0 took 750 of the window's output beats
   slice 1 took 750 of the window's output beats
   slice 2 took 750 of the window's output beats
   slice 3 took 750 of the window's output beats
   FIGURE peak_records_per_kcycle 32000
   BIST done within 2918 clk cycles of the first BIST_START

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - ``results_per_kcycle`` (``workload``)
     - 3,800
     - 3,968
   * - ``peak_records_per_kcycle`` (``peak``)
     - 30,400
     - 32,000
   * - Line coverage, top and slice
     - 90%
     - 99.3% (1,012 of 1,019), 100% (658 of 658)
   * - Branch coverage, top and slice
     - 90%
     - 96.2% (458 of 476), 99.3% (292 of 294)
   * - Mutants caught, slice
     - 85%
     - 83.3% (25 of 30) first, 86.7% (26 of 30) after the sharper tests
   * - Control mutants caught, slice
     - 70%
     - 75% (15 of 20) first, 80% (16 of 20) after
   * - Mutants caught, top
     - 85%
     - could not run first, 80% (24 of 30) once it ran, 83.3% (25 of 30) after, still failing
   * - Control mutants caught, top
     - 70%
     - 85% (17 of 20) after

The bench found two faults in the top, both fixed in the RTL.

* The handshake outputs fell one edge late. The bench saw stream ``ready``, ``reg_ack`` and ``reg_rdata`` still high two edges after the reset pin fell. They are now gated at the ports by copies of the reset synchronizer (four for the stream links and one for the output link) and, on the register port, by the synchronized register-port reset, so they are low from the second edge.
* ``reg_rdata`` was unknown after a write. The core's read-data register had no reset, so a write acknowledged before any read returned an unknown word. It now resets to 0. The failing lines of that run were not kept.

.. code-block:: text

   ERROR at 5238000 ps: stream0_a_ready still high two edges after rst_n fell
   ERROR at 5239000 ps: core in reset but stream ready 00000011, result_valid 0
   ERROR at 894000 ps: reg_ack or reg_rdata not cleared two edges after reg_rst_n fell
   ERROR at 899000 ps: register port in reset but reg_ack 1 reg_rdata 44435501

.. list-table::
   :header-rows: 1

   * - Run
     - Before the fixes
     - After
   * - ``reset_core``
     - 7 errors
     - pass
   * - ``reset_reg``
     - 3 errors
     - pass
   * - ``reset_tap``
     - stopped after 12 errors
     - pass
   * - ``tap_bist``
     - 1 error
     - pass

The early ``reset_tap`` and ``tap_bist`` runs also reported ``tdo`` low in Shift-DR, an IDCODE read of 0 and a TAP reset during BIST that did not report aborted.
They pass in the later runs, and what changed for them was not recorded.

The first draw left five survivors at the slice.

* ``dcu_slice_boundary.v:101``, bit 13 of the previous beat's last key stuck at 0.
* ``dcu_sram_64x256.v:38``, the all-zeros reduction of one staging SRAM stuck at 1.
* ``dcu_slice_drain.v:80``, ``lead_zero_same`` stuck at 0 in the drain rule.
* ``dcu_merge.v:116``, one bit of ``a_known_next`` inverted.
* ``dcu_merge.v:164``, a term of ``b_known`` stuck at 1.

The control draw also leaves the FIFO bypass terms, one FIFO SRAM's ``ce``, the March C- last-address compare and the staging room compare.

The top's mutant check first could not run: with no mutant applied, the ``runs`` run failed on the RTL as the mutant tool reads it.

.. code-block:: text

   ERROR at 1215000 ps: slice 2 beat 0 cycle 1643 slot 0: key 00000000 match 0 count 1 sum 0000000018391240, expected key 80000001 match 0 count 1 sum 0000000086aac28f

Comparing that reading with the RTL cycle by cycle showed the first difference at a key-range write for slice 1.
The register block wrote each slice's range at a variable base, which the reading turns into a select at a negative offset, and its simulator then dropped or scrambled the ranges of slices 1 to 3.
The writes now use constant part-selects, the old and new register blocks were proved equivalent, and every run passes on both readings.

The bench was then sharpened against the survivors: every stream ``ready`` and a waiting ``result_valid`` must stay high until the second edge after ``rst_n`` falls and fall on it, drain runs on every slice, the ``peak`` run adds a one-sided stream that must still take eight records a cycle, and writing 1 to a clear sticky bit must leave it clear.
The slice now passes and the top misses by one mutant.
The top's survivors change the BIST address order or March sequence (invisible with fault-free SRAM models), ``SATURATED`` (needs 2^31 records in one group), ``DRAINED`` a few cycles early (shorter than a register read), the gather stage's ready under backpressure, and an output-buffer write enable whose extra writes are never read.
The miss stands in ``signoff/pending``.

The runs above predate some of the last edits to the top's RTL (output buffer, counters and chain stops).
We ran the top's bench check again on the RTL as committed, now with ``stalls`` seed 2 as well.
All 12 runs passed with the same throughput figures, and ``tap_bist`` saw BIST done within 2,973 cycles.
Coverage and mutants were not repeated on that RTL.

Not run yet: the testbench on the synthesized and placed netlists.
The runs apply a 0.74 ns clock for the 740.7 ps period.

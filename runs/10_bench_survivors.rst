Bench against the surviving mutants
===================================

The mutant check passed at both levels but left survivors, and we answered them with tests and not with changes to the RTL or the draw.
For each survivor we worked out from the RTL whether any stimulus that the bench may apply changes what the ports, the registers or the TAP show.
Two slice survivors turned out to be visible and are now caught, and the rest are equivalent at the ports or lie outside what the specification defines.

Commands
--------

.. code-block:: text

   signoff run signoff/dcu_slice.toml -j 4 --only bench,coverage,mutants --out build/signoff/tb_slice
   signoff run signoff/dcu_top.toml -j 4 --only bench,coverage,mutants --out build/signoff/tb_top
   signoff run signoff/dcu_slice.toml -j 4 --only bench,coverage,mutants --out build/signoff/tb_slice_after
   signoff run signoff/dcu_top.toml -j 4 --only bench,coverage,mutants --out build/signoff/tb_top_after
   signoff run signoff/dcu_slice.toml --only design --out build/signoff/tb_slice_design
   signoff run signoff/dcu_slice.toml -j 4 --only gatesim --out build/signoff/tb_slice_gatesim
   signoff run signoff/dcu_top.toml -j 4 --only gatesim --out build/signoff/tb_top_gatesim

The first two ran on the bench as it stood, and the others on the bench with the new tests.

New tests
---------

* ``peak`` now feeds each slice alone with runs of one beat per stream and requires 95% of eight records per cycle. The DCU block specification (Merge network) has the merge start the next run in the cycle in which it closes one, and the RTL holds exactly 8,000 records per 1,000 cycles there. The slice mutant that inverts one bit of ``a_known_next`` delays that first firing and falls to 5,360 in the mutant check's run, where the long runs of the peak window had hidden it at a 0.4% loss.
* ``stalls`` now stalls the output link and fills each slice alone with four-record groups. Each stream must take at least 124 + 256 + 512 = 892 beats before ``ready`` falls, from the sizes of staging, the result FIFO and the output buffer in the specification. The RTL takes 913 to 919, and the slice mutant that never writes the result FIFO takes 664, because its rows can only pass by the bypass.
* ``runs`` now holds one stream a record short of a full firing, on every slice and in both directions. A lane that counts the empty queue as known fires early and puts a key out of order. With in-order input only queue 0 of the held stream can be the one empty queue, so the test reaches lane 7 and not the lane 4 of the drawn mutant.

Each test was run once against a changed copy of the RTL outside the repository, and each failed there.
The bench before these tests passed seven of its runs on the copy with lane 7's ``b_known`` forced high, so that fault was new to it too.

.. code-block:: text

   fire_next tied low:          ERROR ... slice 0 alone took 5360.0 records per 1,000 cycles in runs of one beat, below 95% of 8 lanes
   result FIFO write tied low:  ERROR ... stream 0 took 664 beats behind the stalled output, expected at least 892
   lane 7 b_known forced high:  ERROR ... slice 3 beat 63 cycle 2510 slot 3: key c0000187 ..., expected key c0000148 ...
   lane 0 a_known forced high:  ERROR ... slice 3 beat 126 cycle 3322 slot 3: key c0000187 ..., expected key c0000148 ...

Survivors that remain
---------------------

We first meant to inject stuck bits into an SRAM model during BIST, but the sign-off's design check refuses a bench that reaches inside the design.
A trial copy with a bound module on the staging SRAM model and one with a hierarchical force both failed with ``bench/inside``.
The BIST survivors below therefore stay, since fault-free SRAMs pass BIST with or without them.

* Slice ``dcu_slice_boundary.v:101``, bit 13 of the previous key lost for beats whose last valid lane is below 7. Every firing takes one record from each lane that still holds one of the run, and every beat adds one record to each lane, so the lanes' counts differ by at most one and a firing leaves an empty lane only at the run's end. Such a beat always carries the run end, after which the previous key is not used. The one uncovered branch of the boundary stage, an empty lane 0 in mid-run, agrees.
* Slice ``dcu_merge.v:164``, B's queue 3 counted as known. By the same count, only queue 0 can be the one empty queue of an open run with in-order input. With disordered input the early firing changes only the grouping, which the DCU interface note leaves unspecified.
* Slice ``dcu_slice_result_fifo.v:57``, no bypass. Every row then passes through the SRAM, which adds a few cycles of latency. The gather stage sends at most one row every two cycles, so the single port keeps up, capacity is unchanged, and the specification gives no latency to hold the slice to.
* Slice ``dcu_sram_256x128.v:23``, one result SRAM always enabled. The extra reads are never loaded into the read register or the BIST compare.
* Slice ``dcu_sram_64x256.v:38``, the all-zeros reduction of one staging SRAM stuck at 1. It can only hide a failing bit.
* Slice and top ``dcu_march.v:49``, the descending elements cut to one address, in the slices' engines or in the top's. The result with fault-free SRAMs is a pass either way, and ``done`` waits for the engines that are not cut, which start together with them and run the full length.
* Top ``dcu_march.v:106``, the staging SRAMs of slice 0 tested at addresses 128 to 191 instead of 0 to 63. The SRAMs see the same operations in the same order, so BIST detects the same faults.
* Top ``dcu_sram_64x256.v:25``, BIST address bit 0 inverted at one staging SRAM. Each pair of words is visited in swapped order, the descending order is still the reverse of the ascending one, and March C- detects the same faults in any such order.
* Top ``dcu_march.v:83``, the final wait of slice 0's engine cut from three cycles to one. That engine finishes two cycles early, its last compare lands before the others finish, and ``done`` waits for them.
* Top ``dcu_sram_256x128.v:24``, one output-buffer SRAM always taking BIST's write enable. After a core reset that enable is high, so each functional read also writes the word it has just returned, and that word is never read again. BIST leaves the enable low, but the core must be reset before traffic follows it.
* Top ``dcu_regs.v:173``, ``SATURATED[1]`` not held. It needs 2^31 records in one group, some 2.7 x 10^8 cycles at eight records per cycle, and the bench's runs must stay under 40 seconds together.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - Mutants caught, slice
     - 86.7% (26 of 30)
     - 90% (27 of 30)
   * - Control mutants caught, slice
     - 80% (16 of 20)
     - 85% (17 of 20)
   * - Mutants caught, top
     - 90% (27 of 30)
     - 90% (27 of 30)
   * - Control mutants caught, top
     - 85% (17 of 20)
     - 85% (17 of 20)
   * - Lines and branches, slice
     - 100%, 99.32%
     - 100%, 99.32%
   * - Lines and branches, top
     - 99.62%, 98.98%
     - 99.62%, 98.98%

The slice's mutant lines before and after:

.. code-block:: text

   all pass 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   control pass 80 % (at least 70), 16 of 20 caught (1 others proved equivalent, 1 set aside)

   all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent)
   control pass 85 % (at least 70), 17 of 20 caught (1 others proved equivalent, 1 set aside)

The top's lines are the same in both runs, because none of its six survivors is visible at the ports.

.. code-block:: text

   all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
   control pass 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Every bench run passed in each of these checks (15 of 15 items at the slice and 17 of 17 at the top), and the throughput figures are unchanged at 3,968 results and 32,000 peak records per 1,000 cycles.
The new checks print these lines on the RTL and in the mutant check's runs of the two caught mutants.

.. code-block:: text

   slice 0 alone with runs of one beat: 8000.0 records per 1,000 cycles
   stream 0 took 919 beats behind the stalled output

   ERROR at 12358370 ps: slice 0 alone took 5360.0 records per 1,000 cycles in runs of one beat, below 95% of 8 lanes
   ERROR at 16634090 ps: stream 0 took 664 beats behind the stalled output, expected at least 892

The bench with the new tests also passed on the synthesized and final netlists of both levels.

.. code-block:: text

   dcu_slice  PASS  gatesim      24 of 24 items passed, 464 s
   dcu_top    PASS  gatesim      24 of 24 items passed, 429 s

While measuring we saw that a lone slice with two-record groups gives only about two results per cycle, because the gather stage holds a row until the row register is empty.
The four slices together still fill the output link, so no figure of the specification is missed, and we left it as it is.

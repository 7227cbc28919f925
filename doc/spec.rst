DCU block specification
=======================

The DCU reduces sorted key/value runs to one result per distinct key.
The accelerator's sort engines split each run by key range and deliver it to one of four identical slices on two streams, A and B.
A slice merges its two streams in key order, collapses each group of equal keys into a key, a record count, a 64-bit sum and a match flag, and passes the results north to the top.
The top arbitrates the slices onto one output link, counts results per slice, and holds the key-range table, the register port, the TAP and BIST control.

The design has two levels.
``dcu_slice`` is hardened once and placed four times as ``u_slice0`` to ``u_slice3`` from west to east, and ``dcu_top`` contains them.
What is visible at the ports and registers (formats, handshakes, reset cases, collisions) is fixed in the DCU interface note and is not repeated here.

Slice ``s`` owns the half-open key range [``KEY_LO[s]``, ``KEY_HI[s]``), with ``KEY_HI`` 33 bits wide so that a range can own key 0xFFFFFFFF.
Half-open ranges give each key one owner, so no group is split between slices or counted twice.
This is the banded partitioning rule of *Sweep Line (Plane Sweep) — Senior Level*, section 8.2.

Where a figure was measured, the text names the run (for example "the trial synthesis" or "the workload run"), and ``runs/`` holds the records of those runs.
A figure that no run has measured is marked as an estimate.

Throughput and size
-------------------

``LANES`` sets the width of a slice.
Each lane takes one record per cycle, so a slice merges ``LANES`` records per cycle from its two streams together, and the unit takes 32 records per cycle at 8 lanes.
The output link carries at most four results per cycle.
The merge elaborates for ``LANES`` = 4 or 8 only, and any other value stops elaboration.

We set ``LANES`` = 8.
The trial synthesis of the slice at 8 lanes gave 60,937 cells (18,161 flops), against the estimate of 70,000 and well below the 110,000 cells that sign-off can run in one level on our 48 GB machines.
The cell count at 4 lanes was not recorded.
The current RTL synthesizes to 65,403 cells (21,098 flops) at 8 lanes.

The plan put the top at 28,000 cells, and it synthesized to 41,501 before run 25, to 41,294 in runs 25 and 26, to 41,189 in runs 27 and 28, and to 41,355 since run 29 (41,343 standard cells, 8 SRAMs and the 4 slices; 15,063 flops).
The plan counted the output buffer's storage as SRAM and the result chain as two-entry skid buffers, but each output-buffer entry also keeps its beat in flops on the way in and out of the SRAMs, and each stop holds its own 512-bit data path.
We keep the design as it is and correct the plan to about 41,400 cells, under the locked ceiling of 56,000.
The table gives each unit's share of the current build.
A cell that synthesis named after a unit belongs to it; any other combinational cell counts with the unit whose registers, latches, clock gates or SRAMs it feeds, as port logic if it feeds only output ports or slice pins, and as shared if it feeds more than one unit.
The shares given before run 25 were of the 41,501-cell build, from a count whose script was not kept and whose rule for port logic differed (1,442 cells there against 328 here).

.. include:: unit_cells.rst

The top's limits hold two figures from the testbench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Limit
     - Measured
   * - ``results_per_kcycle``
     - ``workload`` (all lanes busy, four-record groups)
     - 3,800
     - 3,968
   * - ``peak_records_per_kcycle``
     - ``peak`` (16-record groups)
     - 30,400
     - 32,000

The output link bounds the first figure at 4,000.
The peak limit is 95% of 4 x ``LANES`` x 1,000, which is 30,400 at 8 lanes.

Slice pipeline
--------------

Data enters on the south edge and leaves on the north edge.
Each stage handles ``LANES`` records per cycle and is pipelined for 740.7 ps at SS.
Back-pressure runs from the result FIFO through compaction and the merge into staging, whose free space drives ``ready``.

Input stage
~~~~~~~~~~~

Each stream has a one-beat pin register.
``a_ready`` and ``b_ready`` come from a flop that is loaded with the next cycle's answer, computed from the staging room and the drain rule a cycle ahead.
The pin register therefore never stalls, and no second skid entry is needed.

A beat without ``last`` is taken as eight records whatever its ``count``.
A beat with ``last`` takes ``count`` records, and a count above 8 is taken as 8.

The order check compares each record with its predecessor on the same stream, the last record of the previous beat included, and restarts after ``last``.
The lane compares are registered before they are combined.
For each beat that holds one or more keys below their predecessor, ``order_error_a`` or ``order_error_b`` pulses at the time that the DCU interface note gives for the slice's ports.
The records are processed as usual.

Staging
~~~~~~~

Each stream has four ``dcu_sram_64x256`` arranged as two banks of 64 beats by 512 bits, 128 beats per stream.

====  ===============  =======
SRAM  Bank             Records
====  ===============  =======
0     0 (even beats)   0 to 3
1     0 (even beats)   4 to 7
2     1 (odd beats)    0 to 3
3     1 (odd beats)    4 to 7
====  ===============  =======

Even beats are written to bank 0 and odd beats to bank 1, so one write and one read proceed in the same cycle.
The write cannot wait, because the pin register has no stall.
When the write and the read fall on the same bank, the read yields for a cycle.
Each beat's count and ``last`` are kept beside the SRAMs as a 4-bit code (128 x 4 flops per stream), where code 15 marks a full beat without ``last``.

Beat ``n`` is read into read slot ``n`` mod 4, so each slot loads from one bank only and the macro outputs go straight into flops.
Up to four beats can be read ahead of the merge, and an output register presents the head beat to it.

``ready`` falls while fewer than four of the 128 beats would be free after the current cycle, counting the beat in the pin register and one more if a beat is accepted in that cycle.

Merge network
~~~~~~~~~~~~~

The merge emits ``LANES`` records per cycle in key order, with ties taken from A first and never across a run boundary.
In a plain merge the number of records taken from A depends on all the compares and drives a shift across 512 bits.
We estimated that loop at about 620 ps of logic against about 580 ps available at SS, so each stream is dealt round-robin to per-lane queues instead.

* Record ``j`` of a run goes to the queue of lane ``j`` mod ``LANES``, and each run starts at lane 0 on both streams.
* A queue holds two entries more than one beat brings it (3 at 8 lanes), because the queue's ready flop answers a cycle late.
* Lane ``x`` compares the head of A's queue ``x`` with the head of B's queue ``LANES - 1 - x`` and dequeues the smaller, A winning a tie.
* Each firing takes ``LANES`` records within a run, so the pairing of lanes stays fixed wiring and no shift across lanes enters the loop.
* The lanes fire together or not at all. A lane whose queue is empty while its stream's run is still open holds all lanes.

Each queued record carries one bit of run parity.
A head from the next run counts as spent, so a stream that has delivered ``last`` reads as exhausted until the other stream's ``last`` has been consumed.
A stream may queue at most one whole run beyond the run being merged. After that run's last beat, its ``ready`` to staging stays low until the merge closes the current run.
When no head of either stream belongs to the run and both streams have delivered its last beat, the merge marks its output with the run end and, in the same cycle, starts merging the next run.

With out-of-order input a lane can wait for a record that cannot enter a full queue.
The stream then raises a hazard, and the lanes fire without the missing records on the next cycle.
In-order input does not reach this case, and the results of such a run are unspecified apart from the rules in the DCU interface note.

The selected records form a rotated bitonic sequence.
A bitonic half-merger of log2(``LANES``) compare-exchange levels sorts them, with a register after each level but the last, and empty lanes sort last.
An output stage with a spare register takes the beat that arrives while the output is held, so ``m_ready`` reaches only those two registers and not the lane loop.

The merge's ``a_owned`` and ``b_owned`` inputs are tied high and its ``m_owned`` output is unused, because ownership is checked after the merge (see Segmented scan).

Boundary detection
~~~~~~~~~~~~~~~~~~

A valid record starts a group when its key differs from the previous valid record's key, the last record of the previous output beat included.
The first record of a run always starts a group.
The compare between lane 0 and the previous beat's last key is made here, a stage ahead of the carry, so the carry loop does not contain it.
The stage also marks the last lane of the beat's first group, the last valid lane, and whether the open group closes before lane 0 or runs on into it.

Segmented scan
~~~~~~~~~~~~~~

The first scan stage checks ownership once per lane, with the range registered in the slice.
A record is owned when ``key >= key_lo`` and ``{1'b0, key} < key_hi``, so ``key_hi`` = 2^32 owns key 0xFFFFFFFF.
A record outside the range keeps its place in the beat and is grouped as usual, and equal keys have equal ownership, so an owned key never shares a group with one outside the range.

A segmented prefix over the lanes accumulates the record count (4 bits), the sum (35 bits) and the two source flags of each group within the beat.
It has log2(``LANES``) levels, one per stage (3 at 8 lanes).
The last stage also selects the totals of the beat's first and last groups and picks up to four closing results for the output slots.
The method is the parallel prefix sum of *Heterogeneous Acceleration for Design Rule Checking*, section 3 ("Parallel prefix sums"), with a segment flag that stops the sum at a group start.

Carry
~~~~~

The open group (count, sum and source flags) is held in one register from beat to beat, and its key comes from the boundary stage.
When lane 0 does not start a group, the carry joins the beat's first group.
The new carry is the last group's total, or the joined total when the beat holds a single group.

This 64-bit add with its select must close in one cycle, because the next beat's first group needs its result.
The count add is 31 bits and saturates at 2^31 - 1, and a saturation pulses ``saturated`` one cycle later.
The end of a run closes the open group.
The carry register is not cleared, because the next run's first record always starts a group.

Compaction
~~~~~~~~~~

The candidates of a beat are the closing carry, the first group and the groups that close in each lane.
Compaction writes the owned ones to the gather stage in key order, at most four per cycle.
The picks for the four output slots are formed a cycle ahead and held in flops, so the wide output multiplexers start from registers.
A beat that closes more than four groups, the run-end flush included, takes two or more cycles and stalls the stages before it.
The match flag of a result is set when both source flags are set.

Groups of out-of-range records are discarded here.
``dropped_inc`` carries the number of out-of-range records of the beat that entered compaction in the previous cycle, so a long out-of-range group is counted beat by beat and the 4-bit port cannot overflow at 8 lanes.

Gather and result FIFO
~~~~~~~~~~~~~~~~~~~~~~

The gather stage collects results into a row of four in slot order.
A full row is written whole, and the end of a run writes the row in progress with ``last``.
When the run's results filled the previous row exactly, or the run closed no owned group, the closing row is empty.
This gives each run one row with ``last``, which becomes the beat with ``result_last``.
The row register takes a new row in the cycle in which the FIFO takes the old one, so rows move at one a cycle.

The FIFO holds 256 rows in four ``dcu_sram_256x128``, one SRAM per slot.
The SRAMs have a single port, so a row is written or read in a cycle, never both.

* Each row's ``last`` is kept in flops (256 of them). Keep bits are not stored, because an empty slot has count 0.
* A read goes first whenever the read register and the link have room for its row. After a stall the stored rows therefore leave at one a cycle, while the gather stage waits.
* While nothing is stored or in flight and the link has room, a row bypasses the SRAMs. A row that can bypass them a cycle or two later waits in the gather stage, unless the link is full.
* The FIFO decides from registered state only, so ``result_ready`` reaches no further than the three link registers.

Link to the top
~~~~~~~~~~~~~~~

The slice drives ``result_data``, ``result_keep``, ``result_last`` and ``result_valid`` from the front of three link registers.
``result_keep`` is derived from the count fields of the row.
The top's stop directly above the slice takes the link into a skid buffer, so both sides are registered.

Enable and drain
~~~~~~~~~~~~~~~~

The slice counts the ``last`` beats accepted on A minus those on B in a 9-bit signed lead, kept a cycle behind the pins.
While ``enable`` is low, a stream is ready only while its count of ``last`` beats is below the larger of the two streams' counts (a stream inside a run counts one more).
Both streams therefore stop at the same run boundary.

``drained`` rises a cycle after the slice is disabled and stopped at that boundary, with no run open in the merge and staging, merge, scan, carry, compaction, gather, FIFO and link all empty.

Top level
---------

Registers and key-range table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers and the key-range table are in the core domain.
A key-range write is allowed while ``ENABLE[s]`` is 0 and the registered ``DRAINED[s]`` is 1, so a write in the cycle in which the slice drains is refused and sets ``REFUSED[s]``.
Each slice takes its ``enable``, ``key_lo`` and ``key_hi`` from registered copies that can be placed beside it.
A range only changes while its slice is drained, so the added cycles are not visible.

Counters
~~~~~~~~

``DISTINCT`` and ``MATCH`` count results as beats enter the output buffer, by ``result_slice``.
``DROPPED`` adds each slice's ``dropped_inc``.
The increments are registered once before they reach the counters.

Each counter is 48 bits, with the carry into the upper 16 bits registered.
A read of the low word loads a 16-bit shadow with the upper bits of the value before any increment of the same cycle, so the pair is not torn.

Register port
~~~~~~~~~~~~~

The ``reg_clk`` side forwards ``reg_req`` as a level, which crosses into the core domain through a two-flop synchronizer.
The core samples address, write data and direction from the pins after it has seen the synchronized request, since the master holds them while the request is high.
The core's acknowledge crosses back through a two-flop synchronizer, and the read data is loaded into a ``reg_clk`` register when the synchronized acknowledge arrives.
A new request waits until the core has dropped the acknowledge of the previous one, which covers a request cut off by a register-port reset.

The core's acknowledge stays high through a core reset until the request drops, and falls while the ``reg_rst_n`` pin, brought into ``clk`` through two flops, is low, so that its power-up value does not outlast a core reset that runs while ``reg_clk`` is stopped.
The core loads its read data at every access, at the edge that raises its acknowledge: the register's value at a read and 0 at a write, so every write returns 0 and never an unknown, whichever order the domains left reset in.
No reset clears the core's read data, so a read that the core performed before a core reset is still acknowledged with its data.
The ``reg_clk`` read-data register is cleared by ``reg_rst_n``.

Result chain
~~~~~~~~~~~~

Four stops in the north strip, one above each slice, pass beats west to east to the output buffer.
Each stop takes its slice's link and the upstream chain into two-entry skid buffers, so ``ready`` is registered at each hop and the chain still moves one beat per cycle.
A combinational ``ready`` along the whole chain would run about 510 um, and a registered one without the skid buffer would halve the throughput.

Stop ``s`` adds the slice number to the beats of the slice below it.
When it holds a beat from upstream and one from its slice, it sends the local slice's beat once in ``s`` + 1 beats.
Each slice with backlog then gets a quarter of the output beats (750 each in the workload run's window), and each slice's beats stay in order.
The grant steers 519 bits, so it is formed a cycle ahead from the next state of both skid buffers and held in one flop per 64 bits.

Output buffer and output link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output buffer holds 512 beats in eight ``dcu_sram_256x128``, as two banks of four slots with even beats in bank 0.

* The read always wins its bank. A write that meets it in the same bank is parked in a one-beat register and written a cycle later.
* Each beat's slice and ``last`` are kept in flops (512 x 3). Their read is split over the two cycles of the SRAM read, with a one-hot copy of the read pointer selecting a row in each group of 32.
* ``result_keep`` is derived from the count fields on the way out.
* A read is issued only while fewer than four beats are outstanding, and the beats go into a four-entry queue behind a head register that drives the output link.
* Beats taken at the link are counted from a registered copy of the take, which keeps ``result_ready`` out of the read decision.

TAP
~~~

The TAP is the IEEE 1149.1 state machine in the ``tck`` domain, with the instructions and data registers listed in the DCU interface note.

* The controller state, the instruction register, the mode and start flops and ``tdo`` are reset asynchronously by ``trst_n``, so the block leaves scan mode at power-up with ``tck`` stopped. These flops are DFFASRHQN cells and are kept out of the scan chains.
* ``tdo`` is launched from a flop on the falling edge of ``tck``, and is 0 outside the Shift states.
* ``test_mode`` is the decoded SCAN_MODE instruction ANDed with ``trst_n``, so the pin alone turns scan mode off. It is static during test and has no synchronizer.
* The current instruction, the scan-mode flop and the BIST start level are loaded on the falling edge of ``tck`` in Update-IR, as IEEE 1149.1 requires, and cleared in Test-Logic-Reset.
* The BIST start level falls at every Capture-IR, so each instruction scan that loads BIST_START gives a new rising edge. The core synchronizes it and starts BIST on its rising edge.
* ``bist_abort`` is a level while the TAP is in Test-Logic-Reset, set asynchronously by ``trst_n``. The core synchronizes it, so BIST stops on ``trst_n`` and on a reset through ``tms`` alike.

BIST
~~~~

Each slice has a March C- engine for its twelve SRAMs, and the top has one for its eight.
All engines run in parallel at the core clock with solid 0 and 1 backgrounds.
One pass runs over 256 addresses, and the 64-word staging SRAMs take part only below address 64.
March C- makes 10 accesses per address, and the run times that follow are given in the DCU interface note.

An engine drives the wrappers' BIST ports from flops and checks each read on the registered all-ones or all-zeros reduction of the wrapper.
Solid backgrounds and whole-word reductions cannot detect coupling between bits of one word.
We accept that because the macros are abstract models and March C- is the required algorithm.

The core's BIST control takes start and abort from the TAP through synchronizers and gives each engine a separate start and abort flop.
Its edge flop resets to 1, so a start level that is already high when the core leaves reset does not start BIST.
The status (done, pass, aborted, first failing index and the 56-bit map) is held from ``done`` until the next start or core reset, and ``done`` rises three cycles after the engines finish.
``done`` crosses into the ``tck`` domain through a synchronizer, and the other bits are captured only once it is seen.
BIST overwrites every SRAM, so the core must be reset before traffic follows it.

Memories
--------

======================  ===================  ============  ==========  =====
Use                     Macro                Size (um)     Area (um2)  Count
======================  ===================  ============  ==========  =====
Staging, per slice      ``fakeram7_64x256``  33.25 x 46.8  1,556.1     8
Result FIFO, per slice  ``fakeram_256x128``  16.72 x 84.0  1,404.5     4
Output buffer, top      ``fakeram_256x128``  16.72 x 84.0  1,404.5     8
======================  ===================  ============  ==========  =====

That is 12 SRAMs per slice and 56 in all.
Each macro has its signal pins on its west edge, which is its long edge, on M4, and it blocks M1 to M4 only, so M5 and above can route over it.
Each SRAM stands behind a wrapper (``dcu_sram_64x256`` or ``dcu_sram_256x128``) that adds the BIST port and the read reductions.

A read takes one cycle and returns the old word during a write to the same address.
The simulation models hold their output while ``ce`` is low.
The kit's own behavioural model of the 256x128 ORs write data into the stored word and drives X on a read with ``ce`` low, so the project's simulations use the models in ``rtl/models``.

The macros' timing view is a single typical view (0.7 V, 25 C).
It gives an access time of about 218 ps and setup and hold of 50 ps on every input at every corner.
All SRAM timing figures in this document are therefore estimates, and timing derates the SRAMs by 10% against 5% for cells and nets.
The 50 ps hold requirement at the FF corner needs about five hold buffers on most SRAM inputs, so the slice floorplan keeps room for them along each pin edge.

Clocks
------

===========  ===================  ===============================================================
Clock        Period               Drives
===========  ===================  ===============================================================
``clk``      740.7 ps (1.35 GHz)  slices, result chain, output buffer, registers, counters, BIST
``reg_clk``  5 ns (200 MHz)       register port handshake
``tck``      20 ns (50 MHz)       TAP and its data registers
===========  ===================  ===============================================================

The three clocks are asynchronous to each other.
Setup uncertainty is 22 ps and hold uncertainty 8 ps.

All timing figures in this document come from placement with ideal clocks.
The clock structure is one tree at the top to the four slice clock pins, the top's flops and its SRAMs, balanced against each slice's insertion delay from its timing view.
Each slice's clock pin sits at the centre of its north edge, under its stop.

Clock gates are ICG cells behind ``dcu_clock_gate``, with ``scan_enable`` on ``scan_en``.
Each gate's enable is ORed with its domain's reset, so gated flops see the reset.

The constraints have no clock groups.
Each crossing is bounded by ``set_max_delay -ignore_clock_latency`` and has its hold check removed with a false path.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
     - Bound
   * - ``reg_req``, and address, write data and direction from the pins
     - ``reg_clk``, ``clk``
     - two-flop synchronizer, data held by the master and sampled behind it
     - 3,240.7 ps (the port's 2.5 ns plus one core period)
   * - acknowledge, read data
     - ``clk``, ``reg_clk``
     - two-flop synchronizer, data held and sampled behind it
     - 740.7 ps
   * - BIST start and abort levels
     - ``tck``, ``clk``
     - two-flop synchronizer
     - 740.7 ps
   * - BIST ``done``, status bits
     - ``clk``, ``tck``
     - two-flop synchronizer, status held and captured behind it
     - 740.7 ps
   * - ``test_mode``
     - ``tck``, all
     - static during test, held by case analysis in each mode
     - none
   * - ``rst_n``, ``reg_rst_n``, ``trst_n`` pins
     - asynchronous
     - reset synchronizers, or the scan bypass
     - 10 ns

A trial run of the sign-off crossing check passed on the top (16 of 16 items) and on the slice (6 of 6).
It lists the reset pins and the paths from the lockup latches to ``scan_out`` with their reasons, without verifying them.

Resets
------

Each clock domain resets alone, with the outcomes given in the DCU interface note.

* ``rst_n`` and ``reg_rst_n`` pass through ``dcu_reset_sync`` in their domain, for assertion as well as release. The synchronized core reset is low after the second ``clk`` edge after the pin falls.
* The top's core logic resets on the next edge. Each slice registers its ``rst_n`` once more and enters reset one edge after the top.
* The handshake outputs are gated at the top's ports, so they are low from the second edge. Stream ``ready`` is gated by four copies of the core reset synchronizer, one beside each slice's ports, and ``result_valid`` by a fifth copy at the output link. ``reg_ack`` and ``reg_rdata`` are gated by the synchronized register-port reset.
* A beat that a slice takes between the second edge and its reset is cleared with the slice, while the source still holds it because ``ready`` was already low at the port.
* ``trst_n`` resets the TAP flops asynchronously.
* In scan mode ``dcu_reset_sync`` is bypassed, and ``rst_n`` and ``reg_rst_n`` drive the resets straight from the pins. The handshake outputs then follow the pin.

Datapath flops have no reset.
Control flops have a synchronous reset, because the scan flops have no asynchronous one.

Modes and corners
-----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``reg_clk``
     - ``tck``
     - Held constant
   * - ``func``
     - 740.7 ps
     - 5 ns
     - 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 20 ns
     - ``scan_en`` = 1, ``test_mode`` = 1
   * - ``capture``
     - 740.7 ps
     - 5 ns
     - 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 1
   * - ``bist``
     - 740.7 ps
     - 5 ns
     - 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 0

At the top ``test_mode`` is held through the QN pin of the TAP's scan-mode flop, which is its only output.
In shift, ``clk`` and ``reg_clk`` come from one tester source, so the two are timed together and the lockup latches between their chains keep their hold checks.

======  =============  =================
Corner  Conditions     Used for
======  =============  =================
SS      0.63 V, 100 C  setup
FF      0.77 V, 0 C    hold
TT      0.7 V, 25 C    power and IR drop
======  =============  =================

Each mode is checked at each corner, with 5% OCV derates early and late.
At most 32% of cells may be SLVT.
Synthesis uses LVT and RVT cells, and timing repair in layout may also use SLVT (3.7% of the slice's cells in the slice placement and 12.4% of the top's cells in the top placement).

Test
----

The design has full scan with ASAP7's SDFH flops, which have only a QN output and no asynchronous reset.
The flow swaps in the scan flops after synthesis and stitches the chains after global placement, ordered by placement.

=========================  ===============================  =================================
Item                       Slice                            Top
=========================  ===============================  =================================
Chains                     24 (``scan_in[24s+23:24s]``)     8 (``scan_in[103:96]``)
Length spread              within 2%                        within 2%
Flops in chains            21,098                           14,976 (14,938 ``clk``, 38 ``reg_clk``)
Chain length               879 to 880                       1,872
=========================  ===============================  =================================

The figures come from the chain lists of the slice placement and the top placement.

* A DLLx1 lockup latch ends each chain, and one sits wherever a chain changes clock domain.
* The 38 ``reg_clk`` flops end the top's chain 7, behind a lockup latch.
* The 83 ``tck`` flops of the TAP are kept out of the chains. They reset asynchronously, and shifting them would change ``test_mode`` in the middle of a test.
* ``test_mode`` comes from the SCAN_MODE instruction, and ``scan_en`` is a pin.
* Shift runs at 100 MHz, so one load of the longest chain (1,872 flops) takes about 18.7 us.

Because each chain ends in a lockup latch that is transparent while ``clk`` is low, ``scan_out`` changes on the falling edge.
Its output delay is therefore referenced to the falling edge of ``clk`` at both levels.
Against the rising edge, the latch would leave half a period less the budget in the functional and capture modes.

The BIST engines, the wrapper multiplexers and the reductions are scanned like the rest of the logic.

Floorplan
---------

No SRAM may be turned by 90 degrees, because a FinFET process does not allow it.
Each macro is placed R0, R180, MX or MY, and the floorplan check in CI holds the placed design to this.

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - Object
     - Placement
   * - Stream A staging
     - column of four on the west edge, MY, pins facing the centre, from the south edge up
   * - Stream B staging
     - column of four on the east edge, R0, pins facing the centre
   * - Result FIFO
     - two mirrored pairs (MY and R0) at the north, one at the west edge and one at the east edge above the staging columns, each pair facing a 19.44 um channel
   * - Logic
     - centre, between the staging columns and the result pairs
   * - Stream pins
     - south edge between the staging columns, A in the west half and B in the east half, on M3 and M5
   * - Result link pins
     - outer parts of the north edge, on M5
   * - Control, status, BIST and scan pins
     - middle 30% of the north edge, on M5
   * - Clock pin
     - centre of the north edge

* The staging SRAMs stack without gaps (187.2 um per column), and the result row stands at the top of the core.
* North pins use M5 alone because they stand over the result SRAMs, whose obstructions reach M4.
* Each macro has a halo of 2.16 um in x and 1.08 um in y. A 19.44 um channel keeps rows of over 14 um between the halos, so those rows get taps.
* Row pieces under 14 um beside a macro get no tap, and the flow blocks them.
* Each SRAM input needs about 50 ps of hold, some five buffers, close to its pin. A soft blockage 4.32 um wide along each pin edge keeps logic out during global placement and leaves the strip to the buffers of repair and legalization.
* Signals use M1 to M6.

Top
~~~

* The four slices stand in a row from west to east, 9.936 um apart, on a south margin of 4.32 um that holds the port buffers of the stream links.
* Each stream pin lies on the south edge under the slice pin it feeds, on the same layer.
* The strip runs above the slices and holds the stops, the register port, the TAP and BIST control, placed by the tool.
* The reset synchronizer copy that gates ``result_valid`` is moved beside that pin after global placement, because the 330 ps output budget leaves about 390 ps for its path inside the block.
* The output buffer's eight SRAMs stand in a column at the east end, beside slice 3 and under the strip. They form two rows of two mirrored pairs (MY and R0), bank 0 in the upper row, with a 19.136 um channel in each pair and 11.04 um between the rows.
* The output link leaves the east edge below the SRAM rows, on M4 and M6, with the handshake at the north end.
* Each slice's scan ports stand on the north edge above it, beside two of the top's eight chain pairs. The register port and TAP pins sit above slice 0, and ``rst_n``, ``clk`` and ``scan_en`` over the middle channel.

Top signals use M2 to M7, and the clock M4 to M7.
Over a slice only M7 is available, and it runs vertically, so horizontal top nets use the strip and the margins.
The utilization of the top's region is reported, not targeted, because routing sets the strip's depth.
In the top placement it was 24.6% of the top's region (82,727 um2, with 9,091 um2 of cells and 11,236 um2 of SRAMs).

Sizes and outline
~~~~~~~~~~~~~~~~~

The macro area is 8 x 1,556.1 + 4 x 1,404.5 = 18,067 um2 per slice and 8 x 1,404.5 = 11,236 um2 at the top.

The slice floorplan sizes its core from the synthesized netlist:

  A_s = (18,067 + 1.20 x cell area) / 0.66,

where 1.20 is the growth of cell area from synthesis to the end of placement (scan flops, port buffers, repair and taps), as the slice placement measured it.
The height H_s follows the top's outline of about 2.2:1 with the slices in a row.
With the die taken as (4 W_s + 132) by (H_s + 50), and W_s = A_s / H_s, that gives

  2.2 H_s^2 - 22 H_s - 4 A_s = 0.

H_s is at least a staging column, a result SRAM and a 20 um gap (4 x 46.8 + 84 + 20 = 291.2 um).
The core height steps by 2.16 um and the width by 0.432 um, so macro edges stay on the row and track grid, and the die adds a 2.16 um margin on each side.

The top reads the slice's size from its abstract.
Its die width is 4 slice pitches (slice width plus one 9.936 um channel, on the 0.432 um grid) plus the output-buffer column, and its height is the 4.32 um margin, the slice and the strip.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Slice cell area read by the floorplan
     - 10,352 um2
     - synthesis of the current RTL
   * - Slice core area A_s
     - 46,196 um2 (H_s = 294.9 um from the ratio, above the least height)
     - slice floorplan
   * - Slice core and die
     - 155.1 x 298.1 um, die 159.4 x 302.4 um
     - slice floorplan
   * - Slice utilization after placement
     - 66.0%
     - slice placement
   * - Output-buffer column
     - 2 x 35.856 + 2 x 16.72, on the grid 105.4 um
     - top floorplan
   * - Strip depth
     - 45.36 um
     - top floorplan
   * - Die
     - 782.8 x 352.1 um, 2.22:1, 0.276 mm2
     - top floorplan

The slice equation assumed 132 um of extra width (three channels, a 10 um gap and a 92 um column) and 50 um of extra height.
The column came out at 105.4 um, and the channel before it is one of the four pitches, so the top reached 2.22:1 against the 2.18:1 that the slice floorplan reports.
The floorplan check accepts 2.2:1 within 0.1.

On the trial synthesis (9,633 um2 of cells) the least height governed, and the slice was 158.5 x 295.9 um in a die of 779.3 x 345.6 um.

Strip depth
~~~~~~~~~~~

The strip carries the result chain from stop to stop, about 530 signals (512 data bits, keep, last, slice, valid and ready) at each stop boundary.
M2, M4 and M6 give some 64 tracks per um together, so at 45.36 um the chain takes under a fifth of the tracks.
The rest is left to the stops' cells and the slice links that turn into the strip.
The top's trial global route after placement ended with no overflow, with 0.5% of the die above 100% of what detailed routing can fill.

Power
-----

* Slice: M1 rails with M2 doubled over them, and M5 and M6 straps at a 5.4 um pitch. The M6 straps are the block's supply pins. The SRAMs' M4 supply bars are reached from the M5 straps over them.
* Top: the same rails and straps where the top's cells stand, with VDD and VSS straps on M7 (0.544 um wide, a pair every 10.8 um) over the whole die. The M7 straps drop onto the slices' M6 pins.
* M8 and M9 carry power only. The floorplan draws them in 1.6 um straps, a VDD and VSS pair every 10 um, for placement and routing. The ECO stage replaces them by the final mesh of 1.5 um straps, a pair every 5 um, which is the densest that the deck's 1 um spacing between wide straps allows.
* Each slice has a VDD and VSS pair of M7 straps over its centre line, 0.36 um apart, on its M6 pins. Where a grid strap of M7 already stands there (VSS over slice 1), that strap serves.
* Each rail's bumps stand on a 50 um lattice of their own on crossings of that rail's M9 and M8 straps, VDD from (8.0, 13.5) um and VSS 12.5 um east and 22.5 um north of it, 112 bumps per rail. Both rails then reach within 25 um of the east and west edges with 16 um pads inside the die. A pad lands on the three M9 straps of its rail underneath.

Static drop may be 3% per rail at 1.25 times the power of the all-lanes workload with four-record groups.
Static drop scales with current, so that is 3% / 1.25 = 2.4% at the workload's power.
The drops of the two levels add, and we give 0.6% to the slice and 1.8% to the top, which is 4.2 mV and 12.6 mV at the TT corner's 0.7 V.

SRAM power for IR analysis is 3 mW per 64x256 and 5 mW per 256x128, so 44 mW per slice and 40 mW for the output buffer.
Cell power comes from the activity of the workload run.

The upper straps were first sized by the output buffer, whose 40 mW in the east column of about 105 x 352 um is 1.5 uA per um2, twice the die's average.
A strap of resistance r per um that collects a current density J over a pitch p and is fed every L drops J p r L² / 8 at its middle.
With the bumps 50 um apart, 1.6 um straps on M8 and M9 (0.25 ohm per um) drop 6.0 mV at a 50 um pitch and 1.2 mV at 10 um, and M7 (0.74 ohm per um) adds 3.9 mV over 50 um and 0.15 mV over 10 um.
That mesh measured 1.19% on VDD and 1.06% on VSS with the top's own 98 mW (run 13), but 3.18% once the slices' 125.6 mW each were drawn through it (run 21).

Sign-off puts a hardened block's current onto the middle of each of its pin bars, so each slice's 179 mA enters its 56 M6 bars of each rail on one line across the slice.
About 4.8 mA then leave each bar's midpoint, and the 2.3 um of 0.288 um M6 (1.3 ohm per um) to the nearest M7 strap of the rail took 10.6 mV of the 22.3 mV (run 22).
The centre straps bring an M7 strap of each rail to within 0.5 um of that line.
The rest was spread over the M8 and M9 mesh, so its density was doubled, and each bump feeds the three straps of its rail under its pad.
The top then measured 1.37% on VDD and 1.47% on VSS (run 22), within its 1.8%.
The slice measured 0.48% (run 12).

Port budgets
------------

The slice's budgets are derived from the top's at the 740.7 ps period, and the budgets count from the mean clock arrival at the port registers.

.. list-table::
   :header-rows: 1

   * - Slice ports
     - Budget
     - Reason
   * - ``a_*``, ``b_*`` inputs, ``a_ready``, ``b_ready``
     - 400 ps
     - the top's 300 ps plus 100 ps for the top's port buffer and the wire to the slice pin
   * - ``result_*``, ``result_ready``
     - 300 ps
     - registered on both sides, stop directly above
   * - ``rst_n``, ``key_lo``, ``key_hi``, ``enable``, ``bist_start``, ``bist_abort``, ``test_mode`` inputs
     - 350 ps
     - registered on both sides
   * - ``drained``, ``order_error_a``, ``order_error_b``, ``saturated``, ``dropped_inc``, ``bist_done``, ``bist_fail`` outputs
     - 350 ps
     - registered on both sides
   * - ``scan_en``, ``scan_in``
     - 300 ps in every mode
     - project's own
   * - ``scan_out``
     - 300 ps after the falling edge of ``clk``, in every mode
     - each chain ends in a lockup latch

.. list-table::
   :header-rows: 1

   * - Top ports
     - Budget
   * - ``stream*``
     - 300 ps on ``clk``
   * - ``result_*``
     - 330 ps on ``clk``
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - 2.5 ns on ``reg_clk``
   * - ``tms``, ``tdi``
     - 10 ns on the rising edge of ``tck``
   * - ``tdo``
     - 10 ns on the falling edge of ``tck``
   * - ``scan_en``, ``scan_in``
     - 200 ps on ``clk`` in every mode
   * - ``scan_out``
     - 200 ps after the falling edge of ``clk``, in every mode
   * - ``rst_n``, ``reg_rst_n``, ``trst_n``
     - 10 ns maximum delay, no hold check

The top's scan ports take 200 ps so that the slice's 300 ps covers them with 100 ps for the top's buffer and the wire through the strip.

IEEE 1149.1 launches TDO on the falling edge, and a 10 ns output delay against the rising edge would leave no time at all.
The specification's limit for ``tdo`` is 10 ns without an edge, and we read it against the falling edge.

In scan the reset pins drive the resets through the bypass, and the tester holds them still for whole shift cycles, so they are bounded to one shift period.

Estimates and measured figures
------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured
     - Run
   * - Slice cells, ``LANES``
     - 70,000, 8 lanes
     - 60,937 at 8 lanes (65,403 on the current RTL)
     - trial synthesis
   * - Top cells
     - 28,000 in the first plan, 41,500 corrected
     - 41,189 (41,294 in runs 25 and 26, 41,501 before; the units' shares are given above)
     - top synthesis
   * - Slice outline
     - 151.3 x 292.8 um
     - 159.4 x 302.4 um (staging SRAMs 2.16 um apart)
     - slice floorplan
   * - Strip depth and die
     - 40 um, 743.1 x 337.8 um
     - 45.36 um, 782.8 x 352.1 um, no global-route overflow
     - top floorplan and trial global route
   * - Slice setup and hold slack, ideal clocks
     - not estimated
     - +28.7 ps at SS, +2.4 ps
     - slice placement
   * - Top setup and hold slack, ideal clocks
     - not estimated
     - +37.4 ps at SS (-11.8 ps with global-route parasitics), -3.0 ps
     - top placement
   * - SRAM access, setup and hold
     - 218 ps, 50 ps, 50 ps at every corner
     - none, the macros have a typical view only
     - none
   * - Chain lengths and shift time
     - 750 and 1,100 flops, 11 us per load
     - 880 and 1,872 flops, 18.7 us per load
     - chain lists of the placements
   * - BIST run
     - about 2,600 ``clk`` cycles
     - 2,564 ``clk`` cycles per engine
     - run 27, RTL simulation from the falling edge of ``tck`` in Update-IR
   * - Static IR drop
     - within 0.6% and 1.8%
     - slice 0.48%; top 1.37% on VDD and 1.47% on VSS with the slices' power
     - runs 12, 22, 24, 25 and 26 (the top alone in 25 and in run 26's whole run on its current layout)

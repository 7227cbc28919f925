DCU block specification
=======================

The DCU reduces sorted key/value runs to one result per distinct key.
The accelerator's sort engines split each run by key range and deliver it to one of four identical slices on two streams, A and B.
A slice merges its two streams in key order, collapses each group of equal keys into a key, a record count, a 64-bit sum and a match flag, and passes the results north to the top.
The top arbitrates the slices onto one output link, counts results per slice, and holds the key-range table, the register port, the TAP and BIST control.

The design has two levels.
``dcu_slice`` is hardened once and placed four times as ``u_slice0`` to ``u_slice3`` from west to east, and ``dcu_top`` contains them.
Everything visible at the ports and registers (formats, handshakes, reset cases, collisions) is fixed in the DCU interface note and is not repeated here.

Slice ``s`` owns the half-open key range [``KEY_LO[s]``, ``KEY_HI[s]``), with ``KEY_HI`` 33 bits wide so that a range can own key 0xFFFFFFFF.
Half-open ranges give every key exactly one owner, so no group is split between slices or counted twice.
This is the banded partitioning rule of *Sweep Line (Plane Sweep) — Senior Level*, section 8.2.

Throughput and size
-------------------

``LANES`` sets the width of a slice (default 8, legal 4 to 8).
Each lane takes one record per cycle, so a slice merges ``LANES`` records per cycle from its two streams together, and the unit takes 32 records per cycle at 8 lanes.
The output link carries at most four results per cycle.

The top's limits hold two figures from the testbench:

* ``results_per_kcycle`` of at least 3,800 in the workload run (all lanes busy, four-record groups), which the output link bounds at 4,000.
* ``peak_records_per_kcycle`` of at least 95% of 4 x ``LANES`` x 1,000 in the peak run (16-record groups), which is 30,400 at 8 lanes.

The estimates are 70,000 instances per slice and 28,000 at the top, against locked ceilings of 140,000 and 56,000.
``LANES`` is fixed at the first synthesis as the value that comes nearest 70,000 cells per slice.
It must also keep a slice below 110,000 synthesized cells, which is the largest single level that sign-off runs on our 48 GB machines.
The peak limit is then set again from the chosen ``LANES``.

With ``LANES`` below 8 the links still carry eight records per beat.
The merge's deal stage spreads them over the lanes, so a slice takes a beat in 8 / ``LANES`` cycles on average.

Slice pipeline
--------------

Data enters on the south edge and leaves on the north edge.
Every stage is pipelined for 740.7 ps at SS and handles ``LANES`` records per cycle.
Back-pressure runs from the result FIFO through compaction and the merge into staging, whose free space drives ``ready``.

Input stage
~~~~~~~~~~~

Each stream has a two-entry skid buffer at its pins, so ``a_ready`` and ``b_ready`` come straight from flops.
``ready`` falls while fewer than four beats of the stream's staging are free, which covers the beats in flight between the ``ready`` flop and the staging write.

A beat without ``last`` is taken as eight records whatever its ``count``.
A beat with ``last`` takes ``count`` records, and a count above 8 is taken as 8.
Records beyond the count are marked invalid and never reach the merge.

Each record is then tagged as owned when ``key >= key_lo`` and ``{1'b0, key} < key_hi``.
The 33-bit compare lets ``key_hi`` = 2^32 own key 0xFFFFFFFF.
A record outside the range keeps its place in the beat, so beats stay packed.

The order check compares each record with its predecessor on the same stream, the previous beat's last record included.
A key below its predecessor pulses ``order_error_a`` or ``order_error_b`` for one cycle, and the record is processed as usual.
The check restarts after ``last``.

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

Even beats are written to bank 0 and odd beats to bank 1, so one write and one read can proceed in the same cycle.
When the write and the read fall on the same bank, the write waits in a one-beat hold buffer of flops and goes in the next cycle.
Each beat's count and ``last`` are kept in flops beside the SRAMs (128 x 5 per stream), because the SRAM word has no room for them.

Merge network
~~~~~~~~~~~~~

The merge emits ``LANES`` records per cycle in key order, with ties taken from A first and never across a run boundary.
In a plain merge the number of records taken from A depends on every compare and drives a shift across 512 bits, which we estimate at about 620 ps of logic against about 580 ps available at SS.
The records of each stream are therefore dealt round-robin to per-lane queues, and the loop of every lane is one compare, one select and a local dequeue.

* The deal stage writes record ``j`` of a run to the queue of lane ``j`` mod ``LANES``. Every run starts at lane 0 on both streams, whatever lane the previous run ended on.
* The heads of the A queues, read from A's pointer, are the next ``LANES`` records of A in order, and likewise for B.
* Lane ``x`` of A is compared with lane ``LANES - 1 - x`` of B, and the smaller record is selected. The key is compared with the source as its least significant bit, so A wins a tie.
* The selected records are exactly the ``LANES`` smallest of the two windows. The lanes that selected A form a run of consecutive positions from A's pointer, so each chosen queue dequeues its own head and the pointers advance without any shift across lanes.
* Each cycle takes exactly ``LANES`` records within a run, so the sum of the two pointers stays 0 modulo ``LANES`` and the pairing of lanes is fixed wiring.

A cycle is issued only when both windows are complete or closed by the run's end.
The issue condition uses queue counts from the previous cycle with a margin of one cycle's consumption, so no population count enters the loop.

Each queued record carries the parity of its run.
A head from the next run compares as larger than any key, so a stream that has delivered ``last`` reads as exhausted until the other stream's ``last`` has been consumed.
The run ends when both streams are exhausted, and the merge then marks its output with the run end.

The selected records form a rotated bitonic sequence.
A pipelined bitonic half-merger of log2(``LANES``) compare-exchange stages sorts them.
For a ``LANES`` that is not a power of two, a pipelined rotation first puts the start of A's window in lane 0.
The half-merger then works on 8 inputs with the unused ones held below every key, and drops them after sorting.
Padding with the largest key instead would break the bitonic order of a rotated sequence.

This unit is written and synthesized first, and its placed timing at SS decides how far the half-merger is pipelined.

Boundary detection
~~~~~~~~~~~~~~~~~~

A valid record starts a group when its key differs from the previous valid record's key, the last record of the previous output beat included.
The first record of a run always starts a group.
Owned and out-of-range keys can never share a group, because equal keys have equal ownership.

The compare between lane 0 and the previous beat's last record is made here, a stage ahead of the carry, so the carry loop does not contain it.

Segmented scan
~~~~~~~~~~~~~~

A segmented prefix over the lanes accumulates the record count, the 64-bit sum and the two source flags of each group within the beat.
It has log2(``LANES``) levels and is registered as timing needs.
The method is the parallel prefix sum of *Heterogeneous Acceleration for Design Rule Checking*, section 3 ("Parallel prefix sums"), with a segment flag that stops the sum at a group start.

Carry
~~~~~

The open group (key, count, sum, source flags and owned flag) is held in one register from beat to beat.
When lane 0 does not start a group, the carry joins the beat's first segment.
The new carry is the last segment's total, with the old carry added when that segment is also the first and lane 0 did not start a group.

This 64-bit add with its select must close in one cycle, because the next beat's first segment needs its result.
The count add is 31 bits and saturates at 2^31 - 1, and a saturation pulses ``saturated``.
The end of a run closes the open group and clears the carry.

Compaction
~~~~~~~~~~

Compaction takes the groups that the beat closes and writes them to the result FIFO in key order, at most four per cycle.
A beat that closes more than four groups, the run-end flush included, takes two or more cycles and stalls the merge.

A group of out-of-range records is discarded here.
``dropped_inc`` counts the out-of-range records as they pass, at most ``LANES`` per cycle, so that a long out-of-range group is counted beat by beat and the 4-bit port never overflows.
The match flag of a result is set when both source flags are set.

Result FIFO
~~~~~~~~~~~

The FIFO holds 256 rows of four results in four ``dcu_sram_256x128``, one SRAM per slot.

* Results are gathered into a row of flops in slot order, and a full row is written whole.
* The end of a run always writes the row in progress with ``last``, and an empty row when the run's results filled the previous row exactly or when the run closed no owned group.
* Each row's ``last`` is kept in flops (256 of them). Keep bits are not stored, because an empty slot has count 0.
* A row is read whole. When the FIFO is empty, a row bypasses the SRAMs into the link register.

This gives every run exactly one row with ``last``, which becomes the beat with ``result_last``.

Link to the top
~~~~~~~~~~~~~~~

The slice sends rows on ``result_data``, ``result_keep``, ``result_last`` and ``result_valid``, and takes ``result_ready``.
Both sides are registered, and the top's stop sits directly above the slice.

Enable and drain
~~~~~~~~~~~~~~~~

The slice keeps the difference between the numbers of ``last`` beats accepted on A and on B in a signed counter.
It is wide enough for every beat that the skid buffer, staging and the merge queues can hold, since a stream can lead by at most that many runs.
While ``enable`` is low, a stream is ready only when it is inside a run or behind the other stream, and its staging has room.
Both streams therefore stop at the same run boundary.

``drained`` is high when ``enable`` is low, neither stream is inside a run, the difference is 0, and staging, the merge, the scan, the carry, the FIFO and the link register are all empty.

Top level
---------

Registers and key-range table
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers and the key-range table live in the core domain.
A key-range write is judged on ``drained`` as it stood before the cycle of the write, and a refused write sets ``REFUSED[s]``.
``key_lo``, ``key_hi`` and ``enable`` reach the slices from flops.

Counters
~~~~~~~~

``DISTINCT`` and ``MATCH`` count results where beats enter the output buffer, by ``result_slice``.
``DROPPED`` adds each slice's ``dropped_inc``.
Each counter has a 16-bit latch that a read of its low word loads, and a read in the cycle of an increment returns the value before it.

Register port
~~~~~~~~~~~~~

``reg_req`` crosses into the core domain through a two-flop synchronizer.
Address, write data and direction are held by the master while the request is high, and the core samples them only after it has seen the synchronized request.
The core's acknowledge crosses back through a two-flop synchronizer, and the read data is loaded into a ``reg_clk`` register in the cycle before ``reg_ack`` rises.

Result chain
~~~~~~~~~~~~

Four stops in the north strip, one above each slice, pass beats west to east to the output buffer.
Each stop has a two-entry skid buffer, so its ``ready`` is registered at every hop and the chain still moves one beat per cycle.
A combinational ``ready`` along the whole chain would run about 510 um, and a registered one without the skid buffer would halve the throughput.

Stop ``s`` adds the slice number to its own slice's beats.
When it holds a beat from upstream and one from its slice, it sends its own slice's beat once in every ``s`` + 1 beats.
Every slice with backlog then gets at least a quarter of the output beats, and each slice's beats stay in order.

Output buffer and output link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output buffer holds 512 beats in eight ``dcu_sram_256x128``, as two banks of four slots.
Bank interleaving and the write hold buffer work as in staging.
Each beat's slice and ``last`` are kept in flops (512 x 3), and ``result_keep`` is derived from the counts on the way out.
The output link is driven from a two-entry skid buffer at the east edge.

TAP
~~~

The TAP is the IEEE 1149.1 state machine in the ``tck`` domain, with the instructions and data registers listed in the DCU interface note.

* The controller state, the instruction register and the mode flop are reset asynchronously by ``trst_n``, so the block leaves scan mode at power-up with ``tck`` stopped.
* ``tdo`` is launched from a flop on the falling edge of ``tck``.
* ``test_mode`` is the decoded SCAN_MODE instruction. It is static during test and has no synchronizer.
* Update-IR of BIST_START toggles a flop whose level crosses into the core domain, where a synchronizer and an edge detector make the one-cycle ``bist_start``.
* The Test-Logic-Reset state drives ``bist_abort`` as a level, through a synchronizer in the core domain. BIST therefore stops on ``trst_n`` and on a reset through ``tms`` alike, and it can only start once the TAP has left Test-Logic-Reset, which loading BIST_START requires anyway.

BIST
~~~~

Each slice has a March C- engine for its twelve SRAMs, and the top has one for its eight.
All engines run in parallel at the core clock with solid 0 and 1 backgrounds.
An engine takes its SRAMs through the wrapper's BIST port and checks every read one cycle later on the wrapper's all-ones or all-zeros reduction.

Solid backgrounds and whole-word reductions cannot detect coupling between bits of one word.
We accept that because the macros are abstract models and March C- is the required algorithm.

The status (done, pass, aborted, first failing index and the 56-bit map) stays unchanged from ``done`` until the next start or reset.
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
Each macro has every signal pin on its west edge, which is its long edge, on M4, and it blocks M1 to M4 only, so M5 and above can route over it.
Every SRAM stands behind a wrapper (``dcu_sram_64x256`` or ``dcu_sram_256x128``) that adds the BIST port and the read reductions.

A read takes one cycle and returns the old word during a write to the same address.
The simulation models hold their output while ``ce`` is low.
The kit's own behavioural model of the 256x128 ORs write data into the stored word and drives X on a read with ``ce`` low, so every simulation, netlists included, uses our models.

The macros' timing view is a single typical view (0.7 V, 25 C).
It gives an access time of about 218 ps and setup and hold of 50 ps on every input at every corner.
Every SRAM timing figure in this document is therefore an estimate, and timing derates the SRAMs by 10% against 5% for cells and nets.
The wrapper's BIST multiplexers sit on every SRAM input, and its reductions load every output.
The 50 ps hold requirement at the FF corner needs hold buffers on most SRAM inputs, and they are counted in the cell estimates.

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

A single tree at the top drives the four slice clock pins, the top's flops and the top's SRAMs.
Each slice's clock pin sits at the centre of its north edge, right under its stop.
The top's tree is balanced against the slice's own insertion delay, taken from the slice's timing view, so that the registers on both sides of the slice boundary see the same latency.

Clock gates are ICG cells behind ``dcu_clock_gate``, with ``scan_enable`` on ``scan_en``.
Every gate's enable is ORed with its domain's reset, so gated flops see the reset.

.. list-table::
   :header-rows: 1

   * - Crossing
     - From, to
     - Method
   * - ``reg_req``
     - ``reg_clk``, ``clk``
     - two-flop synchronizer
   * - address, write data, direction
     - ``reg_clk``, ``clk``
     - held stable, sampled after the synchronized request
   * - acknowledge
     - ``clk``, ``reg_clk``
     - two-flop synchronizer
   * - read data
     - ``clk``, ``reg_clk``
     - held stable, sampled after the synchronized acknowledge
   * - BIST start toggle, ``bist_abort``
     - ``tck``, ``clk``
     - two-flop synchronizer
   * - BIST ``done``
     - ``clk``, ``tck``
     - two-flop synchronizer
   * - BIST status bits
     - ``clk``, ``tck``
     - stable while ``done`` is high
   * - ``test_mode``
     - ``tck``, all
     - static during test

Each crossing path is bounded by one period of the receiving clock (``set_max_delay`` with clock latency ignored) and has no hold check.

Resets
------

Each clock domain resets alone, with the outcomes given in the DCU interface note.

* ``rst_n`` and ``reg_rst_n`` pass through ``dcu_reset_sync`` in their own domain, for assertion as well as release.
* The synchronizer's output reaches every reset flop of the domain in the same cycle through a buffer tree, with no register stage. The slices' ``rst_n`` is part of that tree, which is why it has a 350 ps budget.
* Stream ``ready``, ``result_valid`` and ``reg_ack`` come from flops reset on the same edge as the logic behind them. A neighbour on the same clock therefore sees them change only with that clock.
* ``trst_n`` resets the TAP's state, instruction and mode flops asynchronously.
* In scan mode ``dcu_reset_sync`` is bypassed, and ``rst_n`` and ``reg_rst_n`` drive the reset straight from the pins.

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
     - ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` = ``reg_rst_n`` = 1
   * - ``capture``
     - 740.7 ps
     - 5 ns
     - 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 1, ``rst_n`` = ``reg_rst_n`` = 1
   * - ``bist``
     - 740.7 ps
     - 5 ns
     - 20 ns
     - ``scan_en`` = 0, ``test_mode`` = 0

In shift and capture the reset pins are held at 1 by case analysis.
The test program keeps them inactive in scan, because the chains already control the synchronizers' flops, and a reset from the pin at capture speed would need a 740.7 ps path to every reset flop.

======  =============  =================
Corner  Conditions     Used for
======  =============  =================
SS      0.63 V, 100 C  setup
FF      0.77 V, 0 C    hold
TT      0.7 V, 25 C    power and IR drop
======  =============  =================

Every mode is checked at every corner, with 5% OCV derates early and late.
At most 32% of cells may be SLVT.

Test
----

The design has full scan with ASAP7's SDFH flops, which have only a QN output and no asynchronous reset.

=========================  ===============================  =========================
Item                       Slice                            Top
=========================  ===============================  =========================
Chains                     24 (``scan_in[24s+23:24s]``)     8 (``scan_in[103:96]``)
Length spread              within 2%                        within 2%
Flops (estimate)           about 18,000                     about 9,000
Chain length (estimate)    about 750                        about 1,100
=========================  ===============================  =========================

Chains are stitched by placement after the first global placement.
A DLLx1 lockup latch ends each slice chain, and one sits wherever a chain changes clock domain.
The ``reg_clk`` flops join one of the top's chains behind such a latch.
The TAP's flops are kept out of the chains.
They reset asynchronously, and shifting them would change ``test_mode`` in the middle of a test.

``test_mode`` comes from the SCAN_MODE instruction and ``scan_en`` is a pin.
Shift runs at 100 MHz, so one load of the longest chain takes about 11 us (estimate).

At capture speed the path from a slice's lockup latch to its ``scan_out`` pin has half a cycle less the 300 ps budget, about 70 ps.
If it fails in the capture mode, it gets a written exception in that mode rather than a moved latch, because the tester observes ``scan_out`` only during shift.

The BIST engines, the wrapper multiplexers and the reductions are scanned like the rest of the logic.

Floorplan
---------

No SRAM may be turned by 90 degrees, because a FinFET process does not allow it.
Every macro is placed R0, R180, MX or MY, and CI checks this.

Slice
~~~~~

.. list-table::
   :header-rows: 1

   * - Object
     - Placement
   * - Stream A staging
     - column of four on the west edge, MY, pins facing the centre
   * - Stream B staging
     - column of four on the east edge, R0, pins facing the centre
   * - Result FIFO
     - row of two mirrored pairs at the north (MY, 12 um channel, R0), each channel opening south to the logic
   * - Logic
     - centre, between the staging columns and below the result row
   * - Stream pins
     - south edge, A under the west half, B under the east half
   * - Result link and control pins
     - north edge
   * - Clock pin
     - centre of the north edge

The staging columns stand 5 um above the south edge, with 2 um between stacked SRAMs (193.2 um per column), and the result row stands 5 um below the north edge.
Stream pins are spread over their half at about 7 per um on M3 and M5.
Pins under a staging column reach the logic along the band below it and on M6 over the SRAMs.

Each result pair puts 534 signal pins on its channel.
A 12 um channel offers about 580 tracks on M3 and M5 at its south opening, and M5 over the two SRAMs beside it adds about 700 more.

Signals use M1 to M6.
The core is sized for 66% utilization, counting cells, taps and macros over the core.

Top
~~~

* The four slices stand in a row from west to east, 10 um apart.
* A south margin of 5 um holds the port buffers of the stream links, each under its slice.
* A north strip holds the top's logic: the register port, the TAP and BIST control above the middle of the row, and the four stops, each above its slice.
* The output buffer's eight SRAMs stand in a column region at the east end, below the strip, beside slice 3 and 10 um from it. They form two rows of two mirrored pairs (MY, 12 um channel, R0) on either side of a 20 um band for the buffer's logic, into which every channel opens. The output link leaves the east edge beside them.
* The register port, TAP, scan, clock and reset pins sit on the north edge.

Top signals use M1 to M7.
Over a slice only M7 is available, and it runs vertically, so every horizontal top net uses the strip or the margins.
The top's own utilization is reported, not targeted, because routing sets the strip's depth.

Strip depth
~~~~~~~~~~~

The widest cut of the strip carries the result chain, about 530 signals (512 data bits, keep, last, slice, valid and ready).
Each slice's control and status add about 90 signals (key range, enable, drained, error and increment pulses, BIST), and the counter read-back about 45.
With the register block above the middle of the row, at most two slices' control crosses any cut, so the worst cut carries about 760 signals.

M4 and M6 give 20.8 and 15.6 tracks per um, and we leave M2 to the strip's cells.
At 60% of those tracks the strip needs 760 / 21.9 = 35 um, and 5 um more along the north edge for the pins and their buffers gives a strip depth S of 40 um (estimate).

Sizes and outline
~~~~~~~~~~~~~~~~~

The macro area is 8 x 1,556.1 + 4 x 1,404.5 = 18,067 um2 per slice and 8 x 1,404.5 = 11,236 um2 at the top.

The slice's cell area is an estimate of about 11,200 um2.
It counts about 18,000 scan flops of 0.36 um2 (SDFHx1) and 52,000 other cells of about 0.09 um2 on average.
The slice core area is then

  A_s = (18,067 + 11,200) / 0.66 = 44,300 um2.

The output buffer column is two pairs of 16.72 + 12 + 16.72 = 45.4 um with 2 um between them, plus a 5 um east margin for the output link's buffers, so W_b = 97.9 um.

With slice height H_s and width W_s = A_s / H_s, the die is

  (4 W_s + 3 x 10 + 10 + W_b) by (5 + H_s + S),

where the three 10 um terms are the channels between slices and the last one separates slice 3 from the buffer column.
Solving for 2.2:1 with S = 40 um gives

  4 A_s / H_s + 137.9 = 2.2 (45 + H_s), so H_s = 292.8 um and W_s = 151.3 um.

=====================================================  ======================================
Figure                                                 Value (estimate)
=====================================================  ======================================
Slice outline                                          151.3 x 292.8 um
Die                                                    743.1 x 337.8 um, 2.20:1, 0.251 mm2
Gap between a staging column and the result row        292.8 - 5 - 193.2 - 84 - 5 = 5.6 um
Logic width between the staging columns                151.3 - 2 x 33.25 = 84.8 um
Top's own region (die less slices)                     73,800 um2
Top cells (about 9,000 flops and 19,000 other cells)   about 5,000 um2
Top utilization                                        (5,000 + 11,236) / 73,800 = 22%
=====================================================  ======================================

The result row's two pairs take 90.9 um, more than the 84.8 um between the staging columns.
The row therefore stands north of the columns, which is why the slice is taller than it is wide, and both of its channels open into the logic between the columns.

Power
-----

* Slice: M1 and M2 rails, M5 and M6 straps, and the power pins on M6. The SRAMs' M4 power pins are reached from the M5 straps over them.
* Top: the same rails and straps in its own regions, with M8 and M9 for power only, fed from bumps at 50 um pitch for each rail.
* The top's M8 straps lie over the slice's M6 pins of the same rail and drop stacked vias onto them, so over a slice M7 only carries the via landings. The slice's M6 strap pitch must divide the top's M8 pitch, and the slices are placed so that the two line up.

Static drop may be 3% per rail at 1.25 times the power of the all-lanes workload with four-record groups.
Static drop scales with current, so that is 3% / 1.25 = 2.4% at the workload's power.
The drops of the two levels add, and we give 0.6% to the slice and 1.8% to the top, which is 4.2 mV and 12.6 mV at the TT corner's 0.7 V.

SRAM power for IR analysis is 3 mW per 64x256 and 5 mW per 256x128, so 44 mW per slice and 40 mW for the output buffer.
Cell power comes from the activity of the testbench's workload run.

Port budgets
------------

The slice's budgets are derived from the top's at the 740.7 ps period.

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
   * - ``key_lo``, ``key_hi``, ``enable``, ``bist_start``, ``bist_abort``, ``rst_n``, ``test_mode`` inputs
     - 350 ps
     - registered on both sides
   * - ``drained``, ``order_error_a``, ``order_error_b``, ``saturated``, ``dropped_inc``, ``bist_done``, ``bist_fail`` outputs
     - 350 ps
     - registered on both sides
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 300 ps in every mode
     - project's own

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
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 200 ps on ``clk`` in every mode

The top's scan ports take 200 ps so that the slice's 300 ps covers them with 100 ps for the top's buffer and the wire through the strip.

IEEE 1149.1 launches TDO on the falling edge, and a 10 ns output delay against the rising edge would leave no time at all.
The specification's limit for ``tdo`` is 10 ns without an edge, and we read it against the falling edge.

Estimates
---------

Each figure below is replaced by the run that measures it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Measured by
   * - Slice and top cell counts, ``LANES``
     - 70,000 and 28,000, 8 lanes
     - first synthesis
   * - Slice cell area, core area and outline
     - 11,200 um2, 44,300 um2, 151.3 x 292.8 um
     - first synthesis, then the slice floorplan
   * - Strip depth and die
     - 40 um, 743.1 x 337.8 um
     - the top's global-route congestion
   * - Merge loop slack and half-merger stages
     - not estimated
     - placed timing of the merge at SS
   * - SRAM access, setup and hold
     - 218 ps, 50 ps, 50 ps at every corner
     - none, the macros have a typical view only
   * - Chain lengths and shift time
     - 750 and 1,100 flops, 11 us per load
     - chain list of the stitched netlist
   * - Static IR drop
     - within 0.6% and 1.8%
     - IR analysis with the workload's activity

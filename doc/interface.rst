DCU interface
=============

The DCU takes sorted key/value runs on eight stream links, two per slice, and returns one result per distinct key on a single output link.
This note gives everything that is visible at the ports of ``dcu_top`` and at the registers, and is the reference for the testbench and its model.
The ports of the ``dcu_slice`` partition are listed at the end for integration.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 1.35 GHz (740.7 ps)
     - core: slices, result chain, output buffer, registers, counters, BIST
   * - ``reg_clk``
     - 200 MHz
     - register port handshake
   * - ``tck``
     - 50 MHz
     - TAP controller and its data registers

The three clocks are asynchronous to each other.
Each domain has its own active-low reset, ``rst_n``, ``reg_rst_n`` and ``trst_n``.

``rst_n`` and ``reg_rst_n`` pass through a two-flop synchronizer in their own domain, for assertion as well as for release.
Every handshake output of the domain (stream ``ready``, ``result_valid``, ``reg_ack``) is low from the second clock edge after the pin falls, and the logic behind it enters reset at that edge or one or two edges later.
No port therefore accepts or offers a transfer while the logic behind it is in reset, and the handshake outputs only change in step with their own clock.
A beat accepted just before ``ready`` fell is lost with the rest of the traffic in flight.
A neighbour that samples them on the same clock sees a clean value.

``trst_n`` resets the TAP controller, its instruction register and the mode flops asynchronously, with or without ``tck`` running, as IEEE 1149.1 requires.

The domains may leave reset in either order.
At power-up the register port's flops hold arbitrary values until ``reg_rst_n`` has reached them, so the core takes a register request only once both the ``reg_rst_n`` pin and the port's synchronized reset, each brought into ``clk`` through two flops, are high, and the core's acknowledge is held low while the pin, so brought in, is low.

In scan mode (``test_mode`` = 1) the core and register-port reset synchronizers are bypassed, so ``rst_n`` and ``reg_rst_n`` drive the reset directly from the pins.
The output link's reset copy is bypassed too, so in scan mode ``result_valid`` is low as soon as ``rst_n`` is, before any clock edge, and the logic enters reset at the next ``clk`` edge.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - While asserted
     - After release
   * - ``rst_n``
     - Every slice, the result chain, the output buffer, the registers and counters are cleared. Stream ``ready`` and ``result_valid`` are low. Beats accepted before the logic entered reset are lost, and a run in progress is not completed. A read that the core performed before ``rst_n`` fell is acknowledged with its data, also while ``rst_n`` is low. A request that the core has not performed when ``rst_n`` falls waits without ``reg_ack``. A BIST run is stopped and its done flag cleared, and BIST_STATUS reads 0 from the third rising edge of ``tck`` after that. A capture before it can still read the status from before the reset, never a mixture of the two.
     - ``CONTROL`` is 0, so every slice is disabled and stream ``ready`` stays low until software enables it. A register request that waited over the release, or that arrives in the first cycle after it, is serviced normally. ``DRAINED[s]`` is 0 until the fifth ``clk`` edge after ``rst_n`` rises sets it, so a key-range write that the core performs up to that edge, one pending over the release included, is refused and sets ``REFUSED[s]``. ``result_valid`` stays low until a result exists.
   * - ``reg_rst_n``
     - ``reg_ack`` is low and ``reg_rdata`` is 0. A request in progress is dropped, and the core takes no request from two ``clk`` edges after the pin falls until the port's reset has been released. A write that the core had already performed stays performed, and one that it had not yet seen is not performed, so software must repeat a write that a register-port reset cut off.
     - A request that is still high after the release is serviced as a new one. A request raised in the first cycle after release is held until the core has finished with any request that the reset cut off, and is then serviced normally.
   * - ``trst_n``
     - The TAP is in Test-Logic-Reset, the instruction is IDCODE and ``test_mode`` is 0. A BIST run in progress is aborted: the SRAM contents are undefined and the status reports aborted.
     - The TAP starts in Test-Logic-Reset at the first ``tck`` edge. Functional traffic is not affected by a TAP reset, except through an aborted BIST, after which the core must be reset before traffic.

Stream links
------------

There are eight stream links, ``stream<s>_a_*`` and ``stream<s>_b_*`` for slice ``s`` = 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``stream<s>_<a|b>_data``
     - in
     - 512
     - eight records, record ``i`` at bits ``64*i+63`` to ``64*i``
   * - ``stream<s>_<a|b>_count``
     - in
     - 4
     - records in the beat, packed from record 0
   * - ``stream<s>_<a|b>_last``
     - in
     - 1
     - last beat of a run
   * - ``stream<s>_<a|b>_valid``
     - in
     - 1
     - beat offered
   * - ``stream<s>_<a|b>_ready``
     - out
     - 1
     - beat accepted when ``valid`` and ``ready`` are both high at a ``clk`` edge

A record holds the key in bits 63 to 32 and the value in bits 31 to 0, both unsigned.
Once ``valid`` is high, the source holds the beat until it is accepted.

A beat without ``last`` always holds eight records, and the DCU takes it as eight whatever ``count`` says.
A beat with ``last`` holds ``count`` records, from 0 to 8, and a count above 8 is taken as 8.
An empty run is a single beat with ``last`` and ``count`` = 0.

Within a run each stream's keys must be non-decreasing.
A run of slice ``s`` ends when both of its streams have delivered ``last``, and the next beat on either stream starts the next run.
A stream that has delivered ``last`` may go ahead with later runs while the other stream is still in the earlier one; its records wait in staging.

``ready`` falls while fewer than four beats of the stream's staging are free, and is low while the slice is disabled and stopped (see Enable and drain).

Ownership and records out of range
----------------------------------

Slice ``s`` owns the keys ``k`` with ``KEY_LO[s]`` <= ``k`` < ``KEY_HI[s]``.
``KEY_HI`` has 33 bits, so a range can end at 2^32 and own key 0xFFFFFFFF.
A range with ``KEY_HI`` <= ``KEY_LO`` owns nothing.

A record outside its slice's range is not removed from its beat.
It is merged and grouped as usual and discarded at compaction, and the number of records discarded is added to the slice's ``DROPPED`` counter.
An owned key never shares a group with a key outside the range.

A key below its predecessor in the same run on the same stream sets the sticky bit ``ORDER_A[s]`` or ``ORDER_B[s]``, and the record is still processed.
The order check restarts after ``last``.
The results of a run with an order error are not specified, except that every owned record is counted, with its value, in exactly one result of that run that has the record's key, that ``DROPPED`` counts the run's out-of-range records as usual, and that the run ends with ``result_last`` as usual.

Results
-------

A run's records are merged in key order, with ties taken from stream A first.
Each run of equal keys becomes one result.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 127:96
     - key
     - the group's key
   * - 95
     - match
     - 1 when the key appeared in both streams of the run
   * - 94:64
     - count
     - records in the group, saturating at 2^31 - 1
   * - 63:0
     - sum
     - sum of the group's values, modulo 2^64

A count that saturates sets the sticky bit ``SATURATED[s]``.
A real result has a count of at least 1, and an empty slot holds count 0.

Output link
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``result_data``
     - out
     - 512
     - four results, result ``r`` at bits ``128*r+127`` to ``128*r``
   * - ``result_keep``
     - out
     - 4
     - bit ``r`` set when slot ``r`` holds a result (its count is not 0)
   * - ``result_slice``
     - out
     - 2
     - slice that produced the beat
   * - ``result_last``
     - out
     - 1
     - final beat of that slice's run
   * - ``result_valid``
     - out
     - 1
     - beat offered
   * - ``result_ready``
     - in
     - 1
     - beat taken when ``valid`` and ``ready`` are both high at a ``clk`` edge

Once ``result_valid`` is high the beat is held until it is taken.

A beat carries results of one slice, packed from slot 0, in ascending key order within that slice.
A slice fills a beat with four results before it sends it, except at the end of a run.
When a run ends, the beat in progress is sent with ``result_last`` = 1, whatever it holds.
If the run's last results filled a beat exactly, or the run produced no result at all (an empty run, a run of records outside the range, or a slice whose range is empty), that final beat is empty: ``result_keep`` = 0 and ``result_last`` = 1.
Every run therefore ends with exactly one beat that has ``result_last`` set.

Beats of different slices interleave, and their order is free.
When several slices have results waiting, each gets at least a quarter of the output beats.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - request
   * - ``reg_write``
     - in
     - 1
     - 1 for a write
   * - ``reg_addr``
     - in
     - 10
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high after a read; 0 while ``reg_ack`` is high after a write

The port uses a four-phase handshake on ``reg_clk``.
The master raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, and holds them until ``reg_ack`` rises.
The DCU performs the access once in the core domain and raises ``reg_ack``.
The master then drops ``reg_req``, and the DCU drops ``reg_ack``.
A new request may be raised once ``reg_ack`` is low.
While both domains are out of reset, ``reg_ack`` rises at most seven ``reg_clk`` cycles after ``reg_req``.

Registers
---------

Addresses are word addresses.
An address that is not listed reads 0 and ignores writes, and so does a write to a read-only register.
Bits that a listed register does not name read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x44435501
     - identification
   * - 0x001
     - ``CONTROL``
     - RW
     - 0
     - bits 3:0, ``ENABLE[s]``
   * - 0x002
     - ``STATUS``
     - RO, W1C
     - 0
     - bits 3:0 ``DRAINED[s]`` (live); 7:4 ``ORDER_A[s]``; 11:8 ``ORDER_B[s]``; 15:12 ``SATURATED[s]``; 19:16 ``REFUSED[s]``
   * - 0x010 + 4s
     - ``KEY_LO[s]``
     - RW
     - 0
     - bits 31:0 of the lowest owned key
   * - 0x011 + 4s
     - ``KEY_HI[s]``
     - RW
     - 0
     - bits 31:0 of the end of the range
   * - 0x012 + 4s
     - ``KEY_HI_TOP[s]``
     - RW
     - 0
     - bit 0 is bit 32 of the end of the range
   * - 0x040 + 8s
     - ``DISTINCT_LO[s]``
     - RO
     - 0
     - bits 31:0 of the results counted for slice ``s``
   * - 0x041 + 8s
     - ``DISTINCT_HI[s]``
     - RO
     - 0
     - bits 15:0: bits 47:32 latched by the last read of ``DISTINCT_LO[s]``
   * - 0x042 + 8s
     - ``MATCH_LO[s]``
     - RO
     - 0
     - bits 31:0 of the matched results of slice ``s``
   * - 0x043 + 8s
     - ``MATCH_HI[s]``
     - RO
     - 0
     - bits 47:32 latched by the last read of ``MATCH_LO[s]``
   * - 0x044 + 8s
     - ``DROPPED_LO[s]``
     - RO
     - 0
     - bits 31:0 of the records of slice ``s`` discarded as out of range
   * - 0x045 + 8s
     - ``DROPPED_HI[s]``
     - RO
     - 0
     - bits 47:32 latched by the last read of ``DROPPED_LO[s]``

The sticky bits of ``STATUS`` are cleared by writing 1 to them.
``DRAINED`` ignores writes.

The counters are 48 bits and wrap.
``DISTINCT`` and ``MATCH`` count results as they enter the output buffer, one for each set bit of ``keep`` and each result with ``match`` set.
``DROPPED`` counts records discarded at compaction.
To read a counter, read ``_LO`` first and then ``_HI``.

Key ranges are written only while their slice is disabled and drained.
A write to ``KEY_LO[s]``, ``KEY_HI[s]`` or ``KEY_HI_TOP[s]`` at any other time is refused: the entry keeps its value and ``REFUSED[s]`` is set.

Enable and drain
----------------

A slice takes traffic while ``ENABLE[s]`` is 1.
When ``ENABLE[s]`` is cleared, the slice keeps accepting beats until both of its streams have delivered the same number of ``last`` beats, and then holds both ``ready`` signals low.
A run that had started on either stream is therefore always completed, and no run is split.
``DRAINED[s]`` is 1 when the slice is disabled, its streams have stopped at the same run boundary, and its staging, merge, open group, result FIFO and link to the top are all empty.
It rises within four ``clk`` cycles of the last of these conditions, counting a cleared ``ENABLE[s]`` from the write.
``DRAINED[s]`` does not wait for the output buffer or the output link.

Setting ``ENABLE[s]`` again resumes both streams.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A counter is incremented in the cycle in which its ``_LO`` is read
     - The read returns the value before the increment, and ``_HI`` latches the upper bits of that same value, so the 48-bit pair is never torn.
   * - A sticky status bit is set in the cycle in which software clears it
     - The bit stays set.
   * - A key-range write in the cycle in which ``DRAINED[s]`` rises
     - Judged on the value of ``DRAINED[s]`` before that cycle: the write is refused.
   * - ``ENABLE[s]`` cleared while one stream is ahead by one or more runs
     - The other stream is accepted until it has caught up; the slice stops at that boundary.
   * - Records of equal key on both streams
     - Stream A's come first; the result has ``match`` = 1.
   * - Several slices with results ready
     - Order between slices is free; each slice's own beats stay in order.
   * - Staging write and read in the same SRAM bank
     - Absorbed inside the slice; not visible at the ports.
   * - ``BIST_START`` while BIST is running
     - Ignored; the run in progress continues.
   * - BIST started while traffic flows
     - Allowed, and the BIST status is valid, but every SRAM is overwritten, so results from then on are undefined until the core is reset.
   * - TAP reset during BIST
     - BIST stops and reports aborted; the core must be reset before traffic.
   * - Register access while the core is in reset
     - As given for ``rst_n`` under Reset of one domain alone.

Test access port
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - ``tck``
     - in
     - test clock, 50 MHz
   * - ``trst_n``
     - in
     - asynchronous TAP reset
   * - ``tms``
     - in
     - mode select, sampled on the rising edge of ``tck``
   * - ``tdi``
     - in
     - data in, sampled on the rising edge of ``tck``
   * - ``tdo``
     - out
     - data out, changes on the falling edge of ``tck``, 0 outside the Shift states

The controller is the IEEE 1149.1 state machine.
There is no boundary-scan register at block level: the integrator's chip TAP provides it, and EXTEST and SAMPLE/PRELOAD are not implemented here.

.. list-table::
   :header-rows: 1

   * - Instruction register
     - Value
   * - Length
     - 4 bits
   * - Captured in Capture-IR
     - 0b0001
   * - After ``trst_n`` or Test-Logic-Reset
     - 0b0001 (IDCODE)

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
     - Length
     - Captured in Capture-DR
     - Action
   * - 0b0001
     - IDCODE
     - identification
     - 32
     - 0x1DC00001
     - none
   * - 0b0010
     - SCAN_MODE
     - bypass
     - 1
     - 0
     - ``test_mode`` = 1 from Update-IR while this is the current instruction
   * - 0b0011
     - BIST_START
     - bypass
     - 1
     - 0
     - Update-IR starts a BIST run of every SRAM
   * - 0b0100
     - BIST_STATUS
     - BIST status
     - 65
     - the status once the run is done, 0 before
     - none
   * - 0b0000 and 0b0101 to 0b1111
     - BYPASS
     - bypass
     - 1
     - 0
     - none

Every register shifts least significant bit first, from ``tdi`` towards ``tdo``, and Update-DR has no effect on any of them.
The current instruction, and with it ``test_mode`` and the BIST start, is updated on the falling edge of ``tck`` in Update-IR. It is set back to IDCODE on the falling edge of ``tck`` in Test-Logic-Reset, and at once while ``trst_n`` is low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - done
   * - 1
     - pass (done, not aborted and no SRAM failed)
   * - 2
     - aborted
   * - 8:3
     - first failing index: the lowest-numbered failing SRAM, 0 when none failed
   * - 64:9
     - fail map, one bit per SRAM

SRAMs are numbered 12 per slice and then the top's eight: slice ``s`` owns indices ``12*s`` to ``12*s+11`` and the output buffer owns 48 to 55.
Within a slice, 0 to 3 are stream A's staging (bank 0 low half, bank 0 high half, bank 1 low half, bank 1 high half), 4 to 7 are stream B's in the same order, and 8 to 11 are the result FIFO's, slot 0 to slot 3.
The output buffer's are bank 0 slot 0 to 3, then bank 1 slot 0 to 3.

BIST runs March C- on every SRAM at the core clock, with solid 0 and 1 backgrounds.
Each slice and the output buffer have their own engine, and the five run in parallel.
The start crosses into ``clk`` through a two-flop synchronizer and reaches the engines at the third ``clk`` edge after the falling edge of ``tck`` in Update-IR of BIST_START.
The engines run for 2,564 ``clk`` cycles from that edge, and the status takes four more, so ``done`` is set at the 2,571st ``clk`` edge after the falling edge.
``done`` crosses back through a two-flop synchronizer, and a Capture-DR reads it from the third rising edge of ``tck`` after it is set.
Each synchronizer can take one edge more, so a Capture-DR of BIST_STATUS reads ``done`` = 1 whenever it comes at least 2,572 ``clk`` cycles and then four ``tck`` cycles after the falling edge in Update-IR.
At 1.35 GHz and 50 MHz that is 1,985 ns, or under 100 ``tck`` cycles.
BIST overwrites every SRAM, so the core must be reset before traffic follows it.

Access sequences
~~~~~~~~~~~~~~~~

Each sequence starts and ends in Run-Test/Idle.
The values of ``tms`` and ``tdi`` are those sampled at successive rising edges of ``tck``.

.. list-table::
   :header-rows: 1

   * - Scan
     - ``tms``
     - ``tdi``
   * - Instruction scan of code ``c``
     - 1, 1, 0, 0, then 0, 0, 0, 1 while the four bits shift, then 1 (Update-IR), 0
     - ``c[0]``, ``c[1]``, ``c[2]``, ``c[3]`` at the four shift edges
   * - Data scan of ``n`` bits
     - 1, 0, 0, then ``n`` - 1 zeros and a 1 while the bits shift, then 1 (Update-DR), 0
     - bit 0 first
   * - Test-Logic-Reset
     - 1 at five edges, then 0
     - any

``tdo`` presents bit 0 of the captured value from the falling edge before the first shift edge, and the following bits one falling edge apart.

.. list-table::
   :header-rows: 1

   * - Operation
     - Sequence
     - Result
   * - Enter scan mode
     - instruction scan of SCAN_MODE, then stay in Run-Test/Idle
     - ``test_mode`` rises at the falling edge of ``tck`` in Update-IR
   * - Leave scan mode
     - instruction scan of any other code, or Test-Logic-Reset, or ``trst_n`` low
     - ``test_mode`` falls at the falling edge of ``tck`` in Update-IR or in Test-Logic-Reset, or at once with ``trst_n``
   * - Start BIST
     - instruction scan of BIST_START
     - every engine starts a run, at the time given above. A start during a run is ignored.
   * - Abort BIST
     - Test-Logic-Reset, or ``trst_n`` low, during the run
     - the run stops with done and aborted set and pass 0. The fail map and the first failing index hold only the SRAMs that failed before the abort (0 when none), and the SRAM contents are undefined.
   * - Read pass or fail
     - instruction scan of BIST_STATUS, then data scans of 65 bits until bit 0 (done) reads 1
     - bit 1 is 1 for pass
   * - Read the failing macros
     - the same data scan
     - bits 64:9, one per SRAM, set for each SRAM that failed
   * - Read the first failing index
     - the same data scan
     - bits 8:3

The status is captured only behind ``done`` brought into the ``tck`` domain, so a data scan reads 0 before the first run and while a run is in progress.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``
     - in
     - 104
     - chain inputs: 24 per slice (slice ``s`` takes bits ``24*s+23`` to ``24*s``) and 8 for the top (bits 103 to 96)
   * - ``scan_out``
     - out
     - 104
     - chain outputs, numbered as ``scan_in``

Scan shift runs at 100 MHz on ``clk`` and ``reg_clk`` with ``test_mode`` set through the TAP's SCAN_MODE instruction.
The chains, their lengths and their cells are listed in each level's chain list, which the DCU integration notes describe under Scan chains.
In functional mode ``scan_en`` must be 0.

Slice partition ports
---------------------

The four slices are copies of ``dcu_slice``.
Their stream and result ports carry the same fields as the top's, named ``a_*``, ``b_*`` and ``result_*`` (without ``result_slice``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's synchronizer, synchronous, active low. ``a_ready``, ``b_ready`` and ``result_valid`` are low from the second ``clk`` edge after ``rst_n`` falls until the second edge after it rises.
   * - ``key_lo``
     - in
     - 32
     - lowest owned key
   * - ``key_hi``
     - in
     - 33
     - end of the owned range
   * - ``enable``
     - in
     - 1
     - ``ENABLE[s]``, which acts at the next ``clk`` edge. From that edge ``a_ready`` and ``b_ready`` follow the drain rule while it is 0, and ``drained`` is 0 while it is 1.
   * - ``drained``
     - out
     - 1
     - ``DRAINED[s]``
   * - ``order_error_a``, ``order_error_b``
     - out
     - 1 each
     - high for one cycle from the second ``clk`` edge after the edge that accepted the beat, for each beat that holds an order error
   * - ``saturated``
     - out
     - 1
     - one-cycle pulse when a count saturates
   * - ``dropped_inc``
     - out
     - 4
     - records of one beat discarded at compaction, 0 to 8
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse that starts BIST
   * - ``bist_abort``
     - in
     - 1
     - level that stops a BIST run at once and reports it aborted, with no effect while no run is in progress
   * - ``bist_done``
     - out
     - 1
     - level: BIST finished or aborted, cleared by the next start or reset
   * - ``bist_fail``
     - out
     - 12
     - fail map of the slice's SRAMs, valid with ``bist_done``
   * - ``test_mode``
     - in
     - 1
     - scan mode from the TAP
   * - ``scan_en``
     - in
     - 1
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 24 each
     - chain ends

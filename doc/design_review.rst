DCU design review
=================

The specification was reviewed in its first form before design work, by working concrete cases through it, and reviewed again after it changed.
Each row below gives the failing case, its severity, the fix as built (or the reason for none) and the runs that cover it.

Testbench runs are named by their ``+test=`` plusarg, and a run may chain several tests.
The tests that exist are ``workload``, ``peak``, ``rate``, ``runs``, ``ranges``, ``order``, ``stalls`` (seeds 1 and 2), ``drain``, ``reset_core``, ``reset_read``, ``reg_first_write``, ``reset_reg``, ``reset_tap``, ``tap_bist``, ``reset_status`` and ``tap_update``, in twelve runs.
All of them pass, and each checks every output beat against the model and asserts that no handshake completes while its domain is in reset.
Line and branch coverage pass at both levels.
Mutant testing passes at both levels, with 27 of 30 drawn mutants caught and 17 of 20 in control logic, as run 10 records. The survivors that remain, and why no test reaches them, are listed there.

Flow runs are named by their stage: the trial synthesis, the slice placement, the top placement with its trial global route, and the floorplan check.
Both levels have since been routed (the slice and top layout records), and in one ``make signoff`` (run 24) the slice's whole run passed and the top's passed every check but ``levels``, which read the slice's report before the slice's run had ended; run 11 had failed three checks that runs 13, 14 and 22 address. The netlist simulations of run 19 add every TAP instruction and BIST failure runs with a stuck SRAM bit. Run 25 gives the top a new layout, with the crossing exceptions started at their launching cells, on which sign-off's slack and the layout checks pass and the stream inputs keep their 10 ps at sign-off and flat; the slice's whole run passes again, and the top's whole run has not judged the new layout to its end: run 26, with decap fill, passed 23 checks and was stopped with one mode audit left. Run 27 mends four faults found after layout, each covered by a test named above (``rate``, ``reset_read``, ``reset_status``, ``tap_update``), and lays out both levels again; the slice's whole run passes on the new layout. Run 29 mends the register port's power-up order, covered by ``reg_first_write`` and the netlist simulation ``power-order-top``; the slice's whole run passes on the current files. Run 30 mends the top's ``result_ready`` paths in its ECO stage, and the top's whole run passes on that layout. Run 31 tried clocking each slice where its stream ``last`` pins are centred; no trial was adopted.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Run 1 is A = {5, 7} and B = {7}, run 2 is A = {1, 7} and B = {8}, and A's run-2 beat is staged before B's run-1 beat, so the merge emits key 1 inside run 1 and joins the two key-7 groups.
     - high
     - Count and ``last`` are staged with each beat. Each merge queue entry carries a run parity bit, so a stream reads as exhausted after its ``last`` until the other's is consumed. A run's first record starts a group, the run end closes the open group, and the order check restarts after ``last``.
     - ``runs`` (this case on slice 0, one key over two runs, a stream three runs ahead), ``order``
   * - DR-2
     - A slice gets ``count`` = 0 with ``last`` on both streams, or only out-of-range records, so no beat carries ``result_last`` and the next run's results are booked to this one.
     - high
     - Each run ends with one beat with ``result_last``, empty if need be (completed by R2-3).
     - ``runs`` (empty and one-sided runs on slice 3), ``ranges`` (a slice with no owned record), ``reset_core`` (an empty range after reset)
   * - DR-3
     - A staged beat is 512 bits plus count and ``last``, a FIFO row 512 plus keep and ``last``, and an output beat 512 plus keep, slice and ``last``, each in a 512-bit SRAM word.
     - medium
     - Keep is derived from count 0. A 4-bit code per staged beat, ``last`` per FIFO row, and slice and ``last`` per output beat are kept in flops.
     - every testbench run (``result_keep``, ``result_slice`` and ``result_last`` on each beat), trial synthesis (60,937 cells with these flops)
   * - DR-4
     - Ranges [0, a), [a, b), [b, c) and [c, 0xFFFFFFFF) leave key 0xFFFFFFFF with no owner.
     - high
     - ``key_hi`` is 33 bits in the table and on the slice ports.
     - ``ranges`` (key 0xFFFFFFFF in a range ending at 2^32, keys 0 and ``key_lo`` - 1 on slice 3)
   * - DR-5
     - With ``key_lo`` = 4 and A's first beat holding keys 1 to 8, dropping three records leaves a beat of five without ``last``, which the merge cannot take.
     - medium
     - Out-of-range records stay in their beat. Ownership is checked after the merge, in the first scan stage, and the records are grouped as usual, discarded at compaction and counted in ``DROPPED``.
     - ``ranges`` (records below ``key_lo`` and at or above ``key_hi`` in mid-beat on slice 1)
   * - DR-6
     - With ``stream0_a_valid`` high and ``rst_n`` falling between two edges, a pipelined reset leaves ``ready`` high for two more edges and beats enter a slice in reset. Clock-gated flops see no edge during reset.
     - high
     - The handshake outputs are gated at the top's ports by copies of their domain's reset synchronizer, so they are low from the second edge (revised by R2-4). Each clock-gate enable includes the domain's reset.
     - ``reset_core``, ``reset_reg`` and ``reset_tap`` (each reset alone in mid-traffic with the output stalled, and an access in the first cycle after release)
   * - DR-7
     - If the first synthesis gives 80,000 cells at 8 lanes, ``LANES`` = 7 comes nearest 70,000, and peak records then reach at most 28,000 per 1,000 cycles against a locked 30,400.
     - medium
     - The peak limit is 95% of 4 x ``LANES`` x 1,000. The trial synthesis gave 60,937 cells at 8 lanes, so ``LANES`` stays 8 and the limit stays 30,400.
     - ``peak`` (32,000), trial synthesis
   * - DR-8
     - A slice of 120,000 synthesized cells would pass the 140,000 ceiling, but sign-off takes 36 GB at 90,000 cells and runs out of memory at 150,000 on a 48 GB machine.
     - medium
     - No change to the ceiling, which guards against padding. ``LANES`` keeps a slice below 110,000 cells, and sideband flops and SRAM hold buffers are counted.
     - trial synthesis (60,937 cells, 63,715 on the current RTL), slice placement (70,227 cells with taps and buffers)
   * - DR-9
     - Two rows of four rotated 256x128 SRAMs over slices 2 and 3 leave about 995 usable tracks in a 46 um strip for about 1,050 signals.
     - medium
     - Superseded by R2-2. The output buffer has a column at the east end, and the strip is 45.36 um deep.
     - top placement and top layout: global route with no overflow; run 09 (commit 53a74de) ends global routing with 44 gcell edges one track over the adjusted capacity, all with free tracks, and detailed routing with no marker
   * - DR-10
     - Rotated 256x128 SRAMs are 84 um wide, so two side by side exceed the slice, and unrotated ones side by side face each other's bodies.
     - medium
     - Four unrotated SRAMs as two mirrored pairs at the west and east edges, each facing a 19.44 um channel that opens south to the logic.
     - floorplan check (orientation and pairs on the slice)
   * - DR-11
     - The first outline of 690 x 330 um is 2.09:1, not about 2.2:1.
     - medium
     - The outline is derived for 2.2:1 (redone after R2-2). The top floorplan gives 782.8 x 352.1 um, 2.22:1.
     - floorplan check (outline)
   * - DR-12
     - If the number of records taken from A depends on all eight compares and drives a shift across 512 bits, the loop needs about 620 ps of logic against about 580 ps available at SS.
     - medium
     - Per-lane queues dealt round-robin with fixed lane pairing, so each lane's loop is one compare, one select and a local dequeue, followed by a pipelined bitonic half-merger.
     - merge unit test, slice placement and layout (setup met at SS after routing, +15.6 ps); ``make group-slack`` in run 09: the merge's routed paths keep +30.5 ps at SS
   * - DR-13
     - A combinational ``ready`` from stop 3 back to stop 0 runs about 510 um (about 340 ps at SS), and a registered one without a skid buffer moves a beat every other cycle, about 2,000 results per 1,000 cycles against 3,800.
     - medium
     - A two-entry skid buffer at each stop.
     - ``workload`` (3,968 results per 1,000 cycles); ``make group-slack`` in run 09: the chain's routed paths keep +35.6 ps at SS, the output buffer's +12.6 ps
   * - DR-14
     - An increment between the two 32-bit reads of a 48-bit counter returns a torn value.
     - low
     - Reading the low word latches the high word.
     - ``stalls`` (counter reads during traffic)
   * - DR-15
     - A TAP reset during BIST leaves the SRAMs and the functional state undefined.
     - low
     - BIST aborts and reports aborted, and the core must be reset before traffic after any BIST.
     - ``tap_bist`` (TAP reset during BIST, then a core reset and traffic)
   * - DR-16
     - A range written after disable but before drain changes ownership under a run that is still in the slice, which splits it.
     - low
     - A range entry is written only while its slice is disabled and drained, and any other write is refused and sets ``REFUSED[s]``.
     - ``drain`` (a range write in mid-run on slice 1), ``ranges``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A TAP reset does nothing while ``tck`` is stopped, so the block can power up in scan mode.
     - high
     - The TAP's state, instruction and mode flops are reset asynchronously by ``trst_n``, and ``test_mode`` is also gated by the pin.
     - ``reset_tap`` (power-up with ``tck`` stopped, ``trst_n`` ending scan mode, and in scan mode ``result_valid`` low with ``rst_n`` before any clock edge)
   * - R2-2
     - The output-buffer SRAMs were turned by 90 degrees, which a FinFET process does not allow, and four abreast need 84 um of depth against a 55 um strip.
     - high
     - Macros are placed R0, R180, MX or MY only, and CI checks it. The output buffer moved to a 105.4 um column at the east end as mirrored pairs, and the outline was redone.
     - floorplan check (passes on both levels, fails on a slice with one SRAM turned R90), top placement and trial global route
   * - R2-3
     - When out-of-range records follow a run's results that filled a row exactly, the end-of-run marker has no row to travel in.
     - high
     - The run end always writes the row in progress with ``last``, empty if need be.
     - ``ranges`` (four owned results fill a beat, then out-of-range records, on slice 0)
   * - R2-4
     - ``ready`` and ``result_valid`` gated by an asynchronously asserted reset fall between edges into neighbours that are still clocked.
     - high
     - ``rst_n`` and ``reg_rst_n`` are synchronized for assertion too. ``ready``, ``result_valid``, ``reg_ack`` and ``reg_rdata`` are gated by synchronized reset copies, so they fall at the second edge and change only with their own clock, and the logic behind them enters reset at that edge or up to two edges later.
     - ``reset_core``, ``reset_reg`` (each checks the edge at which the outputs fall)
   * - R2-5
     - A slice disabled while B is inside a run that A has finished stops both streams, and the run never completes, so the slice never drains.
     - medium
     - After disable both streams accept until they have delivered the same number of ``last`` beats, and ``DRAINED`` is that point with every stage empty.
     - ``drain`` (disable with A two runs ahead, with B two runs ahead, and inside a shared run)
   * - R2-6
     - With a 10 ns output delay from the rising edge of ``tck``, ``tdo`` has no time at all.
     - medium
     - ``tdo`` is launched on the falling edge, and its output delay is referenced to the falling edge in the port table and the SDC. The specification's limit states 10 ns without an edge, so that reading is recorded in the port budgets.
     - top placement (``tdo`` met with 9.5 ns of slack against the falling edge), ``reset_tap`` and ``tap_bist`` (``tdo`` checked in the Shift states)

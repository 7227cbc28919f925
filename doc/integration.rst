DCU integration notes
=====================

The DCU is delivered as one hard block, ``dcu_top``, which contains four placed copies of the ``dcu_slice`` partition and 56 SRAMs.
Its outline is 782.784 x 352.08 um (2.22:1), and the slice's is 159.408 x 302.4 um.
The stream links enter the south edge under their slices, the output link leaves the east edge, and the other pins are on the north edge.
The block uses the metal layers up to M9, with M8 and M9 for power only, so chip-level signals must not cross it.

Ports, registers, result format, the reset cases and the TAP are specified in the DCU interface note.
These notes cover what the chip needs around the block.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Frequency
     - Source
     - Clocks inside the block
   * - ``clk``
     - 1.35 GHz (740.7 ps); 100 MHz in scan shift
     - the chip's core clock; the tester in scan
     - one tree to the four slices (a pin at the centre of each slice's north edge), the top's flops and the output buffer's SRAMs
   * - ``reg_clk``
     - 200 MHz; 100 MHz in scan shift
     - the register master's clock; in scan the same tester source as ``clk``
     - the register port's handshake flops
   * - ``tck``
     - 50 MHz at most
     - the chip's TAP controller or the tester
     - the TAP controller and its registers

The three clocks are asynchronous to each other, and no phase relation is assumed outside scan shift.
The block's timing allows 22 ps of setup uncertainty and 8 ps of hold uncertainty on each clock.
The insertion delay of each clock from its pin is carried by the Liberty views, and the top's tree is balanced against the slices' own trees.
In mission mode ``scan_en`` is tied to 0 and ``tck`` may be stopped.

Resets
------

.. list-table::
   :header-rows: 1

   * - Pin
     - Domain
     - Requirement
   * - ``rst_n``
     - ``clk``
     - active low, at least two ``clk`` cycles with ``clk`` running
   * - ``reg_rst_n``
     - ``reg_clk``
     - active low, at least two ``reg_clk`` cycles with ``reg_clk`` running
   * - ``trst_n``
     - ``tck``
     - active low, asynchronous, low at power-up

``rst_n`` and ``reg_rst_n`` are sampled by synchronizers inside the block, so their clock must run while they are low, and a reset shorter than two cycles can be missed.
The handshake outputs of the domain are low from the second edge after the pin falls.
``trst_n`` resets the TAP without ``tck`` and turns scan mode off directly, so it must be low at power-up, or the block may come up in scan mode.

The three resets can be released in any order, and each domain can be reset alone later.
We release them at power-up as follows:

#. Hold all three low while ``clk`` and ``reg_clk`` start.
#. Release ``trst_n`` with ``tms`` high, so the TAP stays in Test-Logic-Reset with scan mode off.
#. Release ``rst_n`` and ``reg_rst_n`` in either order. A register request may be raised at once, and it is acknowledged once both domains are out of reset.
#. Start BIST, if wanted, only after ``rst_n`` is released, and reset the core again before traffic.

Port budgets
------------

Each budget is the part of the clock period that the chip may use outside the block.
For an input it is the latest arrival at the pin after the clock edge, and for an output the time that the chip needs after the pin before the next edge.
The edge is the mean arrival of that clock at the block's registers, so the chip sees the block's insertion delay as a shift of its window.
The written constraints of each mode name the register whose clock arrives nearest that mean as the reference pin.
Every minimum is 0 ps, so an input may change right at the edge.

.. list-table::
   :header-rows: 1

   * - ``dcu_top`` ports
     - Clock edge
     - Budget
   * - ``stream*_data``, ``_count``, ``_last``, ``_valid`` in; ``stream*_ready`` out
     - ``clk`` rising
     - 300 ps (the sort engines abut the block)
   * - ``result_ready`` in; ``result_data``, ``_keep``, ``_slice``, ``_last``, ``_valid`` out
     - ``clk`` rising
     - 330 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata`` in; ``reg_ack``, ``reg_rdata`` out
     - ``reg_clk`` rising
     - 2.5 ns
   * - ``tms``, ``tdi`` in
     - ``tck`` rising
     - 10 ns
   * - ``tdo`` out
     - ``tck`` falling
     - 10 ns
   * - ``scan_en``, ``scan_in`` in
     - ``clk`` rising
     - 200 ps
   * - ``scan_out`` out
     - ``clk`` falling
     - 200 ps
   * - ``rst_n``, ``reg_rst_n``, ``trst_n`` in
     - none
     - 10 ns from the pin, with no hold check

``tdo`` changes on the falling edge of ``tck``, as IEEE 1149.1 requires, and ``scan_out`` on the falling edge of ``clk``, because each chain ends in a lockup latch.
The budgets hold with each input driven by a ``BUFx2_ASAP7_75t_R`` and with 4 fF on each stream, result and scan output and 10 fF on the register port and ``tdo``.

The slice's own budgets, against which the slice is signed off, count from the slice's mean clock arrival in the same way.

.. list-table::
   :header-rows: 1

   * - ``dcu_slice`` ports
     - Clock edge
     - Budget
   * - ``a_*``, ``b_*``
     - ``clk`` rising
     - 400 ps (the top's 300 ps plus its port buffer and wire)
   * - ``result_*``
     - ``clk`` rising
     - 300 ps
   * - ``rst_n``, ``key_lo``, ``key_hi``, ``enable``, ``bist_start``, ``bist_abort``, ``test_mode`` in; status, counter and BIST outputs
     - ``clk`` rising
     - 350 ps
   * - ``scan_en``, ``scan_in`` in
     - ``clk`` rising
     - 300 ps
   * - ``scan_out`` out
     - ``clk`` falling
     - 300 ps

Links
-----

Each slice has two stream links (``stream<s>_a_*`` and ``stream<s>_b_*``), which are valid/ready links of 512 bits, eight records of a 32-bit key and a 32-bit value per beat.
A beat without ``last`` holds eight records, and a beat with ``last`` holds ``count`` records, from 0 to 8.
Keys must be non-decreasing within a run on each stream, and a run of a slice ends when both of its streams have delivered ``last``.
The output link carries up to four 128-bit results of one slice per beat, with ``result_keep``, ``result_slice`` and ``result_last``.
Each run of each slice ends with one beat that has ``result_last``, which can be empty.

Power
-----

The block has one supply, VDD, and its ground, VSS, at 0.7 V nominal (0.63 V at SS and 0.77 V at FF).
The power pins are the M9 straps.
Note that the top's LEF abstract shows VDD and VSS only as short pin shapes at the die edge, so the bump sites below, not the LEF, give the supply connections.

The static IR-drop figures assume one supply connection per bump site on the following pattern, in um from the block's south-west corner.

.. list-table::
   :header-rows: 1

   * - Rail
     - Sites
     - Count at 782.8 x 352.1 um
   * - VDD
     - (8 + 50 i, 13.5 + 50 j)
     - 16 x 7 = 112
   * - VSS
     - (20.5 + 50 i, 36 + 50 j)
     - 16 x 7 = 112

Each rail's bumps are therefore 50 um apart, and the VSS grid sits 12.5 um east and 22.5 um north of the VDD grid, so both rails reach within 25 um of the east and west edges.
Each bump lands on a crossing of its rail's M9 and M8 straps, which run as 1.5 um VDD and VSS pairs every 5 um, and its 16 um pad covers three M9 straps of its rail.
A chip that feeds the block otherwise must repeat the IR analysis.

The specification allows 3% static drop per rail at 1.25 times the workload's power.
Static drop scales with current, so that is 2.4% at the workload's power, and since the drops of the two levels add, it is shared as 0.6% for the slices and 1.8% for the top.
The analysis takes the SRAMs at 3 mW per 64x256 and 5 mW per 256x128, which is 216 mW for the block's 32 and 24 macros.
The cell power comes from the workload run's activity.
The slice's drop was 0.51% on VDD and 0.48% on VSS in its whole sign-off run (run 29), and the top's 1.37% on VDD and 1.47% on VSS in its IR check with the slices' power drawn through it (run 30), within its 1.8% share. The README's Status section names the runs.

Programming
-----------

After ``rst_n``, ``CONTROL`` is 0, so every slice is disabled and stream ``ready`` is low.
A typical session is:

#. Write ``KEY_LO[s]``, ``KEY_HI[s]`` and ``KEY_HI_TOP[s]`` for each slice in use.
#. Read ``STATUS`` and check that no ``REFUSED`` bit is set.
#. Write ``CONTROL`` with the ``ENABLE`` bits of those slices.
#. Run traffic. The counters can be read at any time, low word first.
#. Clear the ``ENABLE`` bits, and keep sending until both streams of each slice have delivered the same number of ``last`` beats.
#. Poll ``STATUS`` until the ``DRAINED`` bits of those slices are set.
#. Write the new ranges and enable again.

Note that ``DRAINED`` does not wait for the output buffer, so the receiver must keep taking results after the slices have drained.
A range write while a slice is enabled or not yet drained is refused and sets ``REFUSED[s]``.

As an example, four equal ranges are ``KEY_LO`` = 0x00000000, 0x40000000, 0x80000000 and 0xC0000000, with ``KEY_HI`` = 0x40000000, 0x80000000, 0xC0000000 and 0x00000000, and ``KEY_HI_TOP[3]`` = 1.
Slice 3 then ends at 2^32 and owns key 0xFFFFFFFF.

TAP and BIST
------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register and no boundary-scan register.
Its instructions, registers and the scan sequences for each operation are given in the DCU interface note, section Test access port.

To run memory BIST:

#. Load BIST_START. Update-IR starts March C- on all 56 SRAMs at the ``clk`` rate.
#. Wait for the run to finish, for the time that the DCU interface note gives under Test access port.
#. Load BIST_STATUS and shift out its 65 bits until ``done`` reads 1. ``pass`` should be 1. Otherwise the fail map names every failing SRAM and the first failing index the lowest-numbered one.
#. Reset the core with ``rst_n`` before any traffic, because BIST overwrites every SRAM.

A TAP reset during the run, by ``trst_n`` or through ``tms``, aborts it and sets the aborted bit.
Each instruction scan that loads BIST_START starts a new run, because the start level falls at Capture-IR and rises again at Update-IR.

The final netlists are simulated through the TAP (``make netlist-sims``).
``tap-top`` loads all 16 instruction codes and measures the instruction register and each selected data register by shifting a pattern through it, reads IDCODE, enters and leaves scan mode by each of the three ways, and runs BIST once to pass and twice to an abort.
``bist-top`` runs BIST to pass.
``bist-fail-staging``, ``bist-fail-fifo`` and ``bist-fail-buffer`` give one SRAM a stuck bit (stream B's staging SRAM 18 in slice 1, result FIFO SRAM 35 in slice 2 and output buffer SRAM 54) and require a fail that names that SRAM alone, with its index as the first failing index.
These runs are zero-delay, with no SDF and no parasitics annotated.

Scan
----

To run scan:

#. Load SCAN_MODE and leave the TAP in Run-Test/Idle, which keeps ``test_mode`` at 1.
#. Hold ``rst_n`` and ``reg_rst_n`` high, since in scan mode they drive the resets directly.
#. Shift with ``scan_en`` = 1 at 100 MHz on ``clk`` and ``reg_clk`` from one source, and capture with ``scan_en`` = 0 at up to 1.35 GHz.
#. Leave scan mode by loading another instruction or by resetting the TAP.

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.
Slice ``s`` takes bits ``24s`` to ``24s+23`` and the top's own chains bits 96 to 103.
Each chain ends in a lockup latch, and a latch also sits where a top chain changes clock.
The TAP's flops are not in any chain.

The figures below come from the chain lists traced from the routed layouts of run 30 (the top of commit 46bd9f5); runs 27 and 29 gave the same.

.. list-table::
   :header-rows: 1

   * - Chains
     - Count
     - Flops
     - Lengths
     - Spread
     - Lockup latches
     - Clocks
     - One load at 100 MHz
   * - each slice
     - 24
     - 21,098
     - 879 to 880
     - 0.11%
     - 24
     - ``clk``
     - 8.80 us
   * - the top's own
     - 8
     - 14,980
     - 1,872 to 1,873
     - 0.05%
     - 10
     - ``clk``; chain 103 also ``reg_clk`` in its middle
     - 18.73 us
   * - the whole block
     - 104
     - 99,372
     - 879 to 1,873
     - (by level)
     - 106
     -
     - 18.73 us

The spread is taken within each level, as the specification's 2% is.
All 104 chains shift together, so one load of the block takes 1,873 shift cycles.

Each level's chain list (``<level>_chains.txt`` in its hand-off) is traced from the connectivity of the final database, through any buffers and inverters on the scan path, and must agree with the list that the layout flow wrote.
A chain starts with a line of its ports, length, clocks in shift order, lockup latch count and overall parity, and ``through`` names the slice that a top-level chain passes.
Each following line gives the chain, the position (1 next to ``scan_in``), the kind (flop or lockup), the clock, the parity and the instance, with ``/`` between a slice instance and its own names.
A parity of 1 means that the element's output holds the complement of the bit shifted in at ``scan_in``.

Views
-----

``make handoff`` writes the views of each level into ``build/<level>/handoff`` from the final database and reads them back (``make handoff-check``).
Every file is listed with its sha256 in ``manifest.sha256``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - the merged layout; the top's holds the slice's layout, and the SRAMs are empty cells to be filled with the SRAM layouts
   * - ``<level>.def``
     - the final placed and routed database
   * - ``<level>.lef``
     - outline, pins and obstructions
   * - ``<level>_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - one timing view per corner, written from the routed database with the clock insertion delay
   * - ``<level>.v``
     - the final netlist without fill and tap cells; the top's instantiates ``dcu_slice``, whose netlist is the slice's
   * - ``<level>.spef``
     - parasitics of the routed wires with their couplings, for every corner
   * - ``<level>_func.sdc``, ``_shift.sdc``, ``_capture.sdc``, ``_bist.sdc``
     - the constraints of each mode, written out after they were read on the final database, so they stand alone
   * - ``<level>_chains.txt``
     - the chain list
   * - ``logs/``
     - the logs of the writing and of the read-back, outside the manifest

The read-back takes each level as an integrator would, in fresh sessions:

- the GDS must read with the level as its only top cell, fill the LEF's outline and leave no cell empty but the SRAMs;
- the level's LEF and its SS, TT and FF Liberty views must have exactly the pins of its netlist;
- the netlist must link with the kit's views and, for the top, the slice's hand-off LEF and Liberty, with every instance bound to a timing view;
- each mode's SDC must read without a warning;
- the SPEF must annotate every driver that has a load.

A session that reads the top for timing looks like this:

.. code-block:: tcl

   read_lef asap7_tech_1x_201209.lef
   read_lef dcu_slice.lef
   define_corners ss tt ff
   read_liberty -corner ss dcu_slice_ss.lib
   read_verilog dcu_top.v
   link_design dcu_top
   read_sdc dcu_top_func.sdc
   read_spef dcu_top.spef

The kit's cell and SRAM views are read beside these, one Liberty set per corner.
To time the slices flat instead, the slice's netlist takes the place of its LEF and Liberty, and its SPEF is read once for each slice instance with ``read_spef -path``.

The following are estimates or are not signed off:

- Both levels pass their whole sign-off runs on the current files (the slice in run 29, the top in run 30), but six stream ``last`` pins into the slices keep less than 10 ps of setup or hold at sign-off (down to +7.0 ps), against the 10 ps that the README asks. The views come from the current layout, and the README states the sign-off status.
- The SRAMs' timing views exist for the typical corner only and serve all three corners with a 10% derate either way, so every timing figure on an SRAM path, in the Liberty views too, is an estimate.
- The kit's extraction rules hold a single model, so the one SPEF per level serves SS, TT and FF alike.
- The written constraints name the SS library's ``BUFx2_ASAP7_75t_R`` as the driver of every input at every corner.
- The chain and layout figures in these notes are those of the routed layout named above and will be refreshed with the final layout.

Not in the block
----------------

* No boundary-scan register. EXTEST and SAMPLE/PRELOAD are not implemented, and the chip TAP provides them.
* No pads, clock generation or power switching.
* No scan compression. The 104 chains are brought out directly.

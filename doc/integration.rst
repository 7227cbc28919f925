DCU integration notes
=====================

The DCU is delivered as one hard block, ``dcu_top``, which contains four placed copies of the ``dcu_slice`` partition and 56 SRAMs.
Its outline in the top floorplan is 782.8 x 352.1 um (2.22:1).
The outline follows the slice's size, so the final figure comes with the first routed database.
The stream links enter the south edge under their slices, the output link leaves the east edge, and the other pins are on the north edge.
The block uses the metal layers up to M9, with M8 and M9 for power only, so chip-level signals must not cross it.

Ports, registers, result format and the reset cases are specified in the DCU interface note.
These notes cover what the chip needs around the block.

Views
-----

The hand-off views of each level (``dcu_slice`` and ``dcu_top``) are the following.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the merged layout, SRAMs included
   * - LEF
     - outline, pins and blockages
   * - Liberty
     - one timing view per corner (SS, FF, TT)
   * - Netlist
     - the final Verilog netlist, with the slice netlist for ``dcu_top``
   * - SPEF
     - parasitics per corner
   * - SDC
     - one file per mode (``func``, ``shift``, ``capture``, ``bist``)
   * - Chain list
     - every chain with its ports, length and cells in shift order

At this writing no level has been routed, and of these views only the slice's placed abstract and the chain lists exist.
The SRAMs' timing view is typical only, so every timing figure on an SRAM path is an estimate.
Until the block is signed off, the views come from the best routed database, and the README states the sign-off status.

Power
-----

The block has one supply, VDD, and its ground, VSS, at 0.7 V nominal (0.63 V at SS and 0.77 V at FF).
The power pins are the M9 straps.

The static IR-drop figures assume one supply connection per bump site on the following pattern, in um from the block's south-west corner.

.. list-table::
   :header-rows: 1

   * - Rail
     - Sites
     - Count at 782.8 x 352.1 um
   * - VDD
     - (25 + 50 i, 25 + 50 j)
     - 16 x 7 = 112
   * - VSS
     - (50 + 50 i, 50 + 50 j)
     - 15 x 6 = 90

Each rail's bumps are therefore 50 um apart, and the two grids are offset by 25 um in both directions.
A chip that feeds the block otherwise must repeat the IR analysis.
The block is to hold its static drop within 2.4% of the supply at the workload's power (3% at 1.25 times that power), with 0.6% in the slices and 1.8% in the top.
No IR analysis has been run yet.

SRAM power for IR analysis is 216 mW for the whole block (3 mW per 64x256 and 5 mW per 256x128).
The cell power comes from the workload run's activity and is reported with the IR analysis.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Pin
     - Requirement
   * - ``clk``
     - 1.35 GHz (740.7 ps)
   * - ``reg_clk``
     - 200 MHz
   * - ``tck``
     - 50 MHz at most
   * - ``rst_n``, ``reg_rst_n``
     - active low, at least two cycles of their own clock with that clock running
   * - ``trst_n``
     - active low, asynchronous, asserted at power-up

The three clocks are asynchronous to each other, and no phase relation is assumed.
The block's timing allows 22 ps of setup uncertainty and 8 ps of hold uncertainty on each clock.

``rst_n`` and ``reg_rst_n`` are sampled by synchronizers inside the block, so their clock must run while they are low.
A reset shorter than two cycles can be missed.
The handshake outputs of the domain are low from the second edge after the pin falls, and each domain can be reset alone, in any order.

``trst_n`` resets the TAP without ``tck``, and it also turns scan mode off directly.
It must be low at power-up, or the block may come up in scan mode.
In mission mode ``scan_en`` is tied to 0 and ``tck`` may be stopped.

Links
-----

Each slice has two stream links (``stream<s>_a_*`` and ``stream<s>_b_*``), which are valid/ready links of 512 bits, eight records of a 32-bit key and a 32-bit value per beat.
A beat without ``last`` holds eight records, and a beat with ``last`` holds ``count`` records, from 0 to 8.
Keys must be non-decreasing within a run on each stream, and a run of a slice ends when both of its streams have delivered ``last``.
The output link carries up to four 128-bit results of one slice per beat, with ``result_keep``, ``result_slice`` and ``result_last``.
Each run of each slice ends with one beat that has ``result_last``, which can be empty.

The port budgets count from the mean clock arrival at the block's port registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Time left outside the block
   * - ``stream*``
     - 300 ps on ``clk`` (the sort engines abut the block)
   * - ``result_*``
     - 330 ps on ``clk``
   * - register port
     - 2.5 ns on ``reg_clk``
   * - ``tms``, ``tdi``
     - 10 ns on the rising edge of ``tck``
   * - ``tdo``
     - 10 ns after the falling edge of ``tck``
   * - ``scan_en``, ``scan_in``
     - 200 ps on ``clk``
   * - ``scan_out``
     - 200 ps after the falling edge of ``clk``

``scan_out`` changes on the falling edge of ``clk``, because each chain ends in a lockup latch.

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

TAP, BIST and scan
------------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Data register
   * - 0b0001
     - IDCODE (after reset)
     - 32 bits, 0x1DC00001
   * - 0b0010
     - SCAN_MODE
     - 1-bit bypass
   * - 0b0011
     - BIST_START
     - 1-bit bypass
   * - 0b0100
     - BIST_STATUS
     - 65 bits
   * - others
     - BYPASS
     - 1 bit

To run memory BIST:

#. Load BIST_START. Update-IR starts March C- on all 56 SRAMs at the ``clk`` rate.
#. Wait for the run to finish, about 2,600 ``clk`` cycles (about 2 us). The ``tap_bist`` run of the testbench saw ``done`` within 2,973 cycles of Update-IR.
#. Load BIST_STATUS and shift out its 65 bits, least significant first. ``done`` and ``pass`` should both be 1.
#. Reset the core with ``rst_n`` before any traffic, because BIST overwrites every SRAM.

A TAP reset during the run, by ``trst_n`` or through ``tms``, aborts it and sets the aborted bit.
Each instruction scan that loads BIST_START starts a new run, because the start level falls at Capture-IR and rises again at Update-IR.

To run scan:

#. Load SCAN_MODE and leave the TAP in Run-Test/Idle, which keeps ``test_mode`` at 1.
#. Hold ``rst_n`` and ``reg_rst_n`` high, since in scan mode they drive the resets directly.
#. Shift with ``scan_en`` = 1 at 100 MHz on ``clk`` and ``reg_clk`` from one source, and capture with ``scan_en`` = 0 at up to 1.35 GHz.
#. Leave scan mode by loading another instruction or by resetting the TAP.

Scan chains
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Level
     - Clock
     - Length
   * - ``scan_in[24s+23:24s]``, ``scan_out[24s+23:24s]``
     - slice ``s``, 24 chains
     - ``clk``
     - 858 at most, within 2% of each other
   * - ``scan_in[103:96]``, ``scan_out[103:96]``
     - top, 8 chains
     - ``clk``, and ``reg_clk`` at the end of chain 7 (``scan_out[103]``)
     - 1,872, within 2% of each other

The lengths are those of the placements at this writing.
Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.
Each chain ends in a lockup latch, and a latch also sits where a top chain changes clock.
The TAP's flops are not in any chain.
One load of the longest chain takes about 18.7 us at 100 MHz.
The exact lengths and cells are in the chain list.

Not in the block
----------------

* No boundary-scan register. EXTEST and SAMPLE/PRELOAD are not implemented, and the chip TAP provides them.
* No pads, clock generation or power switching.
* No scan compression. The 104 chains are brought out directly.

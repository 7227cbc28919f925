Reset bypass behind the synchronizer
====================================

Date: 2026-12-23.
The test-mode bypass of the reset synchronizer (``test_mode ? rst_pin_n : rst_sync_n``) was built by synthesis as a hazard-free mux with a consensus term ``rst_pin_n & rst_sync_n``.
That term kept ``rst_n`` and ``reg_rst_n`` in the structure of every reset net in functional mode, where only the 10 ns bound and the hold false path of ``ports.sdc`` covered them, and the crossing check could not trace the reset scheme (a row of scheme "other").

Fix
---

``rtl/common/dcu_reset_sync.v`` now builds the bypass from two fixed kit cells, an ``INVx1`` for the mode's inverse and an ``AO22x1`` (commit 8f357fb).
Case analysis on ``test_mode`` = 0 then cuts the pin's arc through the AND-OR cell.
This is an RTL change after freeze, for the reason above, and it reruns everything downstream.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - bench (``signoff --only lock,design,bench``, top)
     - 17 of 17
   * - register unit test, with the kit's AND-OR and inverter models
     - 94 passed, 0 failed
   * - equivalence of the top's final netlist with the RTL
     - EQUIVALENT
   * - netlist simulations (shift, four-state reset, BIST, TAP, BIST failure)
     - 9 of 9 passed
   * - ``signoff --only crossings``, top
     - 17 of 17 passed; ``reset/rst_n``: 8 crossings verified

Endpoints that each reset pin reaches, on the routed top before and after (a session of our own, every mode):

.. list-table::
   :header-rows: 1

   * - Mode
     - ``rst_n`` before / after
     - ``reg_rst_n`` before / after
     - ``trst_n``
   * - func, bist
     - 2,328 / 12
     - 71 / 3
     - 82
   * - capture, shift
     - 2,322 / 2,322
     - 70 / 70
     - 2,469

The run-11 figure of 30,474 excepted endpoints adds up the endpoints that each exception covers in each mode (func 5,256, bist 5,256, capture 10,016, shift 9,946).
The reset pins' bound and hold false path account for 4,962 of them in func and in bist, 9,722 in capture and in shift, 29,368 in all.
The bypass change takes 2 x 2 x (2,399 - 15) = 9,536 of them away in func and bist, so the next whole run should read about 20,938.
In capture and shift the bypass drives the resets from the pins by design, and those endpoints stay.

The crossing rows now read: scheme "reset" for ``rst_n`` and ``reg_rst_n`` outside scan, verified, and scheme "other" in capture mode only, where the bypass is live.

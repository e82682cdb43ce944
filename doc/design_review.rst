Design review
=============

The plan was reviewed against the customer's requirements before design work, by working concrete
cases through it. Each row gives the failing case, its severity (S serious, M minor), the fix now
in the specification and the test or run that covers it. A second round of cases followed once the
first fixes were in, and is listed below the first.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 3 34 30 24

   * - #
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - 1
     - S
     - A settings packet between two back-to-back frames is applied while the earlier frame's last
       cell is still in the head array, so that cell and the frame's last two bands use the next
       frame's scales, threshold and height.
     - Settings are snapshotted per frame into a two-entry frame table at the frame's first beat,
       and every unit reads its cell's entry.
     - bench run ``settings``
   * - 2
     - S
     - A band is sampled about 30 cycles before the descriptor word of the last cell below it is
       written, so a point in the last columns reads the slot's old row.
     - A band goes to the sampler only after the descriptor words of the last cell below it (or of
       the frame's last cell) are written.
     - bench run ``corners`` (best point in the last two columns and at the frame's end)
   * - 3
     - S
     - During a DSP stall of about 45,000 cycles, a descriptor slot is released when band j-1 is
       sampled although band j still needs row j-1.
     - A slot holding row j is released only once band j+1 has been sampled (band j in the last
       row).
     - bench run ``stall``
   * - 4
     - S
     - The block alone is reset in mid-cell. With count-only framing every later cell stays
       misaligned.
     - Cells end at ``tlast``. A cell of the wrong length is dropped and closes the frame. After a
       reset or a framing error feature beats are dropped until a beat that starts a frame.
     - bench runs ``reset`` and ``truncate``
   * - 5
     - S
     - Registers behind clock gates whose enables are low during reset never see the synchronous
       reset.
     - The synchronized reset forces every clock-gate enable on.
     - bench run ``reset`` (reset while idle after a settings change), gate-level runs from random
       starts, four-state run
   * - 6
     - S
     - A reset after 300 of 516 weight words leaves a mixed weight set that later trailers do not
       report. Scan shift can write the SRAMs.
     - A weights-valid flag in every trailer, cleared by reset and by a weights header and set by
       exactly 1,032 data beats. The SRAM wrapper holds ``ce_in`` low while ``scan_en`` is high.
     - bench run ``weights``, scan shift simulation
   * - 7
     - S
     - ``s_axis_tready`` decided from the header beat on the bus leaves 70 ps for a path from west
       inputs to a west output.
     - Every port is registered, the ingress decodes a beat after a skid register, and no path runs
       from an input port to an output port.
     - signoff timing (port budgets), structure check of the netlist
   * - 8
     - S
     - With wide keep-outs and scale shadow registers the channels exceed 60% local density.
     - Scale sets live in spare weight words. Rows reach within about 1 um of the macros and the
       channel widths are derived with keep-outs counted.
     - trial placement density map, floorplan check in CI; run 10 final views: 54.2% utilization,
       global route without overflow (run record 15)
   * - 9
     - S
     - With 90% of the flops gated the ungated ones alone give an idle power of 27% to 40% of full
       load.
     - Gating target of 97%, with the ungated flops listed.
     - power script at idle and full load; run 10 final views: idle 3.3% of full load (power reports in
       ``views/power``, run record 15)
   * - 10
     - M
     - At a dot width of 48 the requantizer's rate of one value every 4 cycles is too slow.
     - The requantizer passes one value a cycle.
     - head array unit test at 48
   * - 11
     - M
     - An insert that keeps the incumbent on a score tie drops a later-arriving point that comes
       first in raster order.
     - The best eight and the record order compare score, then ``y``, then ``x``.
     - bench run ``corners``
   * - 12
     - M
     - A reset after beat 2 of a record leaves the DSP with two beats and no ``tlast``.
     - The first record after a reset is a reset record.
     - bench run ``reset``
   * - 13
     - M
     - A frame width of 96 cells maps columns onto the next score slot, and a height of one row
       closes a band that does not exist.
     - Sizes outside 2 to 80 by 2 to 60 are refused, keep the old value and set the error flag.
     - bench run ``settings``
   * - 14
     - M
     - Two weight sets do not fit the weight SRAMs, so weights cannot apply from the next frame.
     - Weight packets belong between frames. One inside a frame is written after the drain and
       flags the frame.
     - bench run ``weights``
   * - 15
     - M
     - Column 5 routed west over column 4 can use only M6, and its pins face column 4's
       obstruction.
     - Columns 4 and 5 face each other across the post channel.
     - global route congestion map of the trial placement; run 10's global route, no overflow with M6
       and M7 under 9% (run record 15)
   * - 16
     - M
     - An early SRAM clock sized at SS leaves about 7 ps of hold margin at FF.
     - The offset is sized at FF, and hold buffers on the SRAM inputs are budgeted in the channels.
     - signoff hold at FF, clock tree run record; run 10 final views: SRAMs 74.0 ps ahead at FF and
       24.7 ps of hold at their inputs (run record 15)
   * - 17
     - M
     - The sign-off tool's utilization counts the macros and reads about 82%.
     - The project's floorplan check reports the specification's definition.
     - floorplan check in CI; ``make floorplan-check-final`` on run 10's final views, 54.2% (run
       record 15)
   * - 18
     - M
     - ``rst_n`` falls between edges and a registered ``tready`` completes a beat that the ingress
       then drops.
     - ``s_axis_tready`` and ``m_axis_tvalid`` are gated by the synchronizer's output.
     - bench checks on every reset (no transfer while in reset)
   * - 19
     - M
     - All four corners of a point are zero, so the norm is 0.
     - The descriptor is all zeros when the norm is 0.
     - bench run ``corners``, model test

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 3 34 30 24

   * - #
     - Sev
     - Failing case
     - Fix
     - Covered by
   * - 20
     - S
     - A threshold packet right after frame N+1's first cell. If units load their settings when the
       first cell reaches them, the selection loads it 82 cells into the frame, the header waits on
       it while those cells queue behind the header, and the block deadlocks. If they load on
       arrival, frame N's last bands use frame N+1's height.
     - Settings are snapshotted per frame at its first beat into a two-entry frame table. A header
       never waits for a settings copy. A beat that starts frame N+2 waits only until frame N has
       sent its trailer, which needs no further input.
     - bench run ``settings``
   * - 21
     - S
     - A frame cut after cell (10, 30) never closes bands 9 and 10, so their score slots stay owned,
       the head array stops and ``s_axis_tready`` stays low.
     - The frame table records where a frame was closed. The selection then sends band ``r`` only if
       cell row ``r + 1`` arrived complete, drops the rest, releases their slots and ends the frame.
     - bench run ``truncate``
   * - 22
     - S
     - A synchronizer with an asynchronous clear gates the stream handshakes at a time unrelated to
       ``clk`` when the block alone is reset, inside the neighbours' setup windows.
     - Both synchronizer stages are plain flops, so the handshakes change only after a clock edge.
     - bench checks on every reset, signoff timing of the port outputs
   * - 23
     - M
     - After a reset inside a weight packet the remaining data beats carry ``tuser`` bit 0 and are
       decoded as headers, so a random value can become the threshold or frame size.
     - A header is ``tuser = 2'b11`` and data ``2'b01``. Data beats outside a packet are dropped and
       flagged.
     - bench run ``reset``

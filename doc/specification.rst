Buckram-KPD specification
=========================

Buckram-KPD is the keypoint engine of the tracking-camera processor. For each 640 x 480 frame it
takes the NPU's backbone features (80 x 60 cells of 8 x 8 pixels, one 128-channel INT8 vector a
cell), computes the heatmap and descriptor heads, selects up to eight keypoints per cell row and
sends each with a 64-channel INT8 descriptor to the tracking DSP. It is one flat ASAP7 hard macro
clocked at 1.0 GHz at the SS corner, with nine fakeram7_256x256 SRAMs.

What the ports do is in the Buckram-KPD interface document, and the exact arithmetic is in the
Arithmetic document. This document gives the structure, the sizes and the margins behind them.

Data flow
---------

One cell moves through seven units, each a module of its own.

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - Unit
     - Function
     - Rate at a dot width of 32
   * - ``kpd_ingress``
     - stream port and skid register, packet parser, settings and frame table, two 1,024-bit cell
       buffers, weight and scale writes
     - one feature beat or header a cycle, at best two weight data beats every three cycles and one
       scale data beat every two
   * - ``kpd_head_array``
     - weight reads, 32 INT8 products a cycle, carry-save sum, INT32 accumulate
     - one channel every 4 cycles, 516 cycles a cell
   * - ``kpd_requant``
     - per-channel scale and shift, round half to even, saturation to INT8
     - one value a cycle
   * - ``kpd_softmax``
     - maximum, table exponential, sum, reciprocal, 64 scores
     - one cell a cell time
   * - ``kpd_select``
     - score storage, threshold, border, 5 x 5 non-maximum suppression, best eight a band, band
       queue of two
     - about 32 cycles a cell
   * - ``kpd_descriptor``
     - descriptor storage, bilinear sampling, L2 norm, INT8 rounding
     - 53 cycles a point, one more for each descriptor write that meets a read
   * - ``kpd_egress``
     - five-beat records, trailers, reset record
     - one beat a cycle

The SRAMs, clock gates and the reset synchronizer sit behind the wrappers ``kpd_sram``,
``kpd_clock_gate`` and ``kpd_reset_sync``.

Head array and sizing
~~~~~~~~~~~~~~~~~~~~~

The dot width ``W`` (``DOT_WIDTH`` in ``kpd_pkg``) sets the size. The array computes ``G`` output
channels at once with ``L`` lanes each, ``W = G x L``.

=========== ===== ===== ================= ====================== =======================
``W``       ``G`` ``L`` Cycles a cell     Frame (4,800 cells)    Weight macros read
=========== ===== ===== ================= ====================== =======================
24          3     8     688               3.30 ms                together, every 4 cycles
32          1     32    516               2.48 ms                in turn, every cycle
48          3     16    344               1.65 ms                together, every 2 cycles
=========== ===== ===== ================= ====================== =======================

Four cameras at 60 frames/s allow 4.17 ms a frame, so every width meets the rate. A cell takes
``129 x 128 / W`` cycles with no idle slot between cells, also across row and frame boundaries,
except after a frame closed early inside its last row: the next frame's first cells wait until
that frame's last band has been sampled (interface document, Back-pressure).

At ``G = 1`` the three weight macros are read in turn (output channel ``c`` lives in macro
``c / 43``), and a 3:1 multiplexer with an AND for operand isolation feeds the weight register. At
``G = 3`` group ``g`` computes channel ``43g + r`` in round ``r`` from macro ``g``. The per-channel
scales live in spare words of the macro after the one that holds the channel's weights, so they
are read in slots where that macro is idle. This saves the 3,000 to 5,700 flops that shadow and
active scale registers would need.

Settings and frames
~~~~~~~~~~~~~~~~~~~

The ingress keeps shadow settings that configuration packets write. When a frame's first beat is
accepted, the shadow settings are copied into one of two frame table entries, selected by the low
bit of the frame's sequence number, and every cell carries that bit. Each unit reads the entry of
the cell it is working on, so a frame keeps its own settings to its trailer however many packets
follow it. An entry is freed when its frame's trailer has been sent. A beat that starts a third
frame waits until then, which needs no further input, so it cannot deadlock.

The entry also records where the frame was closed and its trailer flags. The selection uses the
close position to end a frame that was closed early.

The entry's scale set is one of three in the weight macros. A scale header takes as its target a
set that neither the shadow settings nor a live entry selects, so a packet never writes the scales
of a frame that has started or of the next one. All three are held only when two frames are in
flight and the next frame has a set of its own, and then the header waits for the older frame's
trailer, which needs no further input.

Storage and slot ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 8 34 40

   * - Instance
     - Count
     - Contents
     - Map
   * - ``u_weight_sram_0`` to ``_2``
     - 3
     - weights, 129 x 128 bytes, and three scale sets
     - macro ``m`` holds channels ``43m`` to ``43m + 42``, four words each, word ``k`` holding input
       channels ``32k`` to ``32k + 31``; words 172 to 204 hold the three scale sets of the channels
       of macro ``m - 1`` (mod 3), four channels a word
   * - ``u_score_sram_0``, ``_1``
     - 2
     - 8-bit scores of three cell rows
     - macro 0 holds pixel rows 0 to 3 of a cell, macro 1 rows 4 to 7, at address
       ``slot x 80 + column``
   * - ``u_desc_sram_0`` to ``_3``
     - 4
     - INT8 coarse descriptors of four cell rows
     - bank ``2 x (row parity) + (column parity)``, two words a cell

Rows are mapped to slots by a running row count kept in the ingress (three score slots, four
descriptor slots), so frames of any height reuse the slots without a gap. A score slot column is
free once the selection has passed every cell that reads it. A descriptor slot holding row ``j`` is
free once band ``j + 1`` has been sampled (band ``j`` when ``j`` is the frame's last row). A band is
sampled only after its scores are selected and the descriptor words of the last cell below it are
written. When the DSP stalls, the sampler stops, the band queue fills, the selection stops, the head
array stops at the next cell whose slots are not free, and ``s_axis_tready`` falls. Nothing is
overwritten or dropped.

The SRAMs keep their contents through reset. The wrapper holds ``ce_in`` low while ``scan_en`` is
high, so shift never reads or writes them.

Latency
-------

The limit is 2,048 cycles from the last beat of cell row ``r + 1`` (or the end of the frame) to the
first beat of band ``r``'s first record, with the egress never stalled. The worst case is the end of
a frame, where two bands close together. Every step is charged in full. The sampler has four lanes
and takes 53 cycles a point in steady state, plus one for each descriptor write that meets a corner
read, with about 61 cycles from a band's hand-off to its first record. A cell writes two descriptor
words, and one cell (two at ``W = 48``) can finish during the eight points.

.. list-table::
   :header-rows: 1
   :widths: 60 13 13 14

   * - Step
     - W = 24
     - W = 32
     - W = 48
   * - head array finishes the cell in flight and the last cell
     - 1,376
     - 1,032
     - 688
   * - softmax and score write of the last cell
     - 150
     - 150
     - 150
   * - selection of the last four cells (two bands)
     - 128
     - 128
     - 128
   * - band hand-off
     - 10
     - 10
     - 10
   * - eight points of the upper band, sampled and sent, with the descriptor writes that meet them
     - 426
     - 426
     - 428
   * - first point of the last band
     - 61
     - 61
     - 61
   * - total
     - 2,151
     - 1,807
     - 1,465

The softmax needs 93 cycles from the last logit to the score write, and the selection about 32
cycles a cell, so the table's charges hold with margin.

Sizing
------

The dot width was set from the trial synthesis, with clock gates and the flow's threshold voltages.

=========== ============ =========================================================
``W``       Cells        Note
=========== ============ =========================================================
24          66,793       latency budget of 2,151 cycles misses the 2,048 limit
32          69,771       chosen
48          75,082
=========== ============ =========================================================

The width changes the count by only a few percent, because the selection, softmax, descriptor and
cell buffers do not scale with it. Every width lies above the estimate of 50,000 cells. A width of 24
comes nearest, but its budget misses the latency limit when every step is charged in full, so the
width stays at 32. The counts at 24 and 48 come from the RTL before the sampler's leading-pair fix,
which changes a handful of cells.

Clocks, reset and test
----------------------

There is one clock domain. ``rst_n`` passes through two plain flops, so the block changes its
handshakes only after a clock edge even when the chip resets it alone. These two flops are the only
ones off the scan chains. Every other flop resets synchronously or not at all, and the
synchronizer's output also holds ``s_axis_tready`` and ``m_axis_tvalid`` low.

Clock gating is in two levels. A coarse gate near the root of each unit stops its subtree when the
unit is idle, and fine gates serve register groups under it. The four descriptor SRAMs are on the
root clock, not behind their unit's gate. Enables come from flops, and the
synchronized reset forces every enable on so that the reset reaches gated flops. The requirement is
90% of flops behind a gate, but the idle budget sets the target. Each ungated flop costs about
1.6 fJ a cycle, so an idle power of 15% of full load allows only about 300 of them, and we aim at
97%.

For scan every flop but the synchronizer's is swapped to SDFH after synthesis and stitched by
placement into eight balanced chains. SDFH has only an inverting output, so the chains invert.
``scan_en`` is also the test enable of every clock gate. Once the clock tree is built, each chain
keeps its flops and ends, and its interior is reordered so that flops on one clock leaf follow each
other. Links between leaves, which need hold buffers at FF, are then about one per leaf.

The clock tree is built from the south ``clk`` pin through the coarse and fine gates with BUFx12 and
BUFx8 buffers in LVT. For small gated clocks the builder leaves leaf buffers where the branches split,
up to 60 um from their registers, so each leaf driver more than 10 um from the median of its
registers is moved to that median. A register more than 40 um from its leaf driver then moves to the
nearest leaf of the same gate. Both keep the slew at every clock pin under sign-off's 60 ps at TT,
which is far below Liberty's limit. Subtrees that the builder leaves early are then delayed by
buffers to the registers' 95th percentile of arrival at SS. The SRAM clock pins are taken off the
tree while it is built and then hung on buffers of their own unit's subtree (of the root clock for
the descriptor SRAMs), aimed 80 ps ahead of
the registers' mean arrival at FF. At least 58 ps must remain on the final views, for the macros'
50 ps input hold and the 8 ps hold uncertainty, and routing and repair take up to 12 ps of it.

Floorplan
---------

Utilization is the standard-cell area (fill, decap and taps aside) over the core area that the
macro footprints leave free, and the requirement is 53%. The sign-off tool's utilization counts the
macros too and reads about 80%, so the floorplan check reports this definition.

The outline is a 1.2:1 rectangle, long side west to east. With a standard-cell area ``A`` and nine
macros of 33.25 x 84 um (25,137 um2), the core is ``A / 0.53 + 25,137`` um2, and the die adds a margin
of four rows on each side. The macros stand upright in five columns against the north and south
edges, with their M4 pins facing the logic that they serve. A macro's clock, address and control
pins lie at one end of its pin edge, and both rows turn that end to the stream band between them,
where the clock gates and the control logic sit, so the north row is mirrored top to bottom. Upright
north macros put their clock pins 84 um from the band, and the first tree of run 6 reached the north
score SRAM 33 ps after its target through five buffers.

The RTL is frozen at the RTL of commit ``e45c459``, which the first full pass (run 5) took to a routed
database. From the freeze the outline is fixed at 239.760 x 199.800 um (47,904 um2), derived from that
pass's routed cell area of 11,539 um2. Its core of 237.600 x 197.640 um leaves 21,822 um2 beside the
macros, which those cells fill to 52.9%. The one RTL change since the freeze, the configuration
parser's repair of commit ``950fcc7``, adds flops to the ingress and the frame table, so it was laid
out again from synthesis (run 10) on the same outline, floorplan and flow.

==================== ======= ======= ===============================
Column, west to east North   South   Pins face
==================== ======= ======= ===============================
1                    W0      W1      east, into the head channel
2                    W2      free    west, into the head channel
3                    S0      S1      west, into the score channel
4                    D0      D1      east, into the post channel
5                    D2      D3      west, into the post channel
==================== ======= ======= ===============================

The head channel between columns 1 and 2 holds the ingress, cell buffers and head array, the score
channel between columns 2 and 3 the requantizer, softmax and selection, and the post channel between
columns 4 and 5 the descriptor writes, sampler and egress. Columns 3 and 4 stand back to back. The
gap between the north and south rows carries the two streams. Ingress pins sit on the west edge at
mid-height, egress pins on the east edge at mid-height, and clock, reset and scan pins on the south
edge.

Power grid
----------

M1 and M2 carry the rails. M5 and M6 straps run over the cells, M5 also over the macros' M4 pins,
and M7 straps join them to the chip grid's M8 and M9 straps. Signals stay on M2 to M7. The limit
for static IR drop is 3% per rail, with each macro at 2 mW or more when active. The SRAM's Liberty
view gives about 2.8 mW at 1 GHz (1.345 pJ a clock edge and 129 uW of leakage), and sign-off takes
each SRAM at that power.

We assume this of the chip grid:

- M8 and M9 straps 1.6 um wide, one of each rail every 50 um, VSS at 13.58 um and VDD at 38.58 um
  from the block's origin in both directions.
- Bumps of each rail on a 50 um pitch, the VDD array staggered 25 um from the VSS one in both
  directions, each bump on the crossing of its rail's M8 and M9 straps.
- A bump pad 16 um square, which fits the 35 um between neighbouring bumps of the two rails. For IR
  drop the pad feeds the M9 strap at points 2 um apart along the 16 um under it.

Timing
------

The constraints are in ps and fF, with 5% derates on cells and nets, 10% on the SRAMs (which have a
typical view only), 30 ps setup and 8 ps hold uncertainty. Hold is checked at TT and FF as well as
SS. The flow repairs hold with a 12 ps margin at global route. On the routed database the hold ECO
aims at 10 ps: it swaps the LVT and SLVT cells of each path below that to their RVT twins, which moves
no wire, wherever the setup path through the cell keeps 40 ps, and then puts a buffer in front of
each endpoint still below 10 ps whose setup keeps 40 ps. The buffers' nets are routed with every
other net held as it was, patches included.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Path
     - Plan
   * - weight read
     - SRAM clock early, about 240 ps clock to output, 3:1 multiplexer and isolation AND straight
       into the weight register
   * - multiply and sum
     - Booth partial products and a carry-save tree over two stages, one carry-propagate adder
   * - INT32 accumulate
     - a single cycle fed from a register
   * - softmax
     - table exponential, running sum, iterative reciprocal, each a stage
   * - reciprocal square root
     - table seed and one Newton step, pipelined
   * - clock-gate enables
     - from flops, gates placed next to their groups
   * - ports
     - registered on both sides, no path from an input port to an output port

Synthesis maps to LVT and RVT, and repair may use SLVT, which must stay at or below 28% of the
cells.

Power
-----

Power is read at TT with testbench activity on the final netlist, at full load (cells back to back),
half load (cells at half that rate) and idle. Idle standard-cell power must be at most 15% of full
load and half load at most 60%.

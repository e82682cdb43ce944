Buckram-KPD integration
=======================

Buckram-KPD is placed on the chip as one flat ASAP7 hard macro with nine fakeram7_256x256 SRAMs
inside, clocked at 1.0 GHz at the SS corner. Its outline, fixed at RTL freeze, is 239.760 x 199.800 um.
Run 10 is the source of every measured figure below: the RTL with the configuration parser's
repair, laid out from synthesis on that outline, with the hold ECO's 18 threshold swaps and two hold
buffers, whose nets alone were routed again. The NPU's features arrive on the west edge, keypoint records leave for
the DSP on the east edge, and clock, reset and scan come in on the south edge. The north edge has no
pins.

Signals are routed on M2 to M7 only. M8 and M9 inside the outline carry straps of the chip's power
grid, which the block draws itself and uses as its supply pins. Figures name the run that made
them.

Pins
----

Stream pins lie on M4 in the band between the north and south SRAM rows, 2 um clear of the macros.
On the frozen outline that band runs from about y = 87 um to y = 113 um. The south pins lie on M5 in the
widest stretch of the south edge that no south-row SRAM covers, which is the stretch below column
2's free slot, between the south SRAMs of columns 1 and 3. The placer chooses each pin's position
inside its band, so the coordinates are read from the final DEF of the run that is delivered.

.. list-table::
   :header-rows: 1
   :widths: 20 42 8 8 8 14

   * - Group
     - Ports
     - Count
     - Edge
     - Layer
     - Direction
   * - NPU stream
     - ``s_axis_tdata[127:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser[1:0]``
     - 132
     - west
     - M4
     - in
   * - NPU ready
     - ``s_axis_tready``
     - 1
     - west
     - M4
     - out
   * - DSP stream
     - ``m_axis_tdata[127:0]``, ``m_axis_tvalid``, ``m_axis_tlast``
     - 130
     - east
     - M4
     - out
   * - DSP ready
     - ``m_axis_tready``
     - 1
     - east
     - M4
     - in
   * - clock and reset
     - ``clk``, ``rst_n``
     - 2
     - south
     - M5
     - in
   * - scan control and inputs
     - ``scan_en``, ``scan_in[7:0]``
     - 9
     - south
     - M5
     - in
   * - scan outputs
     - ``scan_out[7:0]``
     - 8
     - south
     - M5
     - out
   * - supplies
     - ``VDD``, ``VSS``
     - straps
     - whole block
     - M9
     -

There are 283 signal pins. What each port does is in the Buckram-KPD interface document, section
Ports.

Port timing
-----------

Ports are registered on both sides, and no path runs from an input port to an output port. The
budgets below are the delays outside the block. An input delay is the time from the clock edge to the
signal at our pin, and the block keeps the rest of the period. An output delay is the time that the
chip needs from our pin to its own capturing flop.

Both count from the block's mean register clock arrival, not from the edge at ``clk``. At every
corner the constraints take as the reference of each port delay the register whose clock arrival is
nearest the mean of all registers (before the clock tree, the ideal edge). Hold is checked with 0 ps
outside on both sides. The clock carries 30 ps setup and 8 ps hold uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 12 18

   * - Ports
     - Func max (ps)
     - Func min (ps)
     - Shift max (ps)
     - Shift min (ps)
     - Load
   * - west inputs (``s_axis_tdata``, ``tvalid``, ``tlast``, ``tuser``)
     - 450
     - 0
     - 4,000
     - 0
     -
   * - west output (``s_axis_tready``)
     - 450
     - 0
     - 4,000
     - 0
     - 5 fF
   * - east input (``m_axis_tready``)
     - 500
     - 0
     - 4,000
     - 0
     -
   * - east outputs (``m_axis_tdata``, ``tvalid``, ``tlast``)
     - 500
     - 0
     - 4,000
     - 0
     - 10 fF
   * - south inputs (``scan_en``, ``scan_in``)
     - 500
     - 0
     - 4,000
     - 0
     -
   * - south outputs (``scan_out``)
     - 500
     - 0
     - 4,000
     - 0
     - 5 fF

The period is 1,000 ps in func mode and 10,000 ps in shift mode. Every input is driven by a
BUFx4_ASAP7_75t_R, ``clk`` included. The west budget is the smaller because the NPU sits next to the
west edge, while the east budget allows for the DSP across the die. ``scan_en`` is held at 0 in func
mode and at 1 in shift mode, so its own timing is given under Scan.

``rst_n`` has no port budget. Its input delay of 500 ps in func mode (4,000 ps in shift) counts from
the edge at the ``clk`` pin without latency, and a maximum delay of 1,000 ps (10,000 ps in shift),
which ignores clock latency, bounds the path to the synchronizer. It has no hold check.

Clock
-----

The tree runs from the ``clk`` pin through a coarse clock gate for each unit and fine gates below it,
in BUFx12 and BUFx8 LVT buffers. To the chip, ``clk`` is one sink whose insertion delay is the
registers' mean arrival. Run 10's final views (RTL of commit ``950fcc7``, flow of ``ee2f346``,
extracted) give the following.

=========== ========= ========= ========= ========== ==========
Corner      Minimum   Mean      Maximum   Skew       SRAM mean
=========== ========= ========= ========= ========== ==========
SS          483.2 ps  508.6 ps  546.3 ps  63.1 ps    379.2 ps
TT          349.9 ps  370.1 ps  402.3 ps  52.5 ps    276.5 ps
FF          275.9 ps  293.2 ps  321.3 ps  45.4 ps    219.2 ps
=========== ========= ========= ========= ========== ==========

The first four columns are the 13,338 register clock pins and the last is the mean of the nine SRAM
clock pins, which lead the registers by 74.0 ps at FF so that their inputs meet the SRAMs' 50 ps hold.
Because the port budgets count from the register mean, the chip's flops at our ports must be clocked
at that mean. The chip's tree must therefore deliver ``clk`` to our pin ahead of its own sinks by the
mean of each corner, 508.6 ps at SS, 370.1 ps at TT and 293.2 ps at FF in run 10.

Sign-off's clock check passes on run 10. The worst clock-pin slew at TT is 30.8 ps by sign-off and
44.1 ps, at a clock gate of the ingress, in the flow's report, against sign-off's 60 ps.

Reset
-----

``rst_n`` is active low and may be asserted at any time without regard to ``clk``. It enters only a
two-stage synchronizer of plain flops (no asynchronous clear), and every other flop resets
synchronously or not at all. The clock must therefore run for a reset to take effect, and the stream
handshakes change only after a clock edge, also when the chip resets the block alone. The
synchronizer's output holds ``s_axis_tready`` and ``m_axis_tvalid`` low. The edges, as the Buckram-KPD
interface document gives them in section Reset:

=========== ================================================================================
Edge        What happens
=========== ================================================================================
A0          ``rst_n`` first sampled low
A1 on       ``s_axis_tready`` and ``m_axis_tvalid`` low
A2 on       no transfer completes on either stream while the reset lasts
B0          ``rst_n`` first sampled high
B2          ``s_axis_tready`` can rise after this edge
B3          earliest edge at which the first west beat is accepted
=========== ================================================================================

A reset of the block alone clears every queue, every frame in flight and the settings (frame size,
threshold, scale selection and weights-valid flag) to their defaults. The SRAM contents, the weights
and all three scale sets included, survive it.

On the east side, a record that the reset cuts is not completed, so the DSP can be left with up to
four beats and no ``tlast``. The first record after the reset is the reset record (sequence number 0,
count 0, flag 5 alone), and the DSP resynchronizes on it. Frames are then numbered from 0 again.

On the west side a cell in progress is lost. The ingress drops feature beats until a beat with
``s_axis_tuser = 2'b10`` and configuration data beats until a header. The rest of a packet cut by the
reset therefore arrives as data beats outside a packet, which are dropped and set the configuration
error flag (flag 3) of the next frame.

The testbench holds ``rst_n`` low for 6 to 13 edges, and a shorter reset is not verified. We ask for
at least six ``clk`` edges with ``rst_n`` low. On run 10's final netlist the four-state run found no
unknown ``s_axis_tready``, ``m_axis_tvalid`` or ``m_axis_tlast`` in the 398 edges after reset.

Configuration after reset
-------------------------

After a reset the block runs with a frame of 80 x 60 cells, a threshold of 4, and a scale of 1 and a
shift of 0 on every channel until a complete scale packet arrives. The weights in the SRAMs survive,
but the weights-valid flag (trailer flag 4) stays clear until a weight packet of exactly 1,032 data
beats ends. A reset inside a weight packet leaves a mixed weight set, in which the data beats
written in pairs before the reset are new and the rest, an odd last beat included, are old. Only a
new weight packet mends it. The NPU should therefore send weights and scales after every reset.

Every packet is a header beat (``s_axis_tuser = 2'b11``, type in byte 0) and its data beats
(``2'b01``), with ``tlast`` on the last beat of the packet. The layouts are in the interface
document, section Configuration packets.

========= ============ ================ ===================================================
Type      Packet       Header + data    Note
========= ============ ================ ===================================================
``8'h04`` weights      1 + 1,032        ``s_axis_tready`` can stay low for up to two cell
                                        times after the header
``8'h03`` scales       1 + 33           only exactly 33 data beats make the set current
``8'h01`` frame size   1                width 2 to 80, height 2 to 60 cells
``8'h02`` threshold    1                the score a point must exceed
========= ============ ================ ===================================================

The sequence after a reset:

#. Release ``rst_n`` and wait for ``s_axis_tready``, which accepts a beat at B3 at the earliest.
#. Send the weight, scale, frame size and threshold packets, in any order and all before the
   frame's first beat. Frame size and threshold can be left out where the defaults serve.
#. Start the frame with a feature beat with ``s_axis_tuser = 2'b10``, then send cells of exactly
   eight beats, ``tlast`` on the eighth.
#. On the east side, take the reset record first, then frame 0's points and its trailer. The
   trailer should show flag 4 set and flag 3 clear.

A frame uses the settings of the packets that ended before its first beat was accepted, and keeps
them to its trailer. Weight packets belong between frames. One that arrives inside an open frame is
written after the cells ahead of it are computed and sets that frame's flag 2, as does a weight
packet that is still open when a frame starts. A scale header waits while the next frame and the two
frames in flight hold all three scale sets.

Scan
----

Every flop except the two synchronizer stages is an SDFH scan flop on one of eight chains, from
``scan_in[i]`` to ``scan_out[i]`` on the south edge. With ``scan_en`` high every flop shifts, every
clock gate is enabled, and the SRAM wrapper holds ``ce_in`` low, so shift neither reads nor writes
the SRAMs. ``scan_en`` must be low in functional mode.

========= =======
Chain     Flops
========= =======
0 to 7    1,667
========= =======

The lengths are those of run 10. The stitching splits the scan flops by position into eight strips
from west to east, and the first ``total mod 8`` chains take one flop more. Run 10 has 13,338 flops,
of which 13,336 are scan flops, so every chain has 1,667. Run 10's scan check reported eight chains
of 1,667 flops that shift, all of them inverting. Each chain climbs the west half of its strip and comes
back down the east half. After the clock tree each chain keeps its flops and its ends, and its
interior is reordered so that flops on one clock leaf follow each other.

SDFH has only an inverting output, so whether a chain inverts, and the polarity of a captured bit at
``scan_out``, depend on the chain's order. Neither the order nor the polarities are kept in the
repository. ``make scan-check`` traces them from the final netlist, prints each chain's length and
whether it inverts, and writes the order one flop a line.

Shift runs at 100 MHz, the 10,000 ps period of shift mode. ``scan_in`` has an input delay of up to
4,000 ps and ``scan_out`` an output delay of 4,000 ps, both counted from the mean register arrival,
with 0 ps minimum. A full load takes 1,667 shift cycles, 16.67 us at 100 MHz.

Sign-off holds ``scan_en`` constant in each mode and does not time its changes. The flow times them
instead, as paths of ten 1 ns cycles (one 100 MHz period) from an input delay of 500 ps after the
mean arrival, with hold on the launching edge and 0 ps minimum. The chip must switch ``scan_en`` only
while the clock runs at the 10 ns test period, and it must settle within that period.

The capture edge runs the block from the shifted state with the SRAMs enabled, so it can write SRAM
words. On run 5's final netlist the scan check saw no word change during shift and 3 of 2,304 known
words change after capture, and run 10's saw no word change during shift or after capture. After a scan test the block needs a reset, and weights and scales must
be loaded again.

Power grid and IR drop
----------------------

The block draws the rails on M1 and M2, straps on M5 and M6 over the cells (M5 also over the SRAMs'
M4 supply pins), and straps on M7 that join them to the chip grid's M8 and M9 straps. The M9 straps
are the block's supply pins.

=========== =========== ========== =============== ========== ============
Layer       Direction   Width      VDD to VSS gap  Pitch      Offset
=========== =========== ========== =============== ========== ============
M7          vertical    0.544 um   4.856 um        10.8 um    2.0 um
M8          horizontal  1.6 um     23.4 um         50.0 um    12.5 um
M9          vertical    1.6 um     23.4 um         50.0 um    12.5 um
=========== =========== ========== =============== ========== ============

The pitch is that of one rail, so VDD and VSS straps alternate 25 um apart on M8 and on M9. Offsets
count from the core's lower-left corner, which lies 1.08 um (four rows) inside the die. The M8 and
M9 straps run to the die edge.

The block assumes the chip's bump array above it. VDD and VSS bumps stand each every 50 um, and the
VSS array is offset by 25 um in x and in y from the VDD array. Each bump sits on the crossing of its
rail's M8 and M9 straps, and each is a 16 um pad, which fits the 35 um between neighbouring bumps of
the two rails. For IR drop the pad feeds the M9 strap of its rail at nine points 2 um apart along the
16 um of strap under it. The chip must place the block so that its bumps land on these sites. On the
frozen outline the sign-off configuration gives 20 bumps a rail, at ``k`` = 0 to 4 and ``j`` = 0 to 3
(``scripts/feed_points.py`` writes the points):

======= =================== ===================
Rail    x (um)              y (um)
======= =================== ===================
VDD     38.58 + 50 ``k``    38.58 + 50 ``j``
VSS     13.58 + 50 ``k``    13.58 + 50 ``j``
======= =================== ===================

The budget is a static drop of 3% per rail, 21 mV of the 0.7 V supply, at TT and at the power of
sign-off's workload. Each SRAM is taken at its power under that workload, 2.75 to 3.04 mW on run 10,
which covers the 2 mW that the specification plans for each macro. Run 10 drops 1.63% on VDD
(11.4 mV) and 1.56% on VSS (10.9 mV), with the worst points in the head channel beside the west
weight SRAMs. On this grid most of the drop builds up in the M6 and M7 straps between the pads, and
little in the M9 strap under them. This is the block's own drop, and the chip's grid above M9 adds its share.

Power
-----

The fakeram7_256x256 Liberty charges 1.345 pJ at every edge of the SRAM's clock, rising and falling,
whether or not the macro is enabled, and 128.9 uW of leakage. At 1 GHz that is about 2.8 mW a macro
and about 25 mW for the nine. The specification takes each SRAM at 2 mW for IR drop, so the Liberty
figure is the larger.

Run 10's sign-off power under sign-off's workload is 40.7 mW, of which 25.4 mW are the SRAMs. The
project's own power reports (``views/power``) read the standard cells at TT as 15.30 mW at full load
(clock network 4.29, sequential 4.13, combinational 6.88 mW), 8.26 mW at half load and 0.51 mW idle.
The SRAMs read 25.4 mW at full load and 11.9 mW idle there, 11.3 mW of it in the four descriptor
SRAMs, which are on the root clock. The idle and half-load limits apply to the standard cells.

Limits and open items
---------------------

Run 10's final views are signed off: ``signoff`` ended in SIGNOFF PASS with nothing on the pending
list. Setup is the thin margin:

* Setup has 4.0 ps to spare at SS, by sign-off on run 10, on the path from ``m_axis_tready`` into the
  egress's output registers. Hold has 10.0 ps at FF; the hold ECO widened it from 4.9 ps with a
  10 ps target.
* Port registers lie within 18.8 ps of the mean arrival at SS, against 50 ps.

Limits that stay:

* The SRAMs have a typical view only, and their delays carry a 10% derate each way.
* The kit has no antenna rules, so antenna is not checked on the block or at its pins.
* A scan capture can change SRAM words (3 words on run 5, run 8 and run 9, none on run 10).
* Equivalence of 4 of 42,773 compare points rests on 20,000 random cycles.
* The chain orders, their polarities and the exact pin coordinates are not in the repository. They
  come from the final netlist (``make scan-check``) and the final DEF of each run.
* A change of cells between the kit's threshold flavors moves no wire. An ECO that adds cells routes
  only their nets, with every other net held as special wires, and copies the new wires into the
  routed database: on runs 9 and 10 two hold buffers' four nets routed in one to two minutes and every
  other net kept its wire (run records 14 and 15). The held wires cannot move, so an ECO in a full region may not
  find room; with every net loaded instead, this OpenROAD's router took 35 to 37 minutes a pass on
  this block (run record 12).

Buckram-KPD interface
=====================

The block takes backbone features for one camera frame at a time on its west stream and sends
keypoint records on its east stream. Both streams are AXI4-Stream, synchronous to ``clk``. A
transfer happens at a rising edge of ``clk`` where ``tvalid`` and ``tready`` are both high.

Ports
-----

=================== ===== ===== ======= ==================================================
Port                Dir   Width Edge    Use
=================== ===== ===== ======= ==================================================
``clk``             in    1     south   core clock, 1.0 GHz
``rst_n``           in    1     south   reset, active low, synchronized inside
``s_axis_tdata``    in    128   west    features and configuration from the NPU
``s_axis_tvalid``   in    1     west
``s_axis_tlast``    in    1     west    last beat of a cell or a configuration packet
``s_axis_tuser``    in    2     west    beat kind, see below
``s_axis_tready``   out   1     west
``m_axis_tdata``    out   128   east    point and trailer records to the DSP
``m_axis_tvalid``   out   1     east
``m_axis_tlast``    out   1     east    fifth beat of every record
``m_axis_tready``   in    1     east
``scan_en``         in    1     south   scan shift enable, low in functional mode
``scan_in``         in    8     south   scan chain inputs
``scan_out``        out   8     south   scan chain outputs
=================== ===== ===== ======= ==================================================

Every output is driven from a flop, and no combinational path runs from an input port to an
output port. ``scan_en`` must be low in functional mode.

Beat kinds
----------

Each west beat is classified by its own ``s_axis_tuser``.

=============== ============================================================
``tuser``       Beat
=============== ============================================================
``2'b00``       feature beat
``2'b10``       feature beat that starts a frame
``2'b11``       configuration header, starts a packet
``2'b01``       configuration data
=============== ============================================================

Cells and frames
----------------

A frame is ``width`` x ``height`` cells of 8 x 8 pixels, sent in raster order (row 0 from
column 0 to ``width`` - 1, then row 1, and so on). A cell is exactly eight feature beats with
``tlast`` on the eighth. Beat ``b`` holds input channels ``16b`` to ``16b + 15``, and byte ``j``
(bits ``8j + 7`` to ``8j``) is channel ``16b + j`` as a two's complement INT8 value. The first
beat of a frame's first cell has ``tuser = 2'b10``.

A frame is closed when its last cell has been received. It is closed early in two cases, and
the trailer flags say which:

* A beat with ``tuser = 2'b10`` always starts a new frame. An open frame is closed at the last
  complete cell before it, and a cell in progress is dropped (flag 0), also when the beat follows
  the eighth beat of a cell without ``tlast``.
* A cell whose ``tlast`` comes before its eighth beat, or is missing on it, is dropped when the
  fault is seen (at the short ``tlast``, or at the ninth beat). The frame is closed at the last
  complete cell before it (flag 1).

After a reset, after a frame is closed early by a bad cell, and after a frame is complete,
feature beats are dropped until the next beat with ``tuser = 2'b10``. Dropped feature beats are
accepted like any other feature beat, so they can wait up to a cell time while both cell buffers
are full.

Configuration packets
---------------------

A packet starts with a header beat (``tuser = 2'b11``) and ends at the beat with ``tlast``. Byte 0
of the header holds the packet type.

========= ============ ======================================================== ========== ========
Type      Name         Contents                                                 Data beats Default
========= ============ ======================================================== ========== ========
``8'h01`` frame size   header bits 15:8 width in cells (2 to 80), bits 23:16     0          80 x 60
                       height in cells (2 to 60)
``8'h02`` threshold    header bits 15:8, the score a point must exceed           0          4
``8'h03`` scales       per-channel requantization scale and shift                33         see below
``8'h04`` weights      head weights, INT8                                        1,032      none
========= ============ ======================================================== ========== ========

Header bits that the table does not list are ignored.

Settings apply from the next frame: a frame uses the frame size, threshold and scales of the
packets that ended before its first beat was accepted. A frame in flight keeps its own settings
to its trailer, however many packets follow it.

A header beat always starts a new packet, so a packet still open is cut. A data beat outside a
packet is dropped. An error in a packet sets the configuration error flag (flag 3) of the next
frame to start. The errors are:

* an unknown type (the packet is dropped),
* a frame size out of range (both values are kept as they were),
* a wrong packet length (data beats beyond the stated count are dropped, and a packet cut by a
  header or by an early ``tlast`` is short),
* a data beat outside a packet.

The data beats of a packet of unknown type are dropped up to its ``tlast`` and set no further
error. Frame size and threshold values take effect at the header, also for a frame whose first beat
comes before the packet's ``tlast``, so an extra data beat after them only sets the error flag.
Feature beats do not end an open packet, and do not count as its data beats. A reset clears a
pending error. The rest of a packet cut by a reset then arrives as data beats outside a packet,
which set the error again.

Scales
~~~~~~

Each of the 129 output channels ``c`` has a 16-bit unsigned ``scale`` and a 5-bit ``shift``
(see Specification, Requantization). Data beat ``b`` (0 to 32) holds four channels. With
``m = b / 11`` and ``j = b mod 11``, bits ``32t + 15`` to ``32t`` are the scale and bits
``32t + 20`` to ``32t + 16`` the shift of channel ``43m + 4j + t`` for ``t`` = 0 to 3. The
fourth field of beats 10, 21 and 32 is ignored. Other bits are ignored.

The block holds three scale sets. A packet writes a set that neither the next frame nor a frame
in flight uses, and the words are written as the beats arrive. Only a packet of exactly 33 data
beats makes that set the one for the next frame. After a reset, and until a complete scale
packet has been received, frames use a scale of 1 and a shift of 0 on every channel.

Weights
~~~~~~~

Data beat ``b`` (0 to 1,031) holds weights for output channel ``c = b / 8``. Byte ``j`` of the
beat is the weight from input channel ``16 (b mod 8) + j``, INT8. Channels 0 to 64 are the
heatmap logits (64 is the dustbin) and channels 65 to 128 the 64 descriptor channels.

A weight packet is written only after every cell received before its header has been computed,
so ``s_axis_tready`` stays low for up to two cell times after the header, and at ``W`` = 48 longer
after a frame closed early inside a row, while the head array waits for storage that the closed
frame still holds. Cells received after
the packet use the new weights. Two data beats make one word, written when the second arrives, so
the last beat of a packet cut after an odd number of data beats is not written.

Weight packets belong between frames. A weight packet inside an open frame is handled the same way
and sets the frame's flag 2. A frame that starts while a weight packet is open also gets flag 2,
and a cell received while a weight packet is open is computed with the words written before it. The
weights-valid flag (flag 4) is cleared by a reset and by a weights header, and set when a weight
packet ends with exactly 1,032 data beats. A trailer reports the flag as it stood when its frame
was closed.

Records
-------

Every record is five beats, with ``tlast`` on the fifth. Bits not listed are 0.

Point record, beat 0:

============ ================================================
Bits         Field
============ ================================================
7:0          ``8'h01``
15:8         score, 0 to 255
31:16        x, pixel column from 0
47:32        y, pixel row from 0
63:48        frame sequence number
============ ================================================

Beats 1 to 4 of a point record hold its descriptor. Byte ``j`` of beat ``1 + q`` is channel
``16q + j`` of the INT8 descriptor.

Trailer record, beat 0 (beats 1 to 4 are 0):

============ ================================================
Bits         Field
============ ================================================
7:0          ``8'h02``
15:8         flags
31:16        number of point records of the frame
63:48        frame sequence number
============ ================================================

==== =====================================================================
Flag Meaning
==== =====================================================================
0    the frame was closed early by a beat that starts a frame
1    the frame was closed early by a cell of the wrong length
2    a weight packet arrived while the frame was open
3    a configuration packet that applies to this frame had an error
4    weights valid when the frame was closed
5    reset record, the first record after a reset
==== =====================================================================

Frames are numbered from 0 after a reset, modulo 65,536. The reset record is a trailer record
(byte 0 = ``8'h02``) with sequence number 0, count 0 and only flag 5 set.

Order of records
----------------

Records leave frame by frame, and within a frame band by band (band ``r`` is pixel rows ``8r``
to ``8r + 7``). The points of a band leave in descending score, ties broken by ascending ``y``
and then ascending ``x``. A frame's trailer follows its last band, also for a frame without
points. At most eight points of a band are sent.

A frame closed early sends band ``r`` only if cell row ``r + 1`` was received complete. The
other bands are dropped, and the trailer follows.

Latency
-------

With ``m_axis_tready`` held high, the first beat of a band's first record leaves at most 2,048
cycles after the last beat of the next cell row was accepted, or after the frame's last beat for
the frame's last band. Each band that a frame closed early sends counts from the last beat of its
next cell row, not from the beat that closed the frame.

Back-pressure
-------------

Nothing is dropped or overwritten when the DSP stalls. The block holds two selected bands ahead
of the sampler, then stops the head array at the next cell whose score or descriptor storage is
still in use, and then holds ``s_axis_tready`` low. The head array also stops at such a cell, with
the DSP ready, after a frame closed early inside its last row: the next frame's first cells take
that frame's score and descriptor storage, and wait until its last band has been sampled.
``s_axis_tready`` also falls while:

* a weight header waits for the head array to finish its cells,
* a scale header waits while the next frame and the two frames in flight hold all three scale
  sets,
* a beat that starts a frame waits while two earlier frames are still in flight (the second
  earlier one has not sent its trailer).

A waiting weight header, scale header or frame start is accepted together with the beat after it
before ``s_axis_tready`` falls. None of these waits depends on further input, so the block cannot
deadlock on its own.

Reset
-----

``rst_n`` passes through two flops, so the block sees a change at the second rising edge after
it is sampled. With ``rst_n`` first sampled low at edge A0, ``s_axis_tready`` and
``m_axis_tvalid`` are low from edge A1 on, and no transfer completes at A2 or later while the
reset lasts. With ``rst_n`` first sampled high at edge B0, ``s_axis_tready`` can rise after edge
B2, so the first beat is accepted at edge B3 at the earliest.

A reset clears every queue, every frame in flight and the settings (frame size, threshold, scale
selection and weights-valid flag) to their defaults. The SRAM contents, the weights and all three
scale sets included, survive it. The first record after a reset is the reset record, and a record
that was cut by the reset is not completed. After a reset the ingress drops feature beats until a
beat that starts a frame, and configuration data beats until a header.

Scan
----

With ``scan_en`` high every flop but the two reset synchronizer stages shifts from ``scan_in[i]``
to ``scan_out[i]`` on eight chains, and the SRAMs are neither read nor written. The chains invert
between some flops, so the value seen at ``scan_out`` depends on the chain's order. The chain
lengths and orders are listed with the netlist.

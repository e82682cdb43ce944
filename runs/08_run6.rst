Run 6: the first pass on the frozen outline
=============================================

Run 6 is the whole flow on the 239.760 x 199.800 um die fixed at RTL freeze, with the hold margins
raised after run 5, the SRAM clock aimed earlier and the IR feed points moved to bump pads. Synthesis
took 4 minutes and gave the same netlist as before (RTL of ``e45c459``). Every stage ran on this
machine with 10 to 14 threads.

Upright north SRAMs (run 6a, stopped after the tree)
-----------------------------------------------------

The first placement kept the north row upright, as in run 5. Repair after placement met setup with
31.7 ps to spare. The tree (commit ``f9635c6``, SRAM target 70 ps ahead of the registers at FF)
missed the target on the north SRAMs::

    cts: u_select.u_score_sram_0.u_macro clock at 264.6 ps at ff, target 231.3 ps
    cts: u_head_array.u_weight_sram_0.u_macro clock at 246.4 ps at ff, target 231.3 ps
    clk    srams      ff          9    231.9    240.7    263.5     31.6
    clk    offset     ff     SRAMs ahead of the registers' mean by 61.1 ps

The clock path to the north score SRAM shows why. Its clock gate sits at the stream band
(87, 55 um), and the SRAM's clock pin lies at the top of its pin edge, at y = 198 um, so the tap chain
needs five buffers of about 19 ps each::

    sram_clock_buffer_24   (111.9, 198.4)  261.5 ps at ff
    sram_clock_buffer_28   ( 93.3,  84.8)  178.4 ps
    delaybuf_89_clk        ( 88.6,  56.2)  159.1 ps
    u_select.u_clock_gate  ( 87.1,  55.1)  139.8 ps

The clock, address and control pins of fakeram7_256x256 are at one end of the pin edge (y = 74 to
84 um in the R0 view). The fix is in the floorplan, not the tree: the north row is now mirrored top to
bottom (MX and R180), so both rows turn those pins to the band, and a mirrored macro moves half an M4
track (0.024 um) to keep its pins on the track grid.

Mirrored north SRAMs (run 6)
----------------------------

Repair after placement found 27 failing endpoints and ended at +2.5 ps (ideal clocks), against +31.7
with the upright row. The standard-cell area before the tree is 10,723 um2 (49.1% of the macro-free
core). The first tree with the mirrored row, still aimed at 70 ps, landed every SRAM within 10 ps of
its target and reached 66.6 ps at FF, but the repair that follows the tree took 5.6 ps of it. The
target is now 80 ps (commit ``6db1ca3``)::

    clk    srams      ff          9    230.0    232.4    235.8      5.9
    clk    offset     ff     SRAMs ahead of the registers' mean by 74.3 ps

.. list-table:: Run 6 by stage (SS setup with derates and uncertainty, hold worst over TT and FF)
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Hold buffers
     - SRAM offset at FF (ps)
   * - placement
     - 937 + 138
     - +2.5 (ideal clocks)
     -
     -
     -
   * - clock tree
     - 1,057
     - -2.3
     - +9.0 (FF)
     - 3,860
     - 74.3
   * - global route, before repair
     -
     - -37.6
     - -3.3 (FF)
     -
     -
   * - global route, after repair
     - 1,037
     - +4.8
     - +9.5 (FF)
     - 530 more
     - 78.3

Global route (commit ``f9635c6``) ends with no overflow, 710,373 um of wire and M2 at 50% of what is
offered to it::

    M2              360575        181349           50.29%             0 /  0 /  0
    M3              647908        293598           45.31%             0 /  0 /  0
    M4              605291        226117           37.36%             0 /  0 /  0
    M5              858535        168928           19.68%             0 /  0 /  0
    M6              884985         58405            6.60%             0 /  0 /  0
    M7              897223         68399            7.62%             0 /  0 /  0

The worst setup paths at global route start at ``s_axis_tvalid`` (+4.8 ps into the ingress slot
strobes), and the worst hold paths at FF end at the ingress skid registers from the west data pins
(+9.5 ps). The first router run stopped at once on ``-bottom_routing_layer``, which this OpenROAD no
longer takes (DRT-0509), and ran again without it (commit ``83654c5``).

Detailed route
--------------

The router ran on 14 threads with no other heavy job. Pin access took 5.5 minutes for 453 unique
instance patterns, then the passes went as follows (run 5's in brackets)::

    pass  kind            time             markers after
    0     full            40.9 (43) min    21,358 (21,953)
    1     full            58.1 (61) min     2,586  (3,026)
    2     full            38.4 (45) min     1,730  (1,893)
    3     markers         17.7 (27) min        20     (72)
    4     guide tiles      1.9  (5) min         6      (6)
    5     guide tiles      2.0  (3) min         6      (6)

The memory peaked at 32.3 GB in pass 1. The three full passes are 80% of the time, and pass 1 costs
most, so the time goes into routing everything three times rather than into a few stubborn markers.
``scripts/drt_markers.tcl`` sorts each pass's markers by place (the 4 um band in front of each SRAM's
pin edge, the stream band between the macro rows, over a macro, and the channels)::

    place           after pass 1   after pass 2
    channels            1,450          818
    stream band           966          834
    SRAM pin bands        170           78

The stream band holds a third of the free core but half of the markers left after pass 2, and the
densest 10 um tiles after pass 2 lie at its west end (x = 20 to 50 um, y = 80 to 100 um), where the
128 west data pins enter and the ingress slot registers sit, and in the south pin stretch below
column 2's free slot (x = 60 to 80 um, y = 0 to 20 um). Most markers are end-of-line keep-outs and
spacing on M2 and M3, where the cells' pins are reached. Of the marker reports' named nets, the ingress
has the most (149 after pass 2), then the head array (85) and the softmax (83). The SRAM pin bands,
which were the first suspect, hold few. The six markers left after pass 3 are spacing and a short
between signal wires and the M2 rails or M3 stubs of the supplies, three of them on one ingress slot
clock net in the stream band.

ECO
---

Extracted, the routed database met setup with 1.6 ps to spare at SS, so the swap session changed no
cell. One endpoint lay under the hold ECO's 3 ps margin, at FF::

    scan_in[7] -> hold9778 (BUFx2 RVT) -> input8798 (BUFx2 RVT) -> hold9779 (BUFx2 RVT)
      -> u_descriptor.u_sampler.corner[775]/SI                       +2.2 ps at FF

The next endpoint had 6.7 ps. The hold ECO stage (``eco_hold.tcl``, commit ``10d2227``) put one buffer
in front of the flop, destroyed the one split wire and left two nets to route, as intended. The router
then read guides for all 770,673 pieces of every net, did track assignment for all 344,387 vertical
wires, and ripped up and routed every worker again: 607 markers by 30% of its first pass, which took
11.6 minutes to reach 40% (as slow as the full route's first pass). So this OpenROAD routes the whole
block again after a one-buffer change, as in run 5's first ECO, and an ECO that adds cells costs a
full detailed route here. The stage was stopped, and its guard against lost wires did not fire,
because the wires were not lost: the router takes every net with a guide as one to route.

The same endpoint cannot be mended by a threshold swap, because the three buffers on its path are RVT
already, the slowest flavour. The swap session now also tries that (``eco.tcl``, slower flavours on
hold paths where setup keeps 20 ps) and found nothing to move. The final views therefore come from
the swap stage, with this path at +2.2 ps in the flow.

Final views
-----------

``final.tcl`` wrote the views from the swap stage's database (commit ``dce8cc3``), with the
extraction after the database, DEF and netlist. The flow's own timing on them::

    setup_wns_ss_ps 1.6          (m_axis_tready to u_egress.m_axis_tdata[72])
    hold_wns_ss_ps 18.5
    hold_wns_tt_ps 11.8
    hold_wns_ff_ps 2.2           (scan_in[7] to u_descriptor.u_sampler.corner[775]/SI)

    clk    registers  ss      13331    422.5    492.6    540.4    118.0
    clk    registers  ff      13331    250.5    288.6    318.5     67.9
    clk    srams      ff          9    212.5    216.8    220.5      8.0
    clk    offset     ff     SRAMs ahead of the registers' mean by 71.8 ps

The SRAM offset kept 71.8 ps at FF (58 needed) and grew to 125.9 ps at SS. Setup into the SRAM inputs
at SS kept 25.9 ps (``u_select.u_score_sram_0`` ``ce_in``), and hold at their inputs 27.5 ps at FF
(``runs/excerpts/run6_sram_paths.txt``). The floorplan check on the final database reads 53.8%
utilization (11,735 um2 of cells over 21,822 um2), within the 53% target's 2 points. Excerpts:
``run6_final_setup_ss.txt``, ``run6_final_hold_ff.txt``, ``run6_congestion_clock.txt``.

Setup margin is thin (1.6 ps), and it sits on the east port path from ``m_axis_tready`` into the
output registers, not on the softmax path that led run 5. The register skew at SS grew to 118 ps
(422.5 to 540.4 ps), against 86 ps on run 5.

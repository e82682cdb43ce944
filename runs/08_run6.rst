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

Run 7: leaf drivers beside their registers
==========================================

Run 7 starts from run 6's placement, which is unchanged, since synthesis, floorplan, grid, scan and
placement have the same inputs (the flow's content stamps). It redoes the tree stage with two changes
that come from run 6's clock slew miss, and then the rest of the flow to the final views. Every stage
ran on this machine, the tree with 12 threads and routing with 14.

Cause
-----

Run 6's sign-off run found one register clock pin at 117.6 ps of slew at TT, against sign-off's 60 ps.
The tree builder had put ``u_descriptor.u_sampler.corner[646]`` on a leaf whose other registers lay
130 um away. The flow's own reports checked slew against Liberty's limit only, which is far larger.

A first fix (commit ``edce01f``) moved each register more than 40 um from its leaf driver to the nearest
leaf of the same clock gate. Tried at the tree stage, it took the worst clock-pin slew over the corners
from 114.5 to 63.6 ps with placement parasitics (59.0 ps at TT), which leaves no room for routing. The slowest pins were then 18
softmax registers on one leaf whose driver lay 50 um south-west of all of them::

    net clknet_1_1__leaf_u_softmax.clk_collect driver clkbuf_1_1__f_u_softmax.clk_collect (108.6, 80.2)
       u_softmax.collect_tag[9]    (113.0, 102.3)
       u_softmax.collect_tag[13]   (137.6, 109.6)
       ...
    u_softmax.collect_tag[13]$_DFF_P_/CLK    59.0 ps at tt    63.6 ps at ss

For a small gated clock the tree builder leaves the leaf buffers where the branches split, not among
the registers. The tree stage now moves each leaf driver more than 10 um from the median of its
registers to that median (commit ``06a1546``), and then moves the stray registers as before. The
median is used, not the centre, so that one stray register does not pull its leaf away from the rest.
``clock_report.tcl`` now writes the clock-pin slew at TT of every register, clock gate and SRAM at the
tree, global route and final stages.

Tree and global route
---------------------

The tree stage moved 34 leaf drivers (10 to 44 um) and 8 stray registers. Balancing ended with a
register spread of 40.6 ps at SS (39.0 ps in the trial), and the timing repair after it widened the
spread to 77.5 ps in both.

.. list-table:: Tree and global route, run 6 against run 7 (placement parasitics at the tree, global-route parasitics after)
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - worst clock-pin slew, tree, TT / SS
     - 59.0 / 63.6 ps (trial with the stray move alone)
     - 46.2 / 50.3 ps
   * - worst clock-pin slew, global route, TT / SS
     - not reported
     - 41.6 / 46.6 ps
   * - setup WNS at SS, tree / global route
     - -2.3 / +4.8 ps
     - -4.0 / +4.8 ps
   * - hold WNS at FF, tree / global route
     - +9.0 / +9.5 ps
     - +8.5 / +12.0 ps
   * - register skew at SS, global route
     - not recorded
     - 75.3 ps
   * - SRAM offset at FF, global route
     - 78.3 ps
     - 77.7 ps
   * - global-route overflow, wire
     - 0, 710,373 um
     - 0, 710,323 um

The tree stage took 12.5 minutes. Global route (10.6 minutes) ended with no overflow and the same use of each layer as run 6 (M2 50.4%,
M3 45.6%, M6 and M7 under 8%). Its repair met setup with 4.8 ps to spare and hold with 12.0 ps.

Detailed route
--------------

The router ran on 14 threads with no other heavy job beside it (a one-thread IR analysis ran for
ten minutes in pass 0). Pin access took 5.2 minutes, and the passes went as follows, with run 6's in
brackets::

    pass  kind            time             markers after
    0     full            37.9 (40.9) min  20,919 (21,358)
    1     full            51.1 (58.1) min   2,670  (2,586)
    2     full            36.5 (38.4) min   1,752  (1,730)
    3     markers         25.4 (17.7) min      64     (20)
    4     guide tiles      5.4  (1.9) min       6      (6)
    5     guide tiles      2.6  (2.0) min       3      (6)
    6     guide tiles      7.7 (14.0) min       0      (0)

Detailed routing took 2 h 47 min against run 6's 2 h 55 min, with 32.3 GB peak memory, and the
whole stage 2 h 54 min. From the start of the tree stage to the final views took 3 h 32 min. The placement
is run 6's, so the markers gather where they did. After pass 1, 1,404 lie in the channels between
the SRAM columns, 1,137 in the stream band and 128 in the SRAM pin bands. Most are end-of-line
keep-outs on M2 and spacing on M3, where the cells' pins are reached. The densest 10 um tiles are the
south pin stretch (x = 60 to 80 um, y = 0 to 20 um) and the west end of the stream band (x = 30 to
60 um, y = 90 um). No change to the router's time was tried in this run.

ECO and final views
-------------------

Extracted, the routed database missed setup by 0.6 ps at SS. The swap session moved four cells to
SLVT (``eco_swaps.txt``) and the flow then read +6.3 ps. No endpoint failed hold in the flow (FF
+2.3 ps), so the hold-ECO stage passed the database through unchanged. ``final.tcl`` wrote the views.
The worst paths are in ``run7_final_setup_ss.txt`` (``m_axis_tready`` into the egress output
registers, as in run 6) and ``run7_final_hold_ff.txt`` (one sampler register to a descriptor byte
register, +2.3 ps at FF). Clock arrivals and clock-pin slew on the final views
(``run7_final_clock.txt``)::

    clk    registers  ss      13331    448.8    494.2    540.6     91.8
    clk    registers  ff      13331    267.5    289.5    318.5     51.0
    clk    srams      ff          9    214.9    217.5    221.0      6.1
    clk    offset     ff     SRAMs ahead of the registers' mean by 72.1 ps
    clock pins 13578, worst slew at tt 34.5 ps, 0 over 60 ps

.. list-table:: Final views in the flow, run 6 against run 7 (extracted parasitics)
   :header-rows: 1

   * - Figure
     - Run 6
     - Run 7
   * - setup WNS at SS
     - +1.6 ps
     - +6.3 ps
   * - hold WNS at FF
     - +2.2 ps
     - +2.3 ps
   * - worst clock-pin slew at TT
     - 117.6 ps (sign-off)
     - 34.5 ps
   * - register skew at SS / FF
     - 118.0 / 67.9 ps
     - 91.8 / 51.0 ps
   * - SRAM offset at FF
     - 71.8 ps
     - 72.1 ps

The SRAM offset kept 72.1 ps at FF on average and 68.5 ps at the latest SRAM (58 needed, own clock
check). Setup into the SRAM inputs at SS keeps 26.8 ps (``u_select.u_score_sram_0`` ``ce_in``), hold at
their inputs 31.5 ps at FF, and the worst path out of an SRAM 397 ps at SS
(``run7_sram_paths.txt``, from ``scripts/sram_paths.tcl``).

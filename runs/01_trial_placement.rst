Run 1: trial placement of the full design
=========================================

Commit ``e6965b9``, ``make place flow-report`` with 8 threads. The netlist is the full design at a dot
width of 32 with the four-lane sampler, 69,771 cells after synthesis.

The floorplan script sized the core from the synthesized area, the exact scan growth and a 15%
allowance, and split the free width by each region's cell area::

    floorplan: cell area 9456 um2, scan growth 871, expected 11876, core 239.2 x 199.0, die 241.4 x 201.2, stream gap 31.0 um
    floorplan: head region 3100 um2 (34%), channel 24.9 um
    floorplan: score region 2901 um2 (32%), channel 23.4 um

Timing-driven global placement took 1,297 s and repair 868 s. Repair started from 941 failing endpoints
and left::

    setup_wns_ss_ps -84.2
    setup_tns_ss_ps -14885
    hold_wns_ff_ps -14.8
    utilization_pct 49.0
    vt_SL_pct 3.8

The failing endpoints by unit, from the placed database:

============================== ========= ==========
Unit                           Endpoints Worst (ps)
============================== ========= ==========
softmax                        34        -84.2
descriptor sampler             180       -79.5
head array, dot product        94        -78.5
select                         191       -77.4
requant                        3         -73.7
head array, control            4         -64.6
egress                         75        -24.9
============================== ========= ==========

Diagnosis. The worst paths are logic depth, not placement: the softmax's e x R multiply resolved in one
stage, the sampler's blend and multiply stages fed by wide selects, the first carry-save stage of the dot
product, the selection's fetch decision taken straight from the frame table, and the requantizer's 48-bit
add. The egress path starts at ``m_axis_tready`` with 440 ps left and passes four gates before the
128-flop enable tree.

Fix. The softmax product now leaves its stage as two carry-save rows, and the sampler registers each
lane's slice, operands and scaling (commit ``68186b7``). The head array, requant, select and egress paths
are restructured next. Hold misses at FF are on SRAM inputs with ideal clocks and are left to the clock
tree and hold repair.

Not checked here: clock tree, routing, parasitics from extraction.

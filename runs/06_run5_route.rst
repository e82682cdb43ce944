Run 5: detailed routing, ECO and final views
=============================================

Detailed routing ran on run 5's global-route database (commit ``2dbeeed``) with 14 threads and no
other heavy job, since it needs up to 35 GB. The stage took 13,276 s, 3 h 34 min of it in the router's
passes, and ended clean::

    pass  kind            time      violations after
    0     full            43 min    21,953
    1     full            61 min     3,026
    2     full            45 min     1,893
    3     markers         27 min        72
    4     guide tiles      5 min         6
    5     guide tiles      3 min         6
    6     stubborn tiles  29 min         0

    detail_route: 0 violations
    [INFO ANT-0002] Found 0 net violations.
    Total wire length = 571092 um.
    Total number of vias = 787934.

The six markers left after pass 4 were two M2 shorts between signal nets beside the east column's
SRAM pins (x = 206.5 um), an M4 spacing and a V3 cut spacing on a softmax clock-gate net, an M3
spacing to VSS and one recheck. The stubborn-tile pass spent 29 minutes on them and cleared them.

ECO stage
---------

``flow/scripts/eco.tcl`` reads the routed database, extracts parasitics (OpenRCX, the kit's one set of
rules, read into all three corners) and times it. Before repair::

    setup_wns_ss_ps -15.0      (one endpoint: u_ingress.present to u_head_array.times_one[6])
    hold_wns_ff_ps 2.1

The first version of the stage repaired with ``repair_timing`` inside ``global_route
-start_incremental`` and ``-end_incremental``, then ran the router again. Repair swapped one cell to a
faster threshold and put three hold buffers on paths within its 4 ps hold margin::

    [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 3 cells added, 11 nets touched, 0 wires destroyed

The router then did track assignment for every net again (341,677 vertical wires) and reported
954,192 markers halfway through its first pass, so it took the existing wires as obstacles for a
complete new route. The stage was stopped after 33 minutes. None of the eleven touched nets had a
wire left to destroy, which points at the incremental global route having replaced every net's guides.

The stage now mends setup by threshold swaps alone. A cell's LVT, RVT and SLVT masters share footprint
and pins, so ``swapMaster`` leaves every wire valid and nothing is routed again. Hold, met at +2.1 ps,
is reported and not repaired, since a hold buffer would need the router.

The swap version (``eco.tcl`` at commit ``0b143ba``, 527 s) closed the failing endpoint in one round::

    eco: round 0, 1 failing endpoints, 11 cells swapped to SLVT
    [INFO DPL-0001] Placed 92702 filler instances.
    setup_wns_ss_ps 8.3
    hold_wns_ss_ps 14.7
    hold_wns_tt_ps 12.2
    hold_wns_ff_ps 2.1
    slew_violations 0
    capacitance_violations 0
    drc_violations 0

Its first try stopped at the filler placer, which matches each gap to its neighbours' threshold and
found no RVT filler (``DPL-0050``) when offered LVT fill only; the stage now offers all three flavours.

Run 2: placement after pipelining the softmax and the sampler
=============================================================

Commit ``68186b7``, ``make place flow-report FLOW_BUILD=build/flow2`` with 8 threads. The change from
run 1 is in the RTL alone: the softmax's score multiply leaves its stage in carry-save form, and the
sampler lanes register their slice, operands and scaling (a point takes 53 cycles instead of 49).

Timing-driven global placement now ends close to the target, and repair finds only 15 failing endpoints
where run 1 had 941::

    [INFO GPL-0106] Timing-driven: worst slack -1.3718915e-11
    [INFO RSZ-0094] Found 15 endpoints with setup violations.
    worst slack max 0.1
    tns max 0.0

========================== ========= =========
Figure                     Run 1     Run 2
========================== ========= =========
Setup WNS at SS (ps)       -84.2     +0.1
Setup TNS at SS (ns)       -14.9     0.0
Hold WNS at FF, ideal (ps) -14.8     -14.2
Cells after placement      77,496    68,785
Cell area (um2)            11,017    10,572
Utilization                49.0%     46.8%
SLVT share                 3.8%      0.0%
Repair time (s)            868       167
========================== ========= =========

The paths that failed in run 1 outside the two changed units (dot product, select, requant, egress)
also pass, because repair no longer spends its effort and area on the softmax and sampler. They pass
with little margin, so they are restructured as well before the clock tree is judged on them.

The utilization of 46.8% is below the specification's 53% because the floorplan allows 15% for clock
tree, hold and repair growth, and repair added little. The outline is derived again from the first
routed pass at RTL freeze.

Hold at FF is judged with ideal clocks here and is left to the clock tree stage. Not checked: clock
tree, routing, extraction.

The worst placed path, kept in ``runs/excerpts/run2_place_setup_ss.txt``, runs from ``m_axis_tready``
through nine gates of the egress's record count and meets the 500 ps budget by 0.1 ps. It is one of the
paths restructured in commit ``e45c459``.

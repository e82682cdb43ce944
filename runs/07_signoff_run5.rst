Run 5: the first full sign-off run
==================================

``signoff run signoff/kpd.toml --record -j 10`` ran on run 5's final views (database, DEF, netlist,
SPEF and GDS from ``final.tcl`` on the ECO stage's database of commit ``0b143ba``) in both modes at
SS, TT and FF, from 11:01 to 11:48. Its figures are in ``runs/signoff.csv``. The verdict was::

    SIGNOFF FAIL kpd (not signed off): 9 passed; failed: gatesim, equiv, rtl, structure, crossings,
    placement, macros, grid, antenna, power, corners, parasitics, clocks, electrical, goals, record;
    open: routing, ir, drc, lvs, slack; not applicable: frozen, rebuilt, levels, faults

Sixteen of the failures have one item each, ``pending/*``: every other item of those checks passed, and
the pending file still carried a row for them from before the route. Those rows are gone. What the run
found:

============ ==================================================================================
Check        Result on run 5
============ ==================================================================================
slack        setup +8.3 ps at SS; hold misses at FF by 0.46 ps in both modes at one endpoint,
             ``s_axis_tvalid`` to ``u_ingress.input_ready``, a port path with a 0 ps minimum
             input delay
clocks       passes: insertion 516 ps at SS, register skew 86 ps, port registers within 40 ps
             of the mean, clock slew 39.8 ps
routing      29,983 markers: 23,542 minimum-area on M2 to M6, 6,416 corner spacings, 25
             others; no open, no short. The router had ended with none.
drc          31,905 V1 enclosures by M2, 1,902 M3 and 288 M2 corner spacings, 12 V1 and 2 M4
             spacings, in 105 of 525 windows; 16 database shapes on M2 not in the GDS
lvs          no open, no short, all 285 port labels; the same 16 shapes missing from the GDS
ir           6.59% on VDD and 6.17% on VSS, at 58.4 mW of which 43.6 mW is the SRAMs'
power        58.4 mW: 14.8 mW of standard cells (clock 4.4, sequential 4.1, combinational 6.4),
             43.6 mW in the nine SRAMs
rtl, equiv   pass; 4 of 42,752 compare points rest on 20,000 random cycles
gatesim      passes on the synthesized and the final netlist
mutants      pass, four survivors, each shown output-invisible
============ ==================================================================================

The routing and DRC markers have one cause. The check notes that no wire has a patch. The ECO stage
extracted parasitics on the routed database and then wrote it, and the extractor drops the router's
patches (the short pieces of metal that it adds for minimum area and via enclosure) from the database
that it runs on. ``final.tcl`` already wrote its views ahead of its own extraction, but the patches were
gone by then. The ECO now finds its swaps in one session and applies them to the routed database in a
second, without extraction (``eco.tcl`` and ``eco_apply.tcl``).

The IR drop is computed with every bump as one feed point on its M9 strap and with the SRAMs at their
Liberty power plus the 2 mW that the configuration adds to each, 4.8 mW a macro against the plan's
2 mW. The worst points lie beside the weight SRAMs of the west column.

The hold miss at ``u_ingress.input_ready`` is 0.46 ps on a path from a port. The flow's own timing at
FF read +2.1 ps there, and the ECO stage repairs setup only.

Own checks on the final netlist (``make own-checks``, same views):

================ ================================================================================
Check            Result
================ ================================================================================
scan-check       first run failed: 3 of 2,304 known SRAM words changed with no SRAM enabled at a
                 shift edge; rerun with the words compared before scan_en falls: eight chains of
                 1,666 and 1,667 flops shift, no word changed during shift, 3 after the capture
                 edge
xcheck           pass, 0 of 398 edges with an unknown control output
gating-check     pass, 13,328 of 13,331 flops behind a gate (99.98%)
slvt-check       pass, 121 of 74,726 cells SLVT (0.16%)
clock-check      fail, SRAMs ahead of the registers' mean at FF by 54.2 ps (at least 58), the
                 latest by 38.5 ps
power-check      pass, 15.20 mW full, 8.26 mW half, 0.57 mW idle at TT; 3.8% and 54.3%
================ ================================================================================

Recheck with the patches kept
-----------------------------

The ECO stage was run again as two sessions (``eco.tcl`` finds the same eleven swaps, ``eco_apply.tcl``
applies them to the routed database and fills it), and ``final.tcl`` and the GDS were written again.
The DEF now holds 128,942 patch rectangles, against 288 before. ``signoff run signoff/kpd.toml --only
routing,drc,lvs,antenna,parasitics,slack,clocks,electrical,corners,ir,power -j 14`` on these views:

============ ==================================================================================
Check        Result
============ ==================================================================================
routing      passes: no marker, no open, no short
drc          passes (105 of 525 windows drawn by the check)
lvs          passes (the 16 missing shapes are in the GDS now)
ir           unchanged: 6.59% on VDD, 6.17% on VSS
slack        unchanged: setup +8.3 ps, hold -0.46 ps at FF at ``u_ingress.input_ready``
clocks       passes
power        passes
electrical   passes
parasitics   passes
corners      passes
antenna      not applicable, the kit has no antenna rules
============ ==================================================================================

That run's verdict, FAIL, came from the pending rows of routing, drc and lvs, which those checks now
pass; the rows are removed. The open items are hold at one port path, IR drop, and the own checks'
SRAM clock offset and utilization.

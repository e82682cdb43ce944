Run 3: the restructured RTL through the clock tree
==================================================

Commit ``e45c459``, ``make place flow-report cts`` with 8 threads, from synthesis (67,344 cells). The
RTL differs from run 2 in the dot product (three carry-save stages), the requantizer (two-stage add),
the selection (registered abandon compares) and the egress (prepared beat slots), and the SDC gives
``rst_n`` only its one-cycle bound.

Placement meets timing with margin, and repair has nothing to do::

    worst slack max 16.6
    tns max 0.0

The clock tree took 1,157 s. Repair after the tree::

    [INFO RSZ-0094] Found 229 endpoints with setup violations.
    [INFO RSZ-0046] Found 7444 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12107 hold buffers.
    setup_wns_ss_ps -12.1
    setup_tns_ss_ps -12
    hold_wns_ff_ps -3.5

================================= ========= ========= =========
Figure                            Run 2     Run 3
================================= ========= ========= =========
Setup WNS after placement (ps)    +0.1      +18.1
Setup WNS after the tree (ps)     -92.2     -12.1
Setup TNS after the tree (ns)     -1.50     -0.012
Hold WNS at FF after the tree     -0.6      -3.5
Hold buffers                      11,033    12,107
Register skew at SS / FF (ps)     94.5/56.2 124.5/78.3
SRAM offset at FF (ps)            55.2      47.8
================================= ========= ========= =========

What is left is the clock tree. The register skew of 78 ps at FF costs over 12,000 hold buffers, mostly
on scan inputs between flops of different gated subtrees, and the SRAM offset stays short of the 60 ps
aimed at because the weight and score SRAMs find no tap early enough in their units' gated trees.
Both need the tree built with tighter clustering and balanced levels, which is the next change to
``cts.tcl``.

Global route (``flow/scripts/global_route.tcl``, 798 s) finds room on every layer, with M2 at 48% and
M3 at 43% of their adjusted capacity and no overflow. With global-route parasitics setup reads -36.0 ps
(total -2.55 ns) and hold -4.4 ps at FF, and the standard cells fill 53.0% of the macro-free core, the
specification's figure. Detailed routing runs from this database.

Register clock arrival by unit at SS after global route (ps), from ``clock_report.tcl``'s latencies:

================ ====== ===== ===== ===== ===== =====
Unit             Flops  Min   P10   Mean  P90   Max
================ ====== ===== ===== ===== ===== =====
ingress          2,864  546.6 554.8 561.6 567.7 591.5
head array       1,270  448.4 526.8 549.7 581.5 596.3
requant          387    549.5 552.6 565.5 574.1 579.2
softmax          1,879  478.5 484.3 504.1 535.6 558.1
select           2,644  427.1 497.3 512.1 530.7 561.6
descriptor       693    421.7 542.7 551.2 569.3 578.5
sampler          3,151  486.6 520.2 538.8 580.1 598.3
egress           414    546.0 548.6 557.2 568.4 580.1
================ ====== ===== ===== ===== ===== =====

Within a unit 80% of the flops lie within 30 to 60 ps, but the unit means differ by up to 60 ps (the
softmax and selection early, the ingress and requantizer late), and a few flops per unit sit 100 ps
early. The tree builder balances each gated subtree on its own and the coarse gates' subtrees against
each other only coarsely. ``-balance_levels`` was tried on this database and gave the same arrivals to
the tenth of a picosecond, so the next tree adds delay at the early units' coarse gates instead.

Detailed routing (``flow/scripts/detail_route.tcl``, 8 threads) spent about 14 minutes on pin access and
57 minutes on its first pass, which ended with::

    [INFO DRT-0199]   Number of violations = 21670.

The session ended in its second pass. The next session started it again from the same database with
``detailed_route`` now writing its database whatever is left, and the first pass repeated exactly (21,670
violations after 68 minutes, 25.8 GB). It was stopped in the second pass once runs 4 and 5 had built
better trees on the same placement, so run 3 has no routed database.

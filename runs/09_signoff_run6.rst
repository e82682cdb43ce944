Sign-off of run 6
=================

``signoff run signoff/kpd.toml --record`` ran in full on run 6's final views (commit ``dce8cc3``, with
the fault entries of ``e998a8f``), both modes, SS, TT and FF with extracted parasitics, nine jobs,
about 29 minutes (mutants, the last, ended at 1,736 s). The verdict was FAIL: 26 checks pass, five
are not applicable, and three fail::

    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row kpd:slack: remove the row
    FAIL  ir           2 of 3 items passed
            fail pending/*: nothing fails under the pending row kpd:ir: remove the row
    FAIL  clocks       8 of 10 items passed
            fail slew/func/TT: 117.59 ps (at most 60), u_descriptor.u_sampler.corner[646]$_DFF_P_/CLK; 1 of 13331 pins over
            fail slew/shift/TT: 117.59 ps (at most 60), u_descriptor.u_sampler.corner[646]$_DFF_P_/CLK; 1 of 13331 pins over

Timing and IR drop now pass, so their pending rows from run 5 are removed. The one real miss is the
clock slew at one register, which stands in ``signoff/pending`` with its cause.

Figures
-------

=============================== ================= =================================
Figure                          Run 6             Run 5
=============================== ================= =================================
setup slack, worst              +4.0 ps           +8.3 ps
hold slack, worst               +4.5 ps           -0.46 ps
power (sign-off workload)       40.6 mW           58.4 mW (SRAMs with 2 mW added)
static IR drop, VDD / VSS       1.66% / 1.54%     6.59% / 6.17%
cell area                       11,735 um2        11,539 um2
wire length                     572,254 um        571,092 um
die                             47,904 um2, 1.2   48,945 um2
=============================== ================= =================================

All figures are in ``runs/signoff.csv``, written by this run.

IR drop
-------

The worst VDD point is a buffer at (36.9, 156.9) um in the head channel, 11.6 mV below the supply, and
the worst VSS point is at (48.3, 193.9) um, 10.8 mV up, both beside the west weight SRAMs, where run
5's worst points were too. The worst SRAM pins are those of the north weight SRAMs (8.0 mV on VDD,
7.0 mV on VSS). The drop fell from 6.6% to 1.7% with two changes: the SRAMs now stand at their Liberty
power (the locked limits no longer add 2 mW to each), and each bump is modeled as a 16 um pad on the
crossing of its rail's M8 and M9 straps, where run 5 put one point on the M9 strap 26 um from the M8
strap of its rail. The grid itself is unchanged from run 5. A split of the worst path by layer was not
made: ``ir/VDD.current.csv`` gives the current of each segment but no node voltages, and the layers'
resistances would have to be put in by hand.

Each SRAM's power from ``power/instances.tsv``:

======================================= =========
SRAM                                    mW
======================================= =========
``u_descriptor.u_desc_sram_0`` to ``3`` 2.82 each
``u_head_array.u_weight_sram_0``        2.78
``u_head_array.u_weight_sram_1``        3.04
``u_head_array.u_weight_sram_2``        2.83
``u_select.u_score_sram_0`` and ``1``   2.75 each
======================================= =========

None is below the 2 mW of the specification.

Clock slew
----------

The register ``u_descriptor.u_sampler.corner[646]`` sits at (199.5, 165.5) um and was placed there
before the tree. The tree builder put it on the leaf ``clknet_leaf_48_u_descriptor.u_sampler.clk_corner``,
whose driver and other eight registers lie at y = 31 to 48 um, so its clock runs 130 um on the leaf
wire and arrives with 117.6 ps of slew at TT. The flow's slew repair and reports use Liberty's limit,
which this meets, while sign-off holds clock pins to 60 ps on ASAP7. Moving the register to a leaf of
the same gated clock near it changes two clock nets, and this OpenROAD's router routes the whole block
again for any ECO that touches a net (run record 08), so the fix waits for the next pass: after the
tree, each register whose leaf driver lies far from it joins the nearest leaf of its own gated clock,
and the flow checks clock-pin slew against 60 ps. On the final database 34 register clock pins lie
more than 40 um (Manhattan) from their leaf driver, the next worst at 71 um on a softmax leaf; only
the one at 117.6 um breaks the limit.

Notes and what was not judged
-----------------------------

- The mutants check passes with four survivors, the same four as on run 5. Four of 42,752 equivalence
  points rest on 20,000 random cycles.
- DRC ran the deck on 96 of the die's 480 windows, and 51,954 markers in 16 rules that stock blocks
  break too are not judged.
- The faults check planted the four quick faults of the own checks (latency, gating, SLVT,
  utilization), and each was caught. The power, clock and scan faults run only with ``--release`` and
  were not planted here.
- ``record`` was not compared, since this run wrote the file.
- A second run with ``--only slack,clocks,ir`` on the same views, after the pending rows were mended,
  passed slack (36 of 36 items) and ir (2 of 2) and left clocks OPEN under its pending row. The full
  run was not repeated.
- The ``[[rebuilt]]`` entries joined the configuration after this run, and passed (7 of 7 items) in a
  run of their own once the views were committed.

Own checks on the same views
----------------------------

``make own-checks`` on the final netlist, database and extraction::

    SCAN PASS 8 chains shifted at 10 ns (lengths 1666 to 1667), SRAMs untouched
    XCHECK PASS 0 of 398 edges with an unknown control output
    GATED FLOPS PASS 13328 of 13331 flops behind a clock gate, 99.98% (required 90%, planned 97%)
    SLVT SHARE PASS 147 of 75433 cells SLVT, 0.19% (limit 28%)
    CLOCK PASS SRAMs ahead of the registers' mean at FF by 71.8 ps on average, 68.1 ps at the latest (at least 58)
    POWER PASS full 15.24 mW, half 8.26 mW, idle 0.49 mW at TT with extracted parasitics; idle/full 3.2% (limit 15%), half/full 54.2% (limit 60%)
    check_floorplan: PASS utilization: 53.8% (11735 um2 over 21822 um2), target 53.0 +/- 2.0 after the clock tree

The power reports with their activity are in ``views/power``.

Stray sinks at the tree (trial)
-------------------------------

``cts.tcl`` now moves each register that lies more than 40 um from its leaf driver to the nearest leaf
below the same clock gate, where one lies within 40 um (commit after ``5a5ae60``). Tried on run 6's
placed database in a scratch build (tree stage only, not routed), it moved six registers, among them
``u_descriptor.u_sampler.corner[646]`` from 117 um to 4 um of its new leaf. With placement parasitics
the worst register clock-pin slew over the corners fell from 114.5 ps (11 pins over 60 ps) on run 6's
tree to 63.6 ps (4 pins over), the registers' spread at SS from 95.7 to 77.5 ps, and setup (-2.3 ps),
hold at FF (+9.0 ps) and the SRAM offset (74.2 ps) stayed as they were. The next full pass takes it.

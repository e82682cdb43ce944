Sign-off of run 7
=================

``signoff run signoff/kpd.toml --record`` ran in full on run 7's final views at commit ``4867235``
(flow of ``06a1546``, views and an empty pending list committed), both modes, SS, TT and FF with
extracted parasitics, nine jobs, 37 minutes (``rtl`` was the last to end, at 2,221 s). The verdict was
SIGNOFF PASS: 30 checks pass and four are not applicable (frozen, antenna, levels, and record, which
this run wrote). ``runs/signoff.csv`` holds its figures.

The clock check, run 6's one miss, passes::

    PASS  clocks       10 of 10 items passed
      slew/func/TT: 31.923 ps (at most 60), u_softmax.collect_max[1]$_DFFE_PP_/CLK; 0 of 13331 pins over
      port_skew/func/SS/clk: 0.046391 ns (at most 0.05), u_ingress.input_ready$_SDFF_PN0_/CLK at 0.5406, mean 0.4942

Figures
-------

=============================== ================= =================
Figure                          Run 7             Run 6
=============================== ================= =================
setup slack, worst (SS)         +6.7 ps           +4.0 ps
hold slack, worst (FF)          +2.3 ps           +4.5 ps
clock-pin slew, worst (TT)      31.9 ps           117.6 ps
port register skew (SS)         46.4 ps           47.8 ps
register skew (SS)              91.8 ps           118.0 ps
power (sign-off workload)       40.6 mW           40.6 mW
static IR drop, VDD / VSS       1.66% / 1.53%     1.66% / 1.54%
cell area                       11,697 um2        11,735 um2
wire length                     572,082 um        572,254 um
=============================== ================= =================

The worst setup path at SS runs from ``u_select.candidate_column[2]`` to a point of the selection
list, and the east port path from ``m_axis_tready``, which led run 6 and leads the flow's report, has
130.9 ps at TT. The worst hold path at FF is the scan link from ``u_descriptor.u_sampler.corner[255]``
to ``u_descriptor.gen_byte[34].stored[4]``, 2.3 ps, the same path and figure as the flow's final
report. Hold is thinner than run 6's sign-off (4.5 ps) because run 7's flow ended with 2.3 ps at FF and
the hold-ECO stage acts only on endpoints that fail.

Each SRAM's power from ``power/instances.tsv`` is 2.75 to 3.04 mW, none below the 2 mW that the
specification takes for IR drop:

======================================= =========
SRAM                                    mW
======================================= =========
``u_descriptor.u_desc_sram_0`` to ``3`` 2.82 each
``u_head_array.u_weight_sram_0``        2.78
``u_head_array.u_weight_sram_1``        3.04
``u_head_array.u_weight_sram_2``        2.83
``u_select.u_score_sram_0`` and ``1``   2.75 each
======================================= =========

The worst IR points are where run 6's were, beside the west weight SRAMs: 11.6 mV on VDD at
(36.9, 156.9) um and 10.7 mV on VSS at (48.2, 193.9) um. The grid is run 6's, so the split of run 6's
worst drop by layer group (``excerpts/run6_ir_layers.txt``, ``scripts/ir_layer_split.py``) applies. It
reproduces sign-off's voltages exactly, and with one group made ideal at a time the M7 straps and
their V6 vias carry 6.4 of VDD's 11.6 mV, M6 and V5 5.5 mV, M8 and V7 4.5 mV, M5 and V4 4.5 mV, and the
M9 strap with V8 only 0.2 mV. The parts overlap, because an ideal group moves current to the others.
The M9 strap under the bump pad is therefore not the largest term on this grid. The M6 and M7 straps
between the pads are. No grid change was made, since the drop is about half of the 3% limit.

Not checked here
----------------

The release faults (power, clock and scan checks) run only with ``--release``. The drc check ran the kit's deck on 96 of the die's 480
windows, which sign-off draws itself. Its 52,151 markers lie in 16 rules that stock blocks break too,
which sign-off does not judge, and they are not listed here. LVS traced the GDS's metal and vias to
the cells' pins and extracted no device, since the kit has no LVS deck.

Release run
-----------

``signoff run signoff/kpd.toml --release`` followed on the same views at commit ``227f14f``, where this
run's record is committed. It ended in SIGNOFF PASS: 31 checks pass, and frozen, antenna and levels
are not applicable. The faults check planted all seven faults of the own checks and each was caught::

    PASS  faults       7 of 7 items passed, 2494 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpd: 31 passed; not applicable: frozen, antenna, levels

The project is over 3 GB, so the fault copies held only the built files that each fault names, and
the power fault simulated the final netlist again in its copy. The run took 77 minutes on nine jobs.

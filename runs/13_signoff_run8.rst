Sign-off of run 8
=================

``signoff run signoff/kpd.toml --record`` ran in full on run 8's final views at commit ``614fc9f``
(hold ECO of ``d68b283`` on run 7's routed database, views committed, ``signoff/pending`` empty), both
modes, SS, TT and FF with extracted parasitics, twelve jobs, 29 minutes (``rtl`` was the last to end, at
1,688 s). The verdict was SIGNOFF PASS: 30 checks pass and four are not applicable (frozen, antenna,
levels, and record, which this run wrote). ``runs/signoff.csv`` holds its figures; against run 7's
record only the hold slack changed.

Figures
-------

=============================== ================= =================
Figure                          Run 8             Run 7
=============================== ================= =================
setup slack, worst (SS)         +6.7 ps           +6.7 ps
hold slack, worst (FF)          +10.0 ps          +2.3 ps
hold slack, worst (TT / SS)     +13.8 / +19.9 ps  +9.9 / +17.2 ps
clock-pin slew, worst (TT)      31.9 ps           31.9 ps
port register skew (SS)         46.4 ps           46.4 ps
register skew (SS)              91.8 ps           91.8 ps
power (sign-off workload)       40.6 mW           40.6 mW
static IR drop, VDD / VSS       1.66% / 1.53%     1.66% / 1.53%
cell area                       11,697 um2        11,697 um2
wire length                     572,082 um        572,082 um
=============================== ================= =================

The worst hold path at FF is now ``scan_in[7]`` to ``u_descriptor.u_sampler.corner[775]``, in both
modes: 10.0 ps, where the flow's final report reads 7.7 ps for the same path. Its data path holds only
RVT hold buffers, so the swaps could not reach it. The scan link of run 7
(``u_descriptor.u_sampler.corner[255]`` to ``u_descriptor.gen_byte[34].stored[4]``) no longer leads.
The worst path at TT and SS is ``u_softmax.work[319]`` to ``u_softmax.g_entry[5].value[7]``. The worst
setup path at SS is run 7's, from ``u_select.candidate_column[2]`` to a point of the selection list,
6.7 ps: the 23 registers that went to RVT have 40 ps or more of setup slack through their outputs.

Each SRAM's power from ``power/instances.tsv`` is as in run 7, 2.75 to 3.04 mW, none below 2 mW. The
worst IR points are run 7's: 11.6 mV on VDD at (36.9, 156.9) um and 10.7 mV on VSS at (48.2, 193.9) um.

Not checked here
----------------

The release faults (power, clock and scan checks) run only with ``--release``. The drc check ran the
kit's deck on 96 of the die's 480 windows, which sign-off draws itself. Its 52,151 markers lie in 16
rules that stock blocks break too, which sign-off does not judge. LVS traced the GDS's metal and vias
to the cells' pins and extracted no device, since the kit has no LVS deck.

Release run
-----------

``signoff run signoff/kpd.toml --release`` followed on the same views at commit ``c9487cd``, where this
run's record is committed, on twelve jobs in 78 minutes. It ended in SIGNOFF PASS: 31 checks pass, and
frozen, antenna and levels are not applicable. The faults check planted all seven faults of the own
checks and each was caught::

    PASS  faults       7 of 7 items passed, 2808 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpd: 31 passed; not applicable: frozen, antenna, levels

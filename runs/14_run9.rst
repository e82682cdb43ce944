Run 9: hold buffers on the routed database, with every other net held
=====================================================================

Run 9 keeps run 7's routed database (``5_4_eco.odb``) and runs the hold-ECO stage of commit
``e59c811`` on it: the threshold swaps of run 8, then hold buffers on the endpoints that the swaps
leave under 10 ps, with only the buffers' nets routed again. It shows the stage's buffer step working
on a routed database with the router's patches kept, which run 8's trial did not reach. It ran on
this machine with 14 threads and nothing else heavy beside it.

Cause
-----

Run 8's trial (``runs/12_run8.rst``) put 28 buffers on the same database and ran ``detailed_route``
with every net loaded. Each pass took 35 to 37 minutes, about 3,000 spacing markers on M1 and M2
appeared on kept nets, and DRT-1231 stopped the route twice on nets that had not been touched; it
was stopped after 2 h 11 min. Reading the router's database interface (``io::Writer::updateDb``)
showed why a kept net is never safe there: at the end of a run the router destroys the wire of every
regular net whose wire is not of type FIXED and writes it again from its own copy, and in its first
passes it works every tile of the die even when only a few nets lack wires. Its interface skips only
special nets: it reads their special wires as fixed shapes and neither routes nor rewrites them.

Change
------

``eco_hold.tcl`` places the buffers as before (every other cell locked), destroys the split nets'
wires, runs ``global_route -start_incremental`` / ``-end_incremental``, and then writes the list of
nets without wires, the global-route guides, a DEF and ``5_5_hold_placed.odb``. A new session,
``eco_route.py``, reads the DEF and turns every other routed net into a special net whose special
boxes are its wire's shapes: segments and vias through OpenDB's path iterator, and the router's patch
rectangles from the wire's opcodes, since this OpenDB's iterator skips them and its decoder's
``getRect`` has no Python binding. It reads the listed nets' guides, runs ``detailed_route`` and
appends the new wires to those nets in a fresh copy of ``5_5_hold_placed.odb``, to which nothing else
is written. It then compares every held net's wire with ``5_4_eco.odb`` opcode by opcode and fails on
any difference. ``eco_hold_finish.tcl`` fills the rows, checks placement and antennas and writes
``5_5_hold.odb``. The buffer margin is now the swap margin, 10 ps.

``make hold-eco-bad`` gives the route session a copy of ``5_4_eco.odb`` in which one held net
(``_000000_``) has lost its wire; the session failed on it as it should
(``eco_route: 1 held nets differ from the stage's input``).

Result
------

A trial in a separate build folder and the production stage (``make final``, commit ``e59c811``)
gave the same result::

    hold_eco: 28 endpoints under a hold margin of 10.0 ps, worst 2.31 ps
    hold_eco: 24 cells swapped to RVT, worst hold 2.31 ps before and 7.68 ps after
    hold_eco: 2 endpoints under a buffer margin of 10.0 ps
    hold_eco: 2 buffers, 2 split nets, 2 wires destroyed, 4 nets to route
    eco_route: 76415 nets held as special wires (619294 segments, 789610 vias, 128875 patches), 4 nets to route, 42 s
    eco_route: 4 nets routed in 63 s with 0 violations; 76415 held nets unchanged against 5_4_eco.odb
    hold_eco: 0 nets break the antenna rules after the route

The router's passes took seconds (pass 0 in 25 s on the trial), with 2.2 GB of memory, against 35
minutes and 32 GB a pass in run 8's trial. The stage took 6 min 10 s in all: 198 s for the swaps,
placement and hand-off, 131 s for the route session and 42 s to fill. The two buffers
(``BUFx2_ASAP7_75t_R``) went in front of ``u_descriptor.u_sampler.corner[775]/SI``, the endpoint of
run 8's worst sign-off hold path from ``scan_in[7]``, and of one ``u_select`` endpoint fed by
``u_select.buffer_head[36]``.

.. list-table:: Final views in the flow, run 8 against run 9 (extracted parasitics, ``final.tcl``)
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 9
   * - setup WNS at SS
     - +6.3 ps
     - +6.3 ps
   * - hold WNS at SS / TT / FF
     - +19.9 / +13.8 / +7.7 ps
     - +19.9 / +13.8 / +10.1 ps
   * - worst clock-pin slew at TT
     - 34.5 ps
     - 34.5 ps
   * - register skew at SS / FF
     - 91.8 / 51.0 ps
     - 91.8 / 51.0 ps
   * - SRAM offset at FF
     - 72.1 ps
     - 72.1 ps

The worst hold path at FF in the flow is now ``u_softmax.work[180]`` to
``u_softmax.g_entry[58].value[4]/SI``, 10.1 ps (``run9_final_hold_ff.txt``). The worst setup path at
SS is run 8's, 6.3 ps (``run9_final_setup_ss.txt``), and the clock report is run 8's
(``run9_final_clock.txt``). The SRAM paths are run 8's to the tenth of a picosecond
(``run9_sram_paths.txt``: 26.8 ps setup at SS into ``u_select.u_score_sram_0`` ``ce_in``, 31.5 ps
hold at FF).

Larger ECO probe
----------------

To see how far the route session goes, the stage ran once more in a separate folder on the same
input with no swaps (``KPD_HOLD_ECO_MARGIN_PS=0``) and the 10 ps buffer margin, four threads, beside
the rebuild's detailed route: the 28 buffers of run 8's trial and their 56 nets. The session held
76,389 nets and routed the 56, but it did not converge like the two-buffer run:

* pin access took 19.5 minutes on one core for 25,076 instance groups, where the two-buffer run
  took one second for 8,147;
* the first three passes (all nets of the region ripped up) took 12 to 17 minutes each and left 26,
  6 and 6 markers; from the fourth pass on, two shorts on M2 stayed.

The router ran all 65 passes and ended with the two shorts, after 3 h 13 min on four threads beside
other work. Each lies on M2 between a buffer's new net and a held net: ``hold_eco_net_27`` against
``_001065_`` at (121.8, 91.2) um in the stream band, and ``hold_eco_net_21`` against ``net8123`` at
(72.3, 9.0) um in the south pin stretch, two of the crowded places of run 7's route. The session then
failed, as it must (``eco_route: 2 violations after routing``), with all 76,389 held nets unchanged,
so the stage wrote no database.

Limits
------

The held nets are obstacles to the router, so it cannot move a kept wire to make room: an ECO in a
full region routes around it or fails with markers, and the stage then stops. Two buffers routed
clean; 28 did not (above). The stage runs the swaps and the buffer search once and does not look
again.

Own checks
----------

On run 9's final views (``make own-checks``, ``make views liberty-check``, ``make power-views``,
``make latency-check-netlist`` and ``scripts/sram_paths.tcl``, run side by side after ``make final``)
every own check passed with run 8's figures: eight scan chains of 1,666 and 1,667 flops shift and no
SRAM word changes during shift (3 after capture), no unknown control output at 398 edges, 99.98% of
the flops gated, 148 of 74,962 cells SLVT (0.20%), the SRAMs 72.1 ps ahead of the registers' mean at
FF (68.5 ps at the latest), 53.6% utilization, 15.25, 8.26 and 0.49 mW at the three loads, band
latency 1,533 cycles on the final netlist, and each corner's timing model within 1.48 ps of the flat
timing. The timing models and the netlist in ``views/`` were rebuilt from run 9: the arcs from
``scan_in[7]`` move by about 13 ps, the LEF and both SDC files are unchanged.

Sign-off
--------

``signoff run signoff/kpd.toml --record`` ran in full on run 9's final views at commit ``297bb35``
(both modes, SS, TT and FF with extracted parasitics, ten jobs, 31 minutes) and ended in SIGNOFF
PASS: 30 checks pass, and frozen, antenna, levels and record are not applicable. Routing, DRC and LVS
pass on the GDS with the two buffers and their four routed nets. ``runs/signoff.csv`` holds the
record.

=============================== ================= =================
Figure                          Run 9             Run 8
=============================== ================= =================
setup slack, worst (SS)         +6.7 ps           +6.7 ps
hold slack, worst (FF)          +10.05 ps         +10.0 ps
hold slack, worst (TT / SS)     +13.8 / +19.9 ps  +13.8 / +19.9 ps
clock-pin slew, worst (TT)      31.9 ps           31.9 ps
port register skew (SS)         46.4 ps           46.4 ps
power (sign-off workload)       40.6 mW           40.6 mW
static IR drop, VDD / VSS       1.66% / 1.53%     1.66% / 1.53%
cell area                       11,697 um2        11,697 um2
=============================== ================= =================

The worst hold path at FF is ``u_softmax.work[180]`` to ``u_softmax.g_entry[58].value[4]/SI``,
10.05 ps by sign-off and 10.1 ps in the flow. Run 8's worst, from ``scan_in[7]`` to
``u_descriptor.u_sampler.corner[775]``, now runs through one of the two buffers. Each SRAM's power from
``power/instances.tsv`` is 2.75 to 3.04 mW, none below 2 mW. The worst IR points are run 8's.

Release run
-----------

``signoff run signoff/kpd.toml --release`` followed on the same views at commit ``f5fc457``, where the
record and the rebuilt power reports were committed. It ended in SIGNOFF PASS: 31 checks pass, and
frozen, antenna and levels are not applicable. All seven faults were planted in copies of the project
and caught (3,598 s), and the record check found all 20 figures within 2% of ``runs/signoff.csv``. It
ran on eight jobs for 102 minutes, beside a rebuild of the flow in another folder.

Rebuild from the committed files
--------------------------------

The whole flow ran again in a fresh build folder from the committed files, from synthesis on, with
the thread counts of runs 6 and 7 (``make FLOW_BUILD=... FLOW_THREADS=12`` up to the tree stage, then
``FLOW_THREADS=14 final``). The synthesized netlist and the databases of the floorplan, grid, scan,
global placement, repair, detailed placement and tree stages are byte-identical to the production
folder's. The global-route database differs in 48 bytes of its 82.7 MB, while its DEF and every
net's route guides are identical; which field holds those bytes was not found. The detailed route's
first pass ended with 20,919 markers, as run 7's did, and the next passes with 2,670, 1,752, 64, 6,
3 and 0, again run 7's counts. The routed database (``5_3_route.odb``), the setup ECO's
``5_4_eco.odb``, the hold ECO's ``5_5_hold.odb`` and the final database, DEF and netlist are
byte-identical to run 9's. The SPEF differs only in its ``*DATE`` line, and the GDS files differ in
1,092 bytes while KLayout's layout comparison finds them equal. The detailed route took 3 h 38 min
here, with the release run, CI and the probe beside it, against run 7's 2 h 54 min alone; the whole
rebuild, less a 37-minute pause while the sign-off record ran, took about 5 h.

Router time
-----------

Three samples of the rebuild's detailed route (``perf record`` for 60 s on its 14 threads, ten
minutes into pass 0, twenty into pass 1 and ten into pass 3; ``run9_drt_profile_pass0.txt``,
``..._pass1.txt`` and ``..._pass3.txt``) put the router's self time as follows. Call chains were not
recorded, so the groups are by function name:

=========================================================== ======== ======== ========
Work                                                        Pass 0   Pass 1   Pass 3
=========================================================== ======== ======== ========
spacing-table look-ups and minimum-spacing cost updates     16%      21%      24%
maze search (``FlexGridGraph`` search, expansion, costs)    12%      3%       1%
memory allocation and clearing                              10%      7%       4%
grid set-up of a worker                                     2%       1%       1%
the router's DRC engine (``FlexGCWorker``)                  2%       1%       1%
code without symbols                                        6%       13%      13%
=========================================================== ======== ======== ========

The rest is spread over smaller functions. The one hot spot in every pass is
``frLayer::getMinSpacingValue`` (12%, 18% and 21%), beside the cost updates that mark the spacing
around each shape in a tile's grid. The router's schedule rips up
and routes every tile in its first three passes whatever the markers, and those passes took 2 h 5 min
of run 7's 2 h 47 min. The samples show that their time goes into routing and into the spacing costs
of the shapes around each route, not into checking markers. So fewer markers would shorten only the
later passes (41 minutes in run 7), and the full passes scale with the shapes in each tile, which
the block's cell and pin density set; the router's command has no option that changes its schedule.
The samples were taken while the release run and the probe above ran beside the route, which slows
the passes but hardly moves the shares. No change to the router's time was tried.

Run 10: the ingress repair, from synthesis
==========================================

Run 10 builds the block again from synthesis on the RTL of commit ``950fcc7``, which mends three
faults of the configuration parser in ``kpd_ingress``: a third scale set, flag 2 for a frame that
starts inside a weight packet, and a packet kind of its own for an unknown type. The change adds a
few flops in the ingress and the frame table and widens the head array's scale address, so a new
run was needed and the build folder was empty on this machine anyway. Floorplan, outline, grid,
constraints and flow settings are those of run 9, with one change to the tree stage (below). It ran
on this machine with 12 threads to the tree and 14 after it.

RTL change
----------

=========================== ========================================================================
Fault                       Change in ``kpd_ingress`` and what the bench case shows
=========================== ========================================================================
scale packet after another  A scale header targets a set that neither the next frame nor a live
                            frame-table entry selects, among three sets (words 172, 183 and 194 of
                            each weight macro). With two sets the target after a complete packet
                            was the current set itself.
frame inside a weight       A frame that starts while a weight packet is open gets flag 2 in its
packet                      start flags.
unknown packet type         An unknown header opens a packet kind of its own, whose data beats and
                            cut set no error.
=========================== ========================================================================

Synthesis gave 67,258 cells (run 9's netlist: 67,335), and global placement and its repair met
timing with 24 ps to spare at SS.

Tree stage
----------

The first tree stage on the new placement read 64.4 ps of clock slew at TT at
``u_reset_sync.stage_1$_DFF_P_/CLK``, against sign-off's 60 ps::

    clock pins 13585, worst slew at tt 64.4 ps, 1 over 60 ps
    u_reset_sync.stage_1$_DFF_P_/CLK                                           64.4     68.7

The placer had left the synchronizer's first stage by the ``rst_n`` pin, at (98.4, 1.6) um, and the
second stage 92 um north, at (99.3, 93.7) um, both on one leaf of the root clock. The leaf-driver
step moves a driver to the median of its registers, which for two registers is the upper one, so
the driver stayed beside the second stage. The run was stopped in global route, and commit
``ee2f346`` moves the first stage beside the second before the tree is built, which also keeps the
wire between the two stages short. The second tree stage then read::

    cts: reset synchronizer's first stage moved to (100.33, 93.69)
    clock pins 13585, worst slew at tt 41.6 ps, 0 over 60 ps

Global route took 10.9 minutes, ended with no overflow and used each layer as run 7 did (M2 50.8%,
M3 45.9%, M6 and M7 under 9%). Its repair met setup with 6.3 ps to spare and hold with 12.0 ps at
FF, against run 7's 4.8 and 12.0 ps.

Detailed route
--------------

The router ran on 14 threads with nothing else heavy beside it. Pin access took 4.0 minutes, and
the passes went as follows, with run 7's in brackets:

.. code-block:: text

    pass  tiles           time               markers after it
    0     full            26.5 (37.9) min   21,054 (20,919)
    1     full            36.7 (51.1) min    2,827  (2,670)
    2     full            24.4 (36.5) min    1,880  (1,752)
    3     markers         17.3 (25.4) min       93     (64)
    4     guide tiles     25.9  (5.4) min       16      (6)
    5     guide tiles      4.8  (2.6) min       14      (3)
    6     guide tiles      4.2  (7.7) min       14      (0)
    7     stubborn tiles   9.8        min        0

Detailed routing took 2 h 30 min against run 7's 2 h 47 min, with 32.8 GB peak memory, and the
whole stage 2 h 35 min. The full passes were 30% faster than run 7's, which ran beside a one-thread
IR analysis in pass 0; the marker passes were slower. Pass 4 worked few tiles and used 33 minutes of
processor time in 26 minutes, so it ran on about one thread. The 14 markers that passes 5 and 6 left
were spacing, end-of-line and short markers on M2 to M4 at three places, (40.0, 55.7), (185.0,
143.6) and (203.9, 99.8) um, the last beside the root of the sampler's inverted clock. The first
stubborn-tiles pass, which rips up a larger region around each marker, cleared all of them.

ECO stages
----------

The setup ECO found nothing to swap (``eco_apply: 0 cells swapped``), with +10.5 ps of setup at SS
and +4.9 ps of hold at FF on the routed database. The hold ECO then gave::

    hold_eco: 20 endpoints under a hold margin of 10.0 ps, worst 4.93 ps
    hold_eco: 18 cells swapped to RVT, worst hold 4.93 ps before and 8.61 ps after
    hold_eco: 2 endpoints under a buffer margin of 10.0 ps
    hold_eco: 2 buffers, 2 split nets, 2 wires destroyed, 4 nets to route
    eco_route: 78510 nets held as special wires (627943 segments, 801902 vias, 130628 patches), 4 nets to route, 41 s
    eco_route: 4 nets routed in 111 s with 0 violations; 78510 held nets unchanged against 5_4_eco.odb
    hold_eco: 0 nets break the antenna rules after the route

The buffers went in front of the endpoints fed by ``u_requant.select_times_two[1]`` and
``u_select.buffer_head[96]``. From the start of the tree stage to the final views took 3 h 20 min
(the tree stage twice not counted).

.. list-table:: Final views in the flow, run 9 against run 10 (extracted parasitics, ``final.tcl``)
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - setup WNS at SS
     - +6.3 ps
     - +10.5 ps
   * - hold WNS at SS / TT / FF
     - +19.9 / +13.8 / +10.1 ps
     - +20.7 / +16.7 / +10.0 ps
   * - worst clock-pin slew at TT
     - 34.5 ps
     - 44.1 ps
   * - register skew at SS / FF
     - 91.8 / 51.0 ps
     - 63.1 / 45.4 ps
   * - SRAMs ahead of the registers' mean at FF
     - 72.1 ps
     - 74.0 ps

The worst setup paths run from the ports, ``m_axis_tready`` into the egress's output registers and
``s_axis_tuser[1]`` into the cell buffers' slot strobes, with 10.5 and 10.7 ps to spare.

Sign-off
--------

``signoff run signoff/kpd.toml --record`` ran in full on run 10's final views at commit ``2887ea9``
(9 jobs, 52 minutes beside the own checks, the power reports and the timing-model check) and ended
in SIGNOFF PASS: 30 checks pass, and frozen, antenna, levels and record are not applicable. The
record check wrote 18 figures to ``runs/signoff.csv``.

.. code-block:: text

    slack | setup/func/SS | 0.004023 ns (at least 0), m_axis_tready to u_egress.m_axis_tdata[56]$_DFFE_PP_/D
    slack | hold/func/FF | 0.010024 ns (at least 0), u_select.buffer_head[110]$_DFF_P_/QN to u_select.window[622]$_DFF_P_/D
    clocks | port_skew/func/SS/clk | 0.018844 ns (at most 0.05), u_reset_sync.stage_2$_DFF_P_/CLK at 0.5274, mean 0.5086; 0 of 440 port registers over
    clocks | slew/func/TT | 30.782 ps (at most 60), u_requant.product_channel[5]$_DFF_P_/CLK; 0 of 13338 pins over
    ir | drop/VDD | 1.6349 % (at most 3), 11.4 mV at sram_clock_buffer_17 (36.18, 115.29)
    ir | drop/VSS | 1.5603 % (at most 3), 10.9 mV at u_head_array.multiplicand[187]$_DFF_P_ (36.801, 135)
    power | total | 40.67 mW on the run test=workload, mode func, corner TT

.. list-table:: Sign-off, run 9 against run 10
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 10
   * - setup WNS at SS
     - +6.7 ps
     - +4.0 ps
   * - hold WNS at FF
     - +10.05 ps
     - +10.0 ps
   * - port register skew at SS
     - 46.4 ps
     - 18.8 ps
   * - worst clock-pin slew at TT
     - 31.9 ps
     - 30.8 ps
   * - IR drop VDD / VSS
     - 1.66 / 1.53%
     - 1.63 / 1.56%
   * - power at TT (workload)
     - 40.6 mW
     - 40.7 mW
   * - cells after synthesis
     - 67,335
     - 67,249
   * - standard-cell area
     - 11,697 um2
     - 11,826 um2

Sign-off reads 6.5 ps less setup slack than the flow on the worst path, an input path from
``m_axis_tready`` into ``u_egress.m_axis_tdata[56]``. The two reports (the flow's
``final_setup_ss.rpt`` and sign-off's ``timing/func/SS/setup.rpt`` of the rebuild below) agree on
every stage of the data path (371.2 ps from the port) and of the capture clock, and differ only in the
register that the port budget counts from. ``at_mean_arrival`` takes the register whose arrival lies
nearest the mean at every loaded corner at once, by its largest offset over those corners. The flow's
final report loads SS, TT and FF in one session and takes ``u_softmax.score_data[262]``, at 539.1 ps
at SS; sign-off times SS alone and takes ``u_ingress.g_buffer[0].g_slot[1].slot_data[84]``, at 545.6
ps. The input delay, and so the data arrival, is 6.5 ps later by sign-off. The flow's repair and its
reports judge every port path against that three-corner register, so sign-off can read port paths up
to a few picoseconds either way. The port registers lie within 18.8 ps of the mean, against 46.4 ps on
run 9. The SRAM paths (``run10_sram_paths.txt``) have 28.4 ps of setup at SS into
``u_descriptor.u_desc_sram_3`` and 24.7 ps of hold at FF into ``u_head_array.u_weight_sram_1``, run
9's 26.8 and 31.5 ps.

Own checks
----------

The own checks passed on the final views, run as ``make -k`` of their targets beside sign-off, with
the power verdict from ``make power-views``: 8 chains of 1,667 flops shift with no SRAM word changed
during shift or after the capture edge, no unknown control output in 398 edges after reset, 13,335 of
13,338 flops behind a clock gate (99.98%), 85 of 77,074 cells SLVT (0.11%), the SRAMs 74.0 ps ahead of
the registers' mean at FF (62.2 ps at the latest), utilization 54.2% (11,826 um2 over 21,822 um2), and
power at TT of 15.30, 8.26 and 0.51 mW at full, half and idle load (54.0% and 3.3%). Band latency is
1,533 cycles at worst (workload and settings), 1,476 (gaps) and 1,027 (half load), the same on the RTL
and on the final netlist. ``make liberty-check`` found every timing model within 1.65 ps of the
block's flat timing.

Rebuild on a new machine
------------------------

The whole flow ran again on a new machine from the committed files at commit ``6c52ee5`` (the
documents' commit ``cfa2166`` changes no input of the flow), in an empty build folder, with ``make cts
FLOW_THREADS=12`` and then ``make final FLOW_THREADS=14``, nothing else heavy beside it after the first
quarter hour (CI ran beside synthesis and placement). Synthesis gave 67,258 cells again and placement
+24.0 ps, the tree stage moved the synchronizer's first stage to (100.33, 93.69) um and read 41.6 ps of
worst slew, and global route repaired to hold 12.0 ps at FF. The detailed route's passes ended with
run 10's marker counts:

.. code-block:: text

    pass  tiles           time      markers after it   processor time
    0     full            13.1 min   21,054            2 h 44 min
    1     full            18.9 min    2,827            3 h 56 min
    2     full            15.1 min    1,880            2 h 55 min
    3     markers          9.6 min       93            1 h 45 min
    4     guide tiles     10.7 min       16              14 min
    5     guide tiles      1.9 min       14               3 min
    6     guide tiles      1.8 min       14               2 min
    7     stubborn tiles   4.8 min        0              58 min

Detailed routing took 1 h 16 min (run 10: 2 h 30 min), with a peak of 32.1 GB by the router's count, and pin access 1.9 min.
The router's work was the same; this machine ran it faster. The setup ECO and the hold ECO repeated
run 10's (18 RVT swaps, two buffers, four nets routed in 59 s with no marker and all 78,510 held nets
unchanged), and the final report read setup +10.5 ps at SS and hold +10.0 ps at FF. From synthesis to
GDS the rebuild took about 2 h.

The final database gives the same digest as run 10's in the power reports' inputs
(``35ebe316...``), and so does the final netlist (``c1e1bce7...``). The flow's worst setup, worst hold
and clock excerpts of run 10 appear word for word in the rebuilt reports. ``make views`` gave LEF,
timing models, SDC and netlist byte-identical to the committed views. The SPEF differs in its
``*DATE`` line, and the rebuilt power reports in views/power differ from run 10's only in the SPEF's
digest; their figures are unchanged, and the committed reports stay run 10's.

Release run
-----------

``signoff run signoff/kpd.toml --release`` ran on the rebuilt final views at commit ``cfa2166`` with
nine jobs, beside ``make power-views`` and ``make -k own-checks``, and ended in SIGNOFF PASS in 56
minutes: 31 checks pass, and frozen, antenna and levels are not applicable. The seven faults of the
own checks were planted and caught (2,022 s), the rebuilt check found the seven committed views equal
to the built ones, and the record check found all 20 figures within 2% of ``runs/signoff.csv``; they
are run 10's figures (setup +4.0 ps, hold +10.0 ps, 40.7 mW, 11,826 um2). ``make -k own-checks``
passed every target on the same views with run 10's figures, the band latency of the final netlist
included (1,533 cycles at worst, equal to the RTL's), and ``make liberty-check`` found every timing
model within 1.65 ps of the block's flat timing at each corner.

Second rebuild and release run
------------------------------

Commit ``be227b2`` gives the bench's reset case four mid-cell resets one cycle apart and changes no
input of the flow. On another new machine the flow ran again from the committed files in an empty
build folder, ``make synth`` with two threads and then ``make cts FLOW_THREADS=12`` and ``make final
FLOW_THREADS=14``, with CI beside it for its first seven minutes. Detailed routing took 1 h 20 min
(passes of 15.3, 18.6, 15.3, 8.7, 10.3, 1.8, 1.8 and 4.8 min) with run 10's marker counts after each
pass, and a peak of 32.1 GB; from the floorplan to GDS took about 1 h 55 min. The final database and
netlist give run 10's digests again (``35ebe316...``, ``c1e1bce7...``), and ``make views`` gave
views byte-identical to the committed ones.

``signoff run signoff/kpd.toml --release`` ran on these views at commit ``1228d72`` with nine jobs
and ended in SIGNOFF PASS in 49 minutes: 31 checks pass, and frozen, antenna and levels are not
applicable. The bench and gate-level runs include the new reset case (gatesim 24 of 24 items, the
twelve runs on the synthesized and the final netlist), the mutant check found the same four
survivors, the seven faults were planted and caught (1,628 s), and the record check found all 20
figures within 2% of ``runs/signoff.csv``; they are run 10's figures (setup +4.0 ps, hold +10.0 ps,
40.7 mW, 11,826 um2). The own checks were not run again: none reads the reset case.

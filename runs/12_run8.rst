Run 8: hold ECO on run 7's routed database
==========================================

Run 8 keeps run 7's routed database (``5_4_eco.odb``, after its four SLVT swaps) and runs the hold-ECO
stage on it with a margin, to show the stage working on a routed database and to widen run 7's hold
slack of 2.3 ps at FF. Two forms of the stage were run: hold buffers with an incremental route (commit
``f97a3af``), which was stopped, and threshold swaps (commit ``d68b283``), which made the final views.
Both ran on this machine with 14 threads and nothing else heavy beside them.

Cause
-----

Run 7's flow and sign-off both read 2.3 ps of hold at FF, on the scan link from
``u_descriptor.u_sampler.corner[255]`` to ``u_descriptor.gen_byte[34].stored[4]``. On run 5's final
views sign-off read hold 2.6 ps worse than the flow, and at the chip the block's clock arrives through
the chip's own tree, so a few picoseconds leave no room. The stage had acted only on failing endpoints,
so it had not been seen to change a routed database.

An STA session on the routed database with the swap session's extraction found 28 register and SRAM
endpoints under 10 ps of hold, all with 109 ps or more of setup slack at SS. Their paths are short: a
launching register, mostly ``SDFHx1_ASAP7_75t_L``, and up to three RVT cells, mostly earlier hold buffers::

    u_descriptor.gen_byte[34].stored[4]/SI   2.31 ps   SDFHx1_L BUFx2_R
    u_descriptor.gen_byte[44].stored[2]/SI   5.88 ps   SDFHx1_L BUFx2_R BUFx2_R
    u_select.first_slot_row[6]/D             5.99 ps   SDFHx1_L AOI21x1_R
    u_select.written_row[1]/D                6.20 ps   SDFHx1_L AND3x1_R AOI21x1_R
    ...
    u_descriptor.u_sampler.corner[775]/SI    7.68 ps   BUFx2_R BUFx2_R BUFx2_R (from scan_in[7])

The 10 ps margin covers run 5's 2.6 ps flow-to-signoff difference and leaves the rest for the chip's
flat timing.

First form: hold buffers and an incremental route (stopped)
-------------------------------------------------------------

The stage at ``f97a3af`` put a ``BUFx2_ASAP7_75t_R`` in front of each of the 28 endpoints, placed the
buffers with every other cell locked, destroyed the wires of the 28 split nets and ran
``global_route -end_incremental`` and ``detailed_route``, catching DRT-1231 to destroy the named nets'
wires and route again, three times at most::

    hold_eco: 28 endpoints under a hold margin of 10.0 ps
    hold_eco: 28 buffers, 28 split nets, 28 wires destroyed, 56 nets to route
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 90% with 1377 violations.
        elapsed time = 00:33:53, memory = 32389.25 (MB).
    [ERROR DRT-1231] Pin u_descriptor.u_sampler.gen_lane\[2\].u_lane.lower_terms\[3\]$_DFF_P_/SE does not have access point
    hold_eco: ... has no access point, so the wires of net2114 are destroyed too

The second route, in the same session, kept the first one's markers and ended its first two passes
with about 3,000, nearly all spacing on M1 and M2 between wires that those passes do not rip up::

    [INFO DRT-0199]   Number of violations = 3036.      (pass 0, 36 min 59 s)
    Viol/Layer          M1     M2     V2     M3     M4
    Metal Spacing     1185   1760      0      7      0
    Short                0     22      3     23      0
    [INFO DRT-0199]   Number of violations = 2993.      (pass 1, 35 min 46 s)
    [ERROR DRT-1231] Pin u_softmax.reciprocal\[8\]$_DFFE_PN_/SE does not have access point
    [ERROR DRT-1231] Pin u_descriptor.u_sampler.band_held\[27\]$_DFF_P_/D does not have access point
    [ERROR DRT-1231] Pin u_select.window\[27\]$_DFF_P_/D does not have access point

The third route started, and the run was stopped 2 h 11 min after it began, with peak memory of
36.2 GB. Three findings decided the next step:

- Each incremental pass took 35 to 37 minutes, about as long as a full pass of run 7's route (37.9
  minutes for pass 0), though it routed only 56 nets. This points to the router's work in each tile,
  rather than to the wires that it lays, as the cost of a pass on this block; no profile was taken.
  The router time item has to remove that cost.
- The router's first three passes keep every net that still has wires, so the 2,945 spacing markers
  on M1 and M2, which run 7's route did not leave, could be repaired only in the later passes. Where
  they came from was not found: the run was stopped before the router wrote its marker report.
- DRT-1231 stopped the route twice, on pins of nets that the ECO had not touched (a scan-enable net
  of 22 pins among them).

A buffer ECO on this block therefore costs about as much as the full detailed route. The stage now
keeps buffers for failing endpoints only (``KPD_HOLD_ECO_BUFFER_MARGIN_PS``, 0 ps by default) and fixes
margin with threshold swaps first.

Second form: RVT twins on the hold paths
----------------------------------------

The stage at ``d68b283`` collects the LVT and SLVT cells on the paths of the endpoints under the
10 ps margin and swaps each to its RVT twin (``hold_eco_swaps.txt``). The twins have the same
footprint and pins in the kit's LEF, so no wire changes, the router's patches stay and the swap
session's parasitics still hold. A cell is left alone if the worst setup path through its output at SS
has less than 40 ps, which no cell had. Buffers follow only for endpoints that still fail::

    hold_eco: 28 endpoints under a hold margin of 10.0 ps, worst 2.31 ps
    hold_eco: 24 cells swapped to RVT, worst hold 2.31 ps before and 7.68 ps after
    hold_eco: 0 endpoints under a buffer margin of 0.0 ps
    5_5_hold.odb: 163.47 s, 3209500 kB

The 24 swaps are 23 launching registers (``SDFHx1_ASAP7_75t_L`` to ``_R``) and one ``AOI21x1``. The
stage took 2 min 44 s and ``final.tcl`` 3 min 46 s. Two endpoints stay under 10 ps:
``u_descriptor.u_sampler.corner[775]/SI`` at 7.7 ps, whose path from ``scan_in[7]`` holds only RVT
buffers, and ``u_select.window[548]/D`` at 9.99 ps, which read 10.00 ps before the swaps and so was not among
the 28. The stage swaps once and does not look again.

.. list-table:: Final views in the flow, run 7 against run 8 (extracted parasitics, ``final.tcl``)
   :header-rows: 1

   * - Figure
     - Run 7
     - Run 8
   * - setup WNS at SS
     - +6.3 ps
     - +6.3 ps
   * - hold WNS at SS / TT / FF
     - +17.2 / +9.9 / +2.3 ps
     - +19.9 / +13.8 / +7.7 ps
   * - worst clock-pin slew at TT
     - 34.5 ps
     - 34.5 ps
   * - register skew at SS / FF
     - 91.8 / 51.0 ps
     - 91.8 / 51.0 ps
   * - SRAM offset at FF
     - 72.1 ps
     - 72.1 ps

The worst paths are in ``run8_final_setup_ss.txt`` (``m_axis_tready`` into the egress output
registers, as in run 7), ``run8_final_hold_ff.txt`` and ``run8_final_clock.txt``. The hand-off views
were rebuilt from run 8's final database (``make views liberty-check``: each corner's model within
1.0 ps of the flat timing) and the power reports too (``make power-views``: 15.25, 8.26 and 0.49 mW,
as in run 7). The own checks passed on the final views (``make own-checks``, 27 minutes).

What stays open
---------------

The stage has still not inserted a buffer on a routed database and finished its route. The cost lies
in the router's time a pass, the same cause as the full route's 2 h 47 min, and fixing it is the
router time item. Threshold swaps reach only paths with an LVT or SLVT cell.

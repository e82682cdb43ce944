Runs 4 and 5: a balanced clock tree and scan chains by clock leaf
=================================================================

Both runs start from run 3's placed database (commit ``e45c459``, RTL unchanged since) and change only
the clock tree stage, so that they can be set against run 3 and against each other. Run 3's tree left the
unit means 60 ps apart and cost 12,107 hold buffers, most of them on scan links between flops of
different gated subtrees.

Changes to ``cts.tcl``
----------------------

After ``clock_tree_synthesis`` and before the SRAMs are hung on the tree, two new steps run.

* ``clock_balance.tcl`` walks the tree from ``clk``. Where the latest register below a net is still
  more than 20 ps early at SS against a target, a buffer of the driver's size goes between the net's
  driver and its loads. A net whose own registers are early while its subtree is not gets a buffer for
  those registers alone. Each round times the tree again.
* ``scan_restitch.tcl`` keeps each chain's flops, its first and its last, and orders the interior by
  clock leaf net, leaves in the order of their first flop in the placed chain. Links that cross a leaf
  fell from 9,653 to 2,148.

Run 4 (7 threads for the tree, 1,617 s) used a first version whose target was the 95th percentile of
each round's arrivals. The target then climbed with every round, and flops on nets that also fed later
subtrees could not be moved at all::

    clock_balance: round 0, target 566.7 ps, spread 135.7 ps, 94 subtrees delayed
    clock_balance: round 3, target 570.6 ps, spread 98.0 ps, 91 subtrees delayed
    clock_balance: round 11, target 580.9 ps, spread 98.0 ps, 35 subtrees delayed

Run 5 (commit ``2dbeeed``, 4 threads, 1,681 s) fixes the target at the first round's percentile and
splits a net's own registers off. It converged in five rounds with 217 buffers::

    clock_balance: round 0, target 566.7 ps, spread 135.7 ps, 94 subtrees delayed, 1 register groups split off
    clock_balance: round 4, target 566.7 ps, spread 66.4 ps, 25 subtrees delayed, 0 register groups split off
    clock_balance: round 5, target 566.7 ps, spread 58.9 ps, 0 subtrees delayed, 0 register groups split off

Global route (``global_route.tcl`` with the new repair step) ran on both. Run 4's took 2,565 s with 3
threads and run 5's 1,547 s with 4.

Figures
-------

==================================== ========== ========== ==========
Figure                               Run 3      Run 4      Run 5
==================================== ========== ========== ==========
Balancing buffers                    none       883        217
Hold buffers after the tree          12,107     4,134      3,662
Setup WNS after the tree (ps)        -12.1      -3.1       +0.6
Hold WNS at FF after the tree (ps)   -3.5       -0.5       -1.3
Register skew at FF after tree (ps)  78.3       64.6       52.0
Setup WNS at GRT before repair (ps)  -36.0      -33.7      -35.1
Setup WNS at GRT after repair (ps)   no repair  +4.5       +5.1
Hold WNS at FF at GRT (ps)           -4.4       +8.0       +8.0
Slew violations at GRT               0          9          0
Register skew at FF at GRT (ps)      75.3       65.8       57.4
Register skew at SS at GRT (ps)      119.8      98.0       80.4
SRAM offset at FF at GRT (ps)        53.0       61.7       58.3
Global route overflow                0          0          0
==================================== ========== ========== ==========

Repair at global route took run 5 from -35.1 ps to +5.1 ps with 84 cell swaps (42 of them to a faster
threshold) and 22 hold buffers. The worst paths before repair were logic paths in the softmax and the
selection (``u_softmax.stage_a_distance_1[7]``, ``u_select.candidate_score[7]``) and the east port's
``m_axis_tready`` to the egress data flops.

Decision
--------

Run 5 is routed. Its script is the committed one, it has no slew violation, and its skew is the lowest.
Run 4's detailed routing was started while run 5 was in global route and stopped when run 5 finished.
Detailed routing needs 25.8 GB, so only one runs at a time on this machine, with 14 threads.

The floorplan check reads run 5's utilization at global route as 50.5% (11,539 um2 of standard cells
over 22,853 um2 of macro-free core), below the window of 53 +/- 2%. The floorplan sized the core for 15%
growth after placement, and the balanced tree needed a third of run 3's hold buffers, so the cells grew
less. The outline derived at RTL freeze from this pass's cell area corrects it for later passes.

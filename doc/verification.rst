Verification
============

The design is checked against a bit-exact reference model written from the interface and arithmetic
documents. The model writes the stimulus and expected records of every case to ``tests/cases``, and a
self-checking testbench drives the ports from those files and compares every east beat.

Reference model
---------------

``model/kpd_model.py`` takes the west beats, with reset points, and returns the east beats. It follows
the interface rules for beats, packets, frames, errors, reset and record order, and the arithmetic
document for every value. ``model/gen_cases.py`` builds the cases from fixed seeds, so the committed
files can be checked against a fresh run (``make cases-check``). ``tests/test_model.py`` compares the
two tables with their formulas and checks hand-computed values. Each of its checks also runs on a
broken variant of the model (a corrupted table entry, half-up rounding, the exact exponential, no
Newton step and others) and must fail there.

Testbench
---------

``tb/kpd_tb.sv`` drives the ports only. Besides the beat-by-beat comparison it checks that no transfer
completes on either port while the block is in reset, that the first beat after a reset is accepted at
the third edge after ``rst_n`` rises, that ``tlast`` marks every fifth beat, that east data holds while
stalled, and that nothing is left over at the end. A watchdog ends a run that stops moving. It prints
the figures ``dot_width``, ``cell_cycles`` and ``band_latency_cycles``.

===================== =============================================================================
Run                   What it covers
===================== =============================================================================
workload              two back-to-back frames of 80 x 3 cells, the throughput and latency figures
stall                 a DSP stall of 46,000 cycles with points in the upper half of the band
gaps (two seeds)      random ingress gaps and egress stalls
settings              back-to-back frames with their own sizes, thresholds and scale sets, settings
                      sent after a frame's first cell, every configuration error, unknown packets
                      open across frame starts, a scale packet spread over the next frame, bad
                      scale packets after a complete one, all three scale sets held
weights               a weight packet inside a frame, a reset inside a weight packet, a long packet,
                      a frame that starts inside a weight packet
reset (two seeds)     resets in mid-cell, four of them one cycle apart so that the requantizer's
                      pipeline is met in each state of its four-cycle cadence, resets in mid-record
                      and inside a packet, reset while idle after a settings change, the first beat
                      after reset
truncate              frames closed early by a frame start and by short and long cells
corners               ties, plateaus, the border, the threshold, a zero descriptor, best points in a
                      band's last columns and at the frame's end, descriptor writes against corner
                      reads, scores whose products lie just above and below a step of 2^24
halfload              cells at half the full rate
idle                  a long idle stretch, then a small frame
===================== =============================================================================

Before every landing CI runs ``signoff`` for the bench, its mutants and coverage. The runs reach 99.6% of
the RTL's lines and 99.3% of its branches (``make function`` at commit ``be227b2``).

Mutants
-------

The mutant check passes (29 of 30 drawn over all modules, 17 of 20 in control logic, at commit
``be227b2``), and four mutants survive it. Each was simulated over all twelve runs with a
digest of every output in every cycle (the two reset runs again on the present reset case), and none
changes an output:

* ``kpd_select.sv``, a constant bit of ``FRONT_ALL`` inverted. The front is compared with the cell's
  column, which stays below 80, so 95 and 127 give the same answer.
* ``kpd_select.sv``, the unit's clock-gate enable stuck at 1. This only adds clock edges while the unit
  waits, and every flop then reloads its own value or a value that is recomputed before use.
* ``kpd_select.sv``, ``drain_count == 2'd1`` inverted. It moves ``push_kind`` one cycle earlier inside a
  two-cycle state in which nothing reads it.
* ``kpd_select.sv``, ``written_row_at`` stuck at 1. It matters only when a fetch waits beyond the
  frame's end cell while the last written cell lies in an earlier row than the end cell. A pass fetches
  a cell only after every earlier cell of the frame has been written, so the last written cell is then
  the end cell itself.

Some faults show only at one moment, and the cases are built to reach it:

* A stuck bit in the softmax's product tree (bit 13 of the third partial product, left out of the sum
  row) changes a score only when the product lies within 2^13 of a step of 2^24. The corners case ends
  with a 2 x 2 frame whose four points have products within 128 of a step, one above and one below a
  step in each of the two product lanes, and this mutant fails it.
* The sampler advancing without its corner read matters only when a descriptor write collides with a
  corner read. The corners case forces such collisions, and this mutant fails it.
* A requantizer stage valid that keeps its value through reset (``low_valid`` left out of the reset in
  ``kpd_requant.sv``) matters only when the reset comes in the one cycle of four in which a channel
  stands in that stage. The stage then passes one result out after the reset, and the descriptors of
  points in the next frame are wrong at ``m_axis_tdata``. The reset case makes four resets in mid-cell,
  300 to 303 cycles after the last accepted beat. Without random gaps they meet the requantizer in
  each of its four states, and with seed 3 in three of them, the state that this fault needs among
  them. This mutant fails both reset runs, each with eight mismatched descriptor beats in five point
  records. With the reset left out of any one of the requantizer's six stage valids, the run without
  random gaps fails; the run with seed 3 fails for four of them and passes with ``operand_valid`` or
  ``round_valid`` kept through reset.

Own checks
----------

Each check below is the project's own, covers something that ``signoff`` does not measure, and was
seen to fail once on a bad input. The figures are from run 10's final views (RTL of commit
``950fcc7``, flow of ``ee2f346``). The checks that confirm a figure of the requirements also have a fault in
``signoff/kpd.toml`` (``tests/faults``), which ``signoff``'s faults check plants in a copy of the
project. The release run (``--release``) on run 10's rebuilt final views planted all seven, the
power, clock and scan faults among them, and caught each, as on runs 7, 8 and 9.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Check
     - Run 10 final views
     - Seen failing on
   * - ``scripts/check_constraints.tcl``
     - pass (CI placement)
     - an SDC naming a port that does not exist; an SDC without the east output delays (130
       unconstrained endpoints); run 1's placed database, whose repair buffers were not on the
       supplies (34,574 pins); run 3's CI placement, where ``rst_n`` had no input delay
   * - ``scripts/check_floorplan.tcl`` (``make floorplan-check-final``)
     - every item passes, utilization 54.2% (53 +/- 2%)
     - a database with ``s_axis_tdata[0]`` moved to the north edge; run 5's own utilization (50.5%);
       a copy with 10% of the gate area removed (48.4%)
   * - ``make latency-check``
     - worst band 1,533 cycles (workload and settings), 1,476 (gaps), 1,027 (half load) on the RTL
       and on run 10's final netlist; the stall case reported apart
     - an event log with one band's records held back (2,049 cycles), a band without its records, and
       truncated, empty, unparsed and absent logs (``make latency-check-bad``)
   * - ``make scan-check``
     - eight chains of 1,667 flops; no SRAM word changed during shift or after capture
     - a netlist with one scan enable tied low and one SRAM enable tied high; wrong expected lengths
       and polarities; a chain rewired to skip a flop
   * - ``make xcheck``
     - no unknown ``s_axis_tready``, ``m_axis_tvalid`` or ``m_axis_tlast`` at 398 edges after reset
     - a netlist whose ``m_axis_tvalid`` buffer reads an undriven net
   * - ``make power-check``, ``make power-views``
     - 15.30 mW full, 8.26 mW half, 0.51 mW idle (standard cells at TT, extracted); idle 3.3% and
       half 54.0% of full load; reports in ``views/power``
     - the full and half activity files swapped (195.6%); idle activity with every gate open
       (148.6% on a placed database); a spoilt report figure and a spoilt activity file
       (``make power-views-bad``)
   * - ``make gating-check``
     - 13,335 of 13,338 flops (99.98%) behind a gate; ungated: ``u_ingress.input_ready`` and the two
       reset synchronizer stages
     - a netlist with every softmax flop on the root clock (85.0%); every clock gate bypassed (0%)
   * - ``make slvt-check``
     - 85 of 77,074 cells (0.11%)
     - a database with every third cell swapped to SLVT (33.3%)
   * - ``make clock-check``
     - SRAMs ahead of the registers' mean at FF by 74.0 ps on average and 62.2 ps at the latest (at
       least 58)
     - run 5's final views (54.2 ps); SRAM clock buffers swapped for delay cells (-44.3 ps)
   * - ``make liberty-check``
     - 16 figures at each corner within 2 ps or 1%, the largest difference 1.65 ps
     - a model with one arc scaled by 1.1, a dropped hold arc, another corner's file and a missing
       file
   * - ``flow/scripts/eco_route.py``, the hold ECO's route session
     - 4 nets routed with no marker; all 78,510 held nets unchanged against ``5_4_eco.odb``, opcode by
       opcode (run 10)
     - a copy of ``5_4_eco.odb`` in which one held net has lost its wire (``make hold-eco-bad``)
   * - ``tests/test_model.py``
     - 97 tests pass
     - broken variants of the model, corrupted table entries
   * - testbench checks
     - every run passes
     - stand-ins that violate each rule (a beat taken during reset, a wrong ``tlast``, an overwritten
       beat, a late band, a hang, a missing or extra record)

The scan check first failed on run 5's final netlist: 3 known words had changed, though no SRAM was
enabled at a shift edge. It compared the words after the capture edge that follows the shift, where
the block runs from the random shifted state and may write an SRAM. It now compares them before
``scan_en`` falls and prints the count after capture as well (0 during shift, 3 after capture on run
5). The simulation for power uses behavioural models for the flops and clock gates, because the kit's
sequential models ran at about 140 cycles a second on this netlist, and the kit's models for every
other cell. The scan check compares 64 bits a chain to stay near ten minutes.

``signoff``'s gate-level simulation passed all twelve runs from three random starts and from all ones
on the synthesized netlist and on run 10's final netlist.

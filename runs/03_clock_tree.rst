Run 2, clock tree stage
=======================

``flow/scripts/cts.tcl`` on run 2's placed database (commit ``68186b7``), 8 threads, 938 s. The script
takes the SRAM clock pins off before the tree is built, builds one tree from ``clk`` through the RTL's
coarse and fine clock gates with BUFx12 and BUFx8 in LVT, then hangs each SRAM on a buffer of its own
unit's tree, chosen so that it arrives about 60 ps ahead of the registers' mean at FF. The port budgets
are read again against the mean arrival, and setup and hold are repaired.

Clock arrivals after repair (ps)::

    clk    registers  ss      12562    486.0    525.0    580.6     94.5
    clk    registers  ff      12562    279.0    299.6    335.3     56.2
    clk    srams      ff          9    232.6    244.4    262.5     30.0
    clk    offset     ff     SRAMs ahead of the registers' mean by 55.2 ps

Repair lines::

    [INFO RSZ-0094] Found 187 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0046] Found 6999 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 11033 hold buffers.
    setup_wns_ss_ps -92.2
    hold_wns_ff_ps -0.6

Before repair the worst endpoints were the coarse clock gates' enables (-318 ps at
``u_softmax.u_clock_gate.u_icg/ENA``). Their gates sit near the root while the enabling flops sit at the
leaves, 400 to 500 ps later at SS, and repair recovered them. What stays is:

* ``m_axis_tready`` to the egress data and count flops (-55 ps): the port's budget now counts from the
  mean arrival of 558 ps, the endpoints arrive at 526 ps, and a hold buffer of 82 ps sits on the port;
* ``rst_n`` to the first synchronizer stage (-88 ps): the SDC gave the port both an input delay against
  the mean arrival and a one-cycle bound, so the bound counted the 558 ps of clock latency;
* 23 endpoints in the dot product's first carry-save stage, by a few picoseconds.

Fixes, commit ``e45c459``: the egress loads its output register from two prepared beat slots so that
``m_axis_tready`` drives one gate and the enable tree; ``rst_n`` keeps only its bound; the dot product's
tree takes three stages; the requantizer's add and the selection's abandon decision get a stage each.

Hold: 11,033 buffers, most on scan inputs between flops of different gated subtrees (56 ps of skew at
FF). A smaller skew would save most of them and is the next item for the tree. The SRAM offset reached
55 ps of the 60 ps aimed at.

Not checked: routing, extracted parasitics.

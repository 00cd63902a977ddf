Run 09: capture-mode hold under the kit's newer cell Liberty
============================================================

Sign-off times the cells with the Liberty of the layout flow's platform (revision 0.1.3). The kit ships revision
0.1.4, which synthesis and the project's clock tree check read, and which is slower on some paths. The final layout
of run 08 was timed again with 0.1.4, with the same netlist, constraints and sign-off parasitics, one mode and
corner a session (``make kit-timing``, ``scripts/report_kit_timing.tcl``). The same script with the platform's
Liberty gives sign-off's figures to the picosecond (capture fast hold +0.045 ns, func fast hold +0.089 ns), so the
difference is the Liberty alone. Run 08's layout with 0.1.4 (ns)::

    mode     slow setup  slow hold  fast setup  fast hold
    func     +0.255      +0.204     +3.019      +0.075
    shift    +5.274      +0.283     +8.026      +0.075
    capture  +1.449      +0.148     +6.258      -0.004

    u_lite.cmd_wdata[29]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    0.80    0.79    0.00 (VIOLATED)
    u_lite.cmd_wdata[14]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    0.81    0.81    0.00 (VIOLATED)

Capture mode misses hold by 4 ps at the fast corner, from the bus-side write data registers into the core-side
command registers of ``lite_slave``. The cause is in the flow: the repair behind the tree and the ECO stage timed
the functional and shift modes only. In functional mode the bus clock reaches the block at least 0.1 ns after
``clk``, which pads these paths, and in capture mode both sides take the scan clock together. So capture mode kept
only what the other modes' repair happened to leave, +0.045 ns at sign-off with 0.1.3.

The timing modes of the flow (``flow/timing_modes.tcl``) now hold capture mode as well, with a scene at each
corner, so the repair behind the tree, the repair at global routing and the ECO stage pad its hold to the same
margins as the other modes. The flow was run again from synthesis in a scratch build, followed by ``make eco``.

Sign-off's slack, electrical, clocks, routing, antenna and parasitics checks on the new final layout all pass::

    figures: wire_length_um=2.8558e+06 period_ns=8.695 setup_slack_ns=0.54647 hold_slack_ns=0.089223

and with the kit's 0.1.4::

    mode     slow setup  slow hold  fast setup  fast hold
    func     +0.260      +0.206     +3.075      +0.072
    shift    +5.050      +0.232     +7.999      +0.072
    capture  +1.452      +0.232     +6.261      +0.072

=============================  ===============  ===============
figure                         run 08           this run
=============================  ===============  ===============
worst setup, sign-off          +0.558 ns        +0.546 ns
worst hold, sign-off           +0.045 ns        +0.089 ns
capture hold fast, sign-off    +0.045 ns        +0.107 ns
worst hold, kit's 0.1.4        -0.004 ns        +0.072 ns
worst setup, kit's 0.1.4       +0.255 ns        +0.260 ns
ECO hold buffers               104              128
=============================  ===============  ===============

The whole sign-off of this flow from a clean checkout is the release run, run 10.

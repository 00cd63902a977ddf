Run 07: clock skew, traced to the leaves that drive SRAM pins
==============================================================

Run 06 missed the clock skew target at the slow corner by 12 ps (0.612 ns against 0.6 ns). The flow of run 06 was
run again from the same netlist, and it gave the same layout and the same figures. The clock tree check now splits
the window by kind of pin and prints the clock path of the latest and the earliest sink. All figures below are
from the check on the routed design ahead of the ECO stage, with sign-off's extraction of it (``make eco`` writes
that extraction), late arrivals with the constraints' derates.

Where the 0.61 ns came from
---------------------------

At the slow corner, run 06 (ns)::

    clk         sinks 4355  insertion 2.193  earliest 1.581  skew 0.612
    clk macros     12       1.808            1.581           0.227
    clk flops    4343       2.193            1.641           0.552
    clk gates    1211       1.864            1.580           0.285

The register pins alone spread over 0.552 ns, so only 60 ps of the window is the SRAMs' advance over the earliest
flop. The rest is imbalance, and the traces show where it sits::

    latest  u_capture.g_bank[2].dout[4]/CLK
      u_capture.g_bank[2].u_dout_gate.u_cell  sg13g2_slgcp_1  2.191 ns  fanout 4   70.9 um to the flop
      clk_tree_g0_leaf0                       sg13g2_buf_1    1.821 ns  fanout 8
      clk_tree_g0_trunk0                      sg13g2_buf_16   1.218 ns  fanout 8   1000.7 um to the leaf
      u_clk_mux_g0.u_cell                     sg13g2_mux2_2   0.834 ns
    earliest  u_cap_bank0.u_macro/A_CLK
      clk_tree_g0_leaf21                      sg13g2_buf_4    1.575 ns  fanout 8
      clk_tree_g0_trunk2                      sg13g2_buf_16   1.228 ns  fanout 8
      u_clk_mux_g0.u_cell                     sg13g2_mux2_2   0.834 ns

Both sinks are two buffer levels below the same root, and the trunks reach their leaves at the same time
(1.218 and 1.228 ns). The gate clone sits 71 um from its flops, which is normal for a cluster. The difference comes
from the leaf level. The balance step had slowed the latest sink's leaf from sg13g2_buf_8 to sg13g2_buf_1 to bring
its flops to the tree's latest sink, as it does for every leaf that only drives clock gates. A leaf that drives SRAM
or flop clock pins itself keeps sg13g2_buf_8 or sg13g2_buf_4 for the clock slew limit, so the step could not slow
it, and root g0 got no delay cells because it holds the tree's latest branch. The eight such leaves of g0 were left
0.15 to 0.34 ns early at the latest flop below them, and their SRAM and flop pins a clock gate delay (about 0.3 ns)
earlier again.

The estimate on which the tree is balanced (global routes, slow corner) runs 0.11 ns behind sign-off's extraction
on average at every leaf size, so it shifts the window without widening it. The weakest leaves err a little more
(sg13g2_buf_1 up to 0.167 ns, sg13g2_buf_2 up to 0.193 ns), which adds some tens of picoseconds at the late end.

Fix
---

The balance step now puts delay cells (sg13g2_dlygate4sd3_1, then sg13g2_buf_1 as the finer step) ahead of each
leaf buffer that drives SRAM or flop clock pins, while the latest sink below that leaf stays within the tree's
latest sink, before the leaf sizes are chosen. The leaf keeps its strong buffer, so the clock slew at the SRAM pins
is unchanged, and the SRAM pins stay a clock gate delay ahead of the flops of their leaf, at the early end of the
window as the plan asks. The eight direct leaves of root g0 got 15 cells in all. The clock structure check
counts these cells apart from buffer levels and allows at most twice CLOCK_DELAY_LIMIT of them on a path.

The SRAM clock pins now come later, which leaves their data inputs 25 ps of hold at the fast corner
(``u_capture.g_bank[0].wdata_q[51]`` to ``u_cap_bank0.u_macro/A_DIN[51]``) against 36 ps in run 06. The ECO stage
therefore pads every path under its hold margin up to it, with the margin at 0.05 ns. That added 104 hold buffers.

Figures
-------

Functional mode, clk (bus clock s_axil_aclk in brackets), routed design before the ECO stage:

=========  ==========================  ==========================  ==========================
corner     insertion before / after    skew before / after         SRAM pins before / after
=========  ==========================  ==========================  ==========================
slow       2.193 / 2.169 (2.105/2.110) 0.612 / 0.393 (0.338/0.342) 1.581-1.808 / 1.776-1.873
typ        1.406 / 1.378 (1.330/1.333) 0.412 / 0.240 (0.216/0.219) 0.994-1.159 / 1.138-1.182
fast       0.935 / 0.922 (0.894/0.896) 0.280 / 0.174 (0.141/0.142) 0.655-0.785 / 0.749-0.786
=========  ==========================  ==========================  ==========================

At the slow corner the register pins now spread over 0.311 ns (1.858 to 2.169) and the gate inputs over 0.267 ns.
The latest sink is still behind an sg13g2_buf_1 leaf (``clk_tree_g0_leaf22``, 2.167 ns at the gate), and the
earliest is the read clock of ``u_ref_ring_hi`` (1.776 ns), on a leaf of root g1 that was within one trim step of
the target.

Sign-off's timing checks (slack, electrical, clocks, routing and antenna) on the layout after the ECO stage::

    PASS  antenna      1 of 1 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  routing      6 of 6 items passed
    PASS  clocks       24 of 24 items passed
    figures: wire_length_um=2.8477e+06 period_ns=8.695 setup_slack_ns=0.55757 hold_slack_ns=0.045358

=====================  =============  ======================  =====================
figure                 run 06         margin 0.02 (this run)  margin 0.05 (this run)
=====================  =============  ======================  =====================
worst setup slack      +0.533 ns      +0.559 ns               +0.558 ns
worst hold slack       +0.036 ns      +0.025 ns               +0.045 ns
hold at SRAM inputs    +0.036 ns      +0.025 ns               +0.089 ns (func, fast)
=====================  =============  ======================  =====================

The worst hold path is now in capture mode at the fast corner (``u_lite.w_data[29]`` to ``u_lite.cmd_wdata[29]``,
bus clock), which the change does not touch. The whole sign-off of this flow from a clean checkout is run 08.

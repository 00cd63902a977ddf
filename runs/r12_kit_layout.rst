Runs 12 and 13: the layout rebuilt on the kit's views
=====================================================

With the kit's Liberty in the layout flow and in the sign-off configuration (commit ``fd6c05e``), the design was
built again from synthesis in the working build with ``make signoff`` (run 12). The flow's repairs now see the
heavier pin loads of revision 0.1.4, and the ECO stage pads hold on sign-off's own extraction as before::

    ECO before, on the parasitics read: setup 0.517 ns, hold -0.031 ns, TNS 0.000 ns
    ECO after, on the router's extraction: setup 0.568 ns, hold 0.101 ns, TNS 0.000 ns

Sign-off failed two checks::

    FAIL  electrical   25 of 28 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_cap_bank1.u_macro/A_CLK 0.6232 ns (at most 0.5952)
    FAIL  record       fail power_mw: 56.501, recorded as 55.064 (within 1.1)

The record failure is expected, since the record held release 1.0's figures on the platform's views. The slew
miss is in the tree. The leaf ``clk_tree_g0_leaf10`` drives the clock pin of capture bank 1 and seven clock gates,
over 0.25 pF of wire to the SRAM's pin edge. The balance step had left it at ``sg13g2_buf_4``, the second of the two
sizes allowed for a leaf with direct sinks. In release 1.0 the same leaf happened to stay at ``sg13g2_buf_8``. The
other nine SRAM clock pins read 0.13 to 0.26 ns. A bound on the slew that the balance step itself estimates was
tried first and stopped after routing (run 12b): with a bound of 0.47 ns (the SRAM's 0.595 ns less the 20%
slew margin) the leaf still stayed at ``sg13g2_buf_4``, because the global-route estimate read 0.397 ns at that pin
where the routed net has 0.623 ns.

A leaf that drives an SRAM clock pin now keeps ``sg13g2_buf_8`` (``flow/clock_balance.tcl``, commit ``0623cc7``).
The flow was run again from synthesis in a scratch build, then ``make eco`` and the whole sign-off with
``--record`` (run 13). The pin reads 0.254 ns, and sign-off gives ``SIGNOFF PASS fbrx_align: 29 passed``, with
the record written from this layout (commit ``47e9f2c``). The shift variant (power, ir) and every one of the
project's own checks pass on it too.

Worst setup and hold per mode and corner, in ns, sign-off on the kit's views:

==========  ===================  ===================  ===================
mode        slow                 typical              fast
==========  ===================  ===================  ===================
func        +0.542 / +0.221      +2.398 / +0.142      +2.993 / +0.087
shift       +5.456 / +0.322      +7.165 / +0.194      +8.136 / +0.103
capture     +1.266 / +0.322      +4.464 / +0.194      +6.218 / +0.103
==========  ===================  ===================  ===================

Against release 1.0 on the same views (run 11), setup at the slow corner is +0.542 against +0.260 ns in
functional mode, +5.456 against +5.050 in shift and +1.266 against +1.265 in capture, and hold at the fast corner
is +0.087, +0.103 and +0.103 against +0.072 in every mode. The capture figure is the one with no room to spare:
its worst paths run from ``scan_in[8]`` to ``scan_in[11]``, whose inputs carry some 6 ns of delay cells for hold
in shift mode, where the last group's clock arrives 4.5 ns after the first. How much of that padding the repair
leaves sets this figure, and it came out 1.7 ps better than release 1.0's. Run 12's layout had +1.238 ns there.

The hold pad of the ECO stage stays at 0.05 ns. The clock skew rose, as the SRAM leaves keep their strongest
buffer and their pins now come earlier: 0.477 ns at the slow corner (release 1.0 on the kit's views: 0.398),
0.347 at typical and 0.253 at fast, within the 0.6 ns target. Hold buffers rose from 4.80% to 5.28% of the cell
area.

Run 11: the kit's timing views against the platform's
=====================================================

Release 1.0 was signed off with the layout flow platform's cell Liberty (revision 0.1.3) and 512x64 SRAM Liberty,
with the kit's 512x32 two-port SRAM Liberty, which the platform lacks. Every timing step moves to the kit's own
views: cells 0.1.4, both SRAMs from the kit, the kit's -55 C SRAM views at the fast corner as before. This run
records what differs between the two sets of views and how release 1.0's layout times on each, before anything
changes. Nothing was rebuilt: run 10's final netlist (``pnr/eco/fbrx_align.v``) and sign-off's extracted
parasitics (``signoff/fbrx_align/parasitics``) were read in place, with ``make view-compare`` at ``3690b1d`` plus
this change::

    make -j3 view-compare BUILD=<scratch> FINAL_NETLIST=<run 10 build>/pnr/eco/fbrx_align.v \
        SPEF_DIR=<run 10 build>/signoff/fbrx_align/parasitics

It times the netlist in every mode (func, shift, capture) at every corner (slow, typ, fast) on both revisions with
``scripts/report_view_timing.tcl``, one ``sta`` session each (18 sessions, 5 minutes), pairs the worst endpoints
of the two revisions, and compares the cell Liberty and the 512x64 SRAM Liberty at the three corners and the
LEFs with ``scripts/compare_views.py``. It replaces ``make kit-timing`` and ``scripts/report_kit_timing.tcl``.

The timing session
------------------

``report_view_timing.tcl`` reads and sets what sign-off's timing session does: the parasitics before the
constraints and again after them, propagated clocks, on-chip variation, recovery, removal and clock gating checks,
and the SRAMs left out of the registers whose mean clock arrival the port budgets count from (the sign-off command's
constraint procedures find them in the layout database, which ``sta`` has not, so the script names them). On the platform's
views it gives sign-off's figures of run 10 (``build/handoff/timing.txt``) to the picosecond, all 18 of them.

The old ``report_kit_timing.tcl`` read the constraints before the parasitics and counted the SRAMs' clock pins
among the registers, so the input budgets counted from another register. Its hold figures and the setup of
paths between registers were right, but the setup of paths from input ports was not: on the platform's views it
gives func fast setup +3.153 ns and capture slow setup +1.543 ns, where sign-off has +3.076 and +1.367. The kit
figures of runs 09 and 10 for those cases were optimistic by as much: with 0.1.4, capture slow setup is +1.265 ns,
not +1.452, capture fast +6.182, not +6.261, and func fast +3.010, not +3.075. Their func slow setup (+0.260), the
shift figures and every hold figure (+0.072 at fast) stand.

What differs
------------

Cell Liberty, 0.1.3 (platform) against 0.1.4 (kit), from ``liberty_cells_{slow,typ,fast}.txt``. The header::

    21,22c21,22
    <   date : "$Date: Fri Jun 13 13:26:46 2025 $";
    <   revision : "$Revision: 0.1.3 $";
    ---
    >   date : "$Date: Tue Nov  4 18:39:49 2025 $";
    >   revision : "$Revision: 0.1.4 $";

Both have the same 84 cells and the same 330 timing arcs (pin, related pin, type and sense); no table index moved.
The tables barely move: in 94 of 511 delay tables and 94 of 511 transition tables some entries change, by 4 ps
at most, and a handful of constraint tables by 3 ps (ns; a table's change is that of its entry that moves most)::

    corner  kind        changed  abs median  abs max  rel median  rel max
    slow    delay       94/511   0.00052     0.00422  0.05%       0.23%
    slow    transition  94/511   0.00139     0.01474  0.16%       0.68%
    slow    constraint  13/177   0.00270     0.00270  1.50%       13.00%
    typ     delay       94/511   0.00029     0.00385  0.04%       0.27%
    typ     transition  94/511   0.00082     0.00306  0.12%       0.50%
    typ     constraint  9/177    0.00257     0.00295  0.79%       10.65%
    fast    delay       94/511   0.00023     0.00145  0.06%       0.21%
    fast    transition  94/511   0.00052     0.00661  0.12%       0.66%
    fast    constraint  4/177    0.00266     0.00282  1.25%       5.35%

The large relative constraint changes are entries near zero (``sg13g2_sdfrbp_2`` removal from 0.0208 to 0.0235
ns). The largest delay change, ``sg13g2_a21oi_2`` Y from B1 when ``(A1 * !A2)``, cell_rise, row 4 (slow)::

    <             "0.144774, 0.41833, 0.56379, 0.798397, 1.19061, 1.84804, 2.93287", \
    ---
    >             "0.144775, 0.418305, 0.563787, 0.798371, 1.19062, 1.84382, 2.93282", \

What does move is the pins' capacitance. 0.1.3 gives each input pin's rise and fall capacitance range as a single
value; 0.1.4 spreads 195 rise and 199 fall ranges around it. OpenSTA loads late paths with the high end and early
paths with the low end, so every net's load grows for setup and shrinks for hold::

    961c961
    <       rise_capacitance_range (0.00255682, 0.00255682);
    ---
    >       rise_capacitance_range (0.00238449, 0.00269146);

    corner  range  low end median / lowest  high end median / highest  highest rise
    slow    rise   -10.0% / -78.8%          +8.8% / +64.3%             sg13g2_dllr_1 GATE_N
    slow    fall   -8.9% / -80.8%           +9.6% / +64.6%             sg13g2_slgcp_1 GATE
    typ     rise   -11.7% / -76.1%          +10.1% / +64.5%            sg13g2_dllr_1 GATE_N
    typ     fall   -9.3% / -77.4%           +10.6% / +63.8%            sg13g2_einvn_8 A
    fast    rise   -12.8% / -74.5%          +10.0% / +70.2%            sg13g2_einvn_8 A
    fast    fall   -9.8% / -75.3%           +10.2% / +72.4%            sg13g2_einvn_8 A

The ranges are the whole timing difference: the kit's 0.1.4 with its ``capacitance_range`` lines deleted (a
scratch copy, timed with the same script) gives the platform's figures to the picosecond, func slow +0.546/+0.218
and capture fast +6.236/+0.107 ns. The rest differs in form only: 48 cell footprints renamed (``"AO21"`` to
``"a21o"``), ``sdf_cond`` with ``&&`` for ``&`` (18), ``sdf_edges`` added to 150 check arcs, register and latch
functions with ``!`` for a trailing ``'`` (``!RESET_B`` for ``RESET_B'``, 27), pin capacitances and five leakage
figures in the sixth digit.

512x64 SRAM Liberty, platform against kit, from ``liberty_sram512x64_{slow,typ,fast}.txt``: both revision 1.0.4,
the same cell, 27 arcs and tables at all three corners. One line differs, the same at every corner, the limit of
the read data bus ``A_DOUT``::

    1462c1462
    < 	   max_capacitance  : "6.4e-14" ;
    ---
    > 	   max_capacitance  : 0.064 ;

In pF, the platform's limit reads as 6.4e-14 pF. Sign-off already reads a repaired copy of the platform's file with
0.064, so this changes nothing that sign-off saw. The 512x32 two-port SRAM Liberty was the kit's on both sides.

LEF, platform against kit (``lef_*.txt``). The cell LEF differs in the bus-bit characters only (1 line), and the
512x64 SRAM LEF not at all; the platform has no 512x32 LEF, and the flow reads the kit's. The technology LEF
differs in more than the bus-bit characters: 13 lines against 16, of which 8 are comments (``duoble`` spelled
``double``) and via rule names; the others, from ``lef_tech.txt``::

    @@ line 136 of the first, 136 of the second, in LAYER Metal2
    -   WIREEXTENSION 0.10 ;
    @@ line 282 of the first, 281 of the second, in LAYER TopMetal1
    -   PITCH		2.28 ;
    +   PITCH		3.28 ;
    @@ line 324 of the first, 323 of the second, in LAYER TopMetal2
    +   SPACINGTABLE
    +   PARALLELRUNLENGTH 0.00   50.00
    +   WIDTH 0.00         2.0    2.0
    +   WIDTH 5.00         2.0    5.0 ;
    @@ line 1175 of the first, 1178 of the second, in ViaRULE viagen56
    - ViaRULE viagen56 GENERATE
    + ViaRULE viaTop1Array GENERATE
    @@ line 1177 of the first, 1180 of the second, in ViaRULE viagen56
    -     ENCLOSURE 0 0 ;
    +     ENCLOSURE 0.1 0.1 ;
    @@ line 1179 of the first, 1182 of the second, in ViaRULE viagen56
    -     ENCLOSURE 0.61 0.61 ;
    +     ENCLOSURE 0.42 0.42 ;
    @@ line 1190 of the first, 1193 of the second, in ViaRULE viagen67
    -     ENCLOSURE 0.55 0.55 ;
    +     ENCLOSURE 0.5 0.5 ;

So Metal2 loses its wire extension, TopMetal1's routing pitch grows from 2.28 to 3.28 um, TopMetal2 gains a
spacing table for wide wires, and the generated TopVia1 arrays (renamed ``viaTop1Array``) take 0.1 um of Metal5
around the cuts instead of none and 0.42 um of TopMetal1 instead of 0.61, the TopVia2 arrays (``viaTop2Array``)
0.5 um of TopMetal2 instead of 0.55. None of this touches the timing of a built layout. But the layout flow routes
signals up to TopMetal1 and generates the power grid's vias from Metal5 up to TopMetal2 with these rules, so a
layout built on the kit's technology LEF would have other TopMetal1 tracks and other top vias.

Before: release 1.0 on both revisions
-------------------------------------

Worst slack and TNS of run 10's final layout, ns, from ``table.txt`` and the 18 session reports (change is kit
less platform)::

    mode     corner  platform setup/TNS  hold/TNS      kit setup/TNS   hold/TNS      change setup/hold
    func     slow    +0.546/0.000        +0.218/0.000  +0.260/0.000    +0.206/0.000  -0.286/-0.012
    func     typ     +2.542/0.000        +0.141/0.000  +2.456/0.000    +0.131/0.000  -0.086/-0.010
    func     fast    +3.076/0.000        +0.089/0.000  +3.010/0.000    +0.072/0.000  -0.066/-0.017
    shift    slow    +5.094/0.000        +0.269/0.000  +5.050/0.000    +0.232/0.000  -0.044/-0.037
    shift    typ     +6.962/0.000        +0.186/0.000  +6.927/0.000    +0.149/0.000  -0.035/-0.037
    shift    fast    +8.024/0.000        +0.107/0.000  +7.999/0.000    +0.072/0.000  -0.025/-0.035
    capture  slow    +1.367/0.000        +0.269/0.000  +1.265/0.000    +0.232/0.000  -0.102/-0.037
    capture  typ     +4.507/0.000        +0.186/0.000  +4.437/0.000    +0.149/0.000  -0.070/-0.037
    capture  fast    +6.236/0.000        +0.107/0.000  +6.182/0.000    +0.072/0.000  -0.054/-0.035

The platform's column is sign-off's figures of run 10 (``build/handoff/timing.txt``) to the picosecond.

Every figure keeps a positive margin on the kit's views; the least are +0.260 ns of setup (func, slow) and
+0.072 ns of hold (every mode, fast), both on paths that the platform's views did not rank first.

The design's worst paths
------------------------

From ``paths.txt``: the five worst endpoints of each revision, paired by endpoint (ns, kit less platform; data is
the arrival less that at the startpoint, launch the startpoint's arrival, which holds the clock tree)::

    mode, check, corner  endpoint (startpoint)                          platform  kit     arrival  data    launch
    func setup slow      u_equalizer.history[32]/SCD (scan_in[8])       +0.546    +0.539  +0.006   +0.006  +0.000
    func setup slow      u_gain.product_ii[30]/D                        +0.703    +0.260  +0.400   +0.350  +0.050
                           (u_lms.g_coef[0].applied[4])
    func setup slow      u_lms.product_iq[30]/D (u_lms.regressor_q[1])  +0.773    +0.349  +0.441   +0.388  +0.052
    shift setup slow     scan_out[9] (u_capture.cap_data[27])           +5.094    +5.050  +0.045   +0.004  +0.041
    capture setup slow   u_equalizer.history[18]/SCD (scan_in[11])      +1.367    +1.267  +0.055   +0.006  +0.049
    func hold fast       u_cap_bank7.u_macro/A_ADDR[0]                  +0.089    +0.076  -0.027   -0.000  -0.027
                           (u_capture.g_bank[7].addr_q[0])
    shift hold fast      u_ref_delay_line.delayed[289]/SCD              +0.107    +0.089  -0.024   -0.001  -0.023
                           (u_ref_delay_line.delayed[283])
    every mode, hold     u_capture.cap_index[1]/D                       +0.116    +0.072  -0.032   -0.000  -0.032
      fast                 (u_capture.pair_index[1])

Register names are given without the suffixes that synthesis gave them (``$_DFF_PP0_``, ``$_DFFE_PP0P_``).

Over the paired endpoints the arrival moves, setup at slow: func +0.005 to +0.441 (median +0.396), shift +0.040 to
+0.046, capture +0.054 to +0.056; hold at fast, every mode: -0.032 to -0.024 (median -0.027); at typ, setup +0.030
to +0.049 and hold -0.042 to -0.029.

The long register paths of the multipliers (``u_lms`` into ``u_gain`` and ``u_lms``'s own products, about 7 ns of
logic) slow down by 0.35 to 0.39 ns in their data path alone, about 5%, as loads some 9% heavier would give; they
take func's worst setup from the scan inputs, whose bounded paths move by 6 ps. The other port paths move with the
clock tree, since their budgets count from a register's clock arrival: in capture mode the launch comes 49 ps later
and the capture clock, timed early, 44 ps sooner. On hold the data paths do not move; the launching clock tree is
24 to 32 ps faster on the lighter loads, and with the capture side moving by -19 to +12 ps the hold slack of the
paired endpoints drops by 8 to 44 ps at fast. The worst hold on the kit's views, ``u_capture.pair_index[1]`` to
``u_capture.cap_index[1]``, is the same path in all three modes.

Sign-off on the kit's views
---------------------------

The sign-off command itself then judged the same layout with the configuration of release 1.1, which points its
corners and both SRAMs at the kit's Liberty. Only the checks that read timing views were run, on run 10's build::

    signoff run signoff/fbrx_align.toml -D build=<run 10 build> \
        --only parasitics,slack,corners,clocks,electrical,power,ir,constrained
    (and the shift variant with --only power,ir)

    PASS  power        4 of 4 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  slack        57 of 57 items passed
    PASS  corners      15 of 15 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       24 of 24 items passed
    PASS  constrained  26 of 26 items passed
    figures: power_mw=56.222 period_ns=8.695 setup_slack_ns=0.25985 hold_slack_ns=0.072417 timed_endpoints=44882

Its worst slack per mode and corner equals the kit column above to the picosecond. Power of the functional
workload rises from 55.06 to 56.22 mW on the heavier pin loads, with 0.645% drop on VDD and 0.631% on VSS (run 10:
0.632% and 0.618%). The shift workload gives 35.00 mW, 0.394% and 0.388% (run 10: 34.35 mW, 0.387% and 0.381%).
The project's clock tree check (``scripts/check_clock_tree.tcl``, one corner a session, with sign-off's parasitics)
gives on the two revisions, insertion/skew of ``clk`` in ns::

    revision   slow           typ            fast
    platform   2.127/0.386    1.346/0.232    0.896/0.158
    kit        2.173/0.398    1.388/0.249    0.922/0.167

The kit's row is the one that release 1.0 published, because ``make final-checks`` already read the kit's
Liberty, while its ``clock_tree.txt`` had the platform's row. Hold buffers (4.80%), cells and cell area are
properties of the layout and do not change with the views.

The release 1.0 layout therefore passes every timing, electrical, power and drop check on the kit's views, and
its figures here are the bar for release 1.1: in every mode no less setup slack at the slow corner and no less
hold slack at the fast corner than this table gives.

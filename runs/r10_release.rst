Run 10: release 1.0
===================

Commit ``f236bbf`` was cloned into an empty folder with ``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_CORES=10 SIGNOFF_FLAGS=--release`` was run there at the flow's pinned eight threads (64 minutes). It built
the design from the RTL to GDS with the capture-mode repair of run 09, ran the ECO stage on sign-off's extraction
of the routed design, the whole sign-off under the release bars, the shift-mode power and drop, the project's own
checks and ``make handoff``.

The whole run passed every check but the record check, which compared the new layout with run 08's figures::

    FAIL  record       20 of 21 items passed, 0 s
            fail excepted_endpoints: 18865, recorded as 18867 (within 0.02)
    SIGNOFF FAIL fbrx_align (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The capture-mode repair changed the count of endpoints under exceptions by two, and the record check holds that
count exactly. The figures of this layout were then written to ``runs/signoff.csv`` by the sign-off command's own
record over its figure checks (``--only bench,size,placement,routing,power,slack,constrained,exceptions,sdc,goals
--record``), committed as ``41b0b86``, and ``signoff run signoff/fbrx_align.toml --release`` was run again in the
same clone on the same build, which compares the layout with them. It took 28 minutes on twelve threads, and
``report.json`` gives the verdict PASS with the release bars applied::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  bench        15 of 15 items passed, 53 s
    PASS  structure    7 of 7 items passed, 54 s
    PASS  equiv        6 of 6 items passed, 105 s
    PASS  crossings    6 of 6 items passed, 123 s
    PASS  coverage     3 of 3 items passed, 131 s
    PASS  placement    3 of 3 items passed, 237 s
    PASS  grid         7 of 7 items passed, 276 s
    PASS  antenna      1 of 1 items passed, 303 s
    PASS  parasitics   3 of 3 items passed, 362 s
    PASS  electrical   28 of 28 items passed, 370 s
    PASS  slack        57 of 57 items passed, 380 s
    PASS  corners      15 of 15 items passed, 397 s
    PASS  macros       11 of 11 items passed, 406 s
    PASS  mutants      2 of 2 items passed, 407 s
    PASS  gatesim      22 of 22 items passed, 408 s
    PASS  power        4 of 4 items passed, 564 s
    PASS  routing      6 of 6 items passed, 640 s
    PASS  clocks       24 of 24 items passed, 664 s
    PASS  constrained  26 of 26 items passed, 665 s
    PASS  exceptions   3 of 3 items passed, 666 s
    PASS  sdc          30 of 30 items passed, 670 s
    PASS  ir           2 of 2 items passed, 828 s
    PASS  rtl          7 of 7 items passed, 1015 s
    PASS  lvs          11 of 11 items passed, 1569 s
    PASS  drc          3 of 3 items passed, 1664 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fbrx_align: 30 passed; not applicable: frozen, rebuilt, levels, faults

Shift variant (power and ir) of the same layout::

    PASS  power        4 of 4 items passed, 305 s
    PASS  ir           2 of 2 items passed, 585 s

Own checks (``make final-checks`` in the same run), all PASS::

    PASS clock_tree_slow insertion/skew ns s_axil_aclk 2.110/0.343, clk 2.173/0.398, together 2.173/0.407
    PASS clock_tree_typ insertion/skew ns s_axil_aclk 1.332/0.219, clk 1.388/0.249, together 1.388/0.275
    PASS clock_tree_fast insertion/skew ns s_axil_aclk 0.895/0.142, clk 0.922/0.167, together 0.922/0.170
    PASS hold_buffers 4.80% (2535 cells, 35353.6 of 735788.2 um2), limit under 8%
    PASS outline aspect 1.601, utilization 53.7%
    PASS supply_taps pins VDD 6, VSS 6, largest offset 22.16 um (tolerance 25 um)
    scan check: PASS   (G0 34.1%, G1 33.7%, G2 32.2%, chain lengths 371 to 372)
    shift hold proof: PASS
    scan shift simulation: PASS
    XCHECK PASS

Timing per mode and corner
--------------------------

From ``build/handoff/timing.txt``, which gathers sign-off's slack check (ns; TNS is 0 everywhere)::

    mode     corner           setup  setup TNS  failing  hold   hold TNS  failing
    func     slow_1p08V_125C  0.546  0.000      0/15432  0.218  0.000     0/15415
    func     typ_1p20V_25C    2.542  0.000      0/15432  0.141  0.000     0/15415
    func     fast_1p32V_m40C  3.076  0.000      0/15432  0.089  0.000     0/15415
    shift    slow_1p08V_125C  5.094  0.000      0/14725  0.269  0.000     0/9923
    shift    typ_1p20V_25C    6.962  0.000      0/14725  0.186  0.000     0/9923
    shift    fast_1p32V_m40C  8.024  0.000      0/14725  0.107  0.000     0/9923
    capture  slow_1p08V_125C  1.367  0.000      0/14725  0.269  0.000     0/10269
    capture  typ_1p20V_25C    4.507  0.000      0/14725  0.186  0.000     0/10269
    capture  fast_1p32V_m40C  6.236  0.000      0/14725  0.107  0.000     0/10269

Worst paths: func slow setup ``scan_in[8]`` to ``u_equalizer.history[32]`` (SCD), func fast hold
``u_capture.g_bank[7].addr_q[0]`` to ``u_cap_bank7.u_macro/A_ADDR[0]``, shift slow setup
``u_capture.cap_data[27]`` to ``scan_out[9]``, shift and capture fast hold ``u_ref_delay_line.delayed[283]`` to
``delayed[289]`` (SCD), capture slow setup ``scan_in[11]`` to ``u_equalizer.history[18]`` (SCD).

With the kit's cell Liberty 0.1.4 (``make kit-timing``), the same layout keeps +0.260 ns of setup (func, slow) and
+0.072 ns of hold (every mode, fast).

IR drop and power
-----------------

From ``build/handoff/ir_drop.txt``::

    workload    power mW  rail  drop mV  drop %  x1.25 mV  x1.25 %  2% limit  worst instance (x, y um)
    functional  55.06     VDD   7.59     0.632   9.49      0.790    met       _37753_ (1075.64, 1152.5)
    functional  55.06     VSS   7.42     0.618   9.28      0.773    met       _38351_ (1217.61, 1179.09)
    shift       34.35     VDD   4.64     0.387   5.80      0.484    met       _37753_ (1075.64, 1152.5)
    shift       34.35     VSS   4.58     0.381   5.72      0.477    met       _38351_ (1217.61, 1179.09)

Scan
----

From ``build/handoff/scan_shift.txt``::

    Scan shift simulation of the final netlist through all 12 chains: SCAN BENCH PASS.
    edge  flops  share %  offset ns         other groups  most in a cycle
    G0    1520   34.1     +0.000 to +0.000  0             790
    G1    1504   33.7     +2.283 to +2.283  0             791
    G2    1434   32.2     +4.538 to +4.538  0             732
    Shift cycles 1212, group edges missing 0, stray flop changes 0, protocol breaks 0.

Clock figures for the chip
--------------------------

``build/handoff/clock_tree.txt`` times the trees with the Liberty revision of the timing models (0.1.3); the own
check above uses the kit's 0.1.4::

    clock        corner  sinks  earliest ns  latest ns  skew ns  limits
    clk          slow    4355   1.741        2.127      0.386    met
    clk          typ     4355   1.114        1.346      0.232    met
    clk          fast    4355   0.738        0.896      0.158    met
    s_axil_aclk  slow    115    1.749        2.083      0.334    met
    s_axil_aclk  typ     115    1.100        1.311      0.211    met
    s_axil_aclk  fast    115    0.743        0.880      0.137    met

Timing models against the block
-------------------------------

From ``build/handoff/arcs.txt`` (ns, worst bit of each bus, difference is the model less the block timed flat)::

    model                  arc                                 flat    model   difference
    func slow_1p08V_125C   clk to m_axis_pair_tdata, late      3.217   3.079   -0.138
    func slow_1p08V_125C   clk to m_axis_pair_tdata, early     2.306   2.413   +0.106
    func slow_1p08V_125C   setup at s_axis_obs_tdata           0.056   0.070   +0.015
    func slow_1p08V_125C   hold at s_axis_obs_tdata            0.698   0.714   +0.016
    func slow_1p08V_125C   setup at s_axis_ref_tdata           -0.433  -0.418  +0.014
    func slow_1p08V_125C   hold at s_axis_ref_tdata            1.017   1.032   +0.016
    func slow_1p08V_125C   s_axil_aclk to s_axil_rdata, late   4.739   4.506   -0.232
    func slow_1p08V_125C   s_axil_aclk to s_axil_rdata, early  3.889   4.094   +0.205
    shift slow_1p08V_125C  setup at scan_in                    2.442   2.457   +0.016
    shift slow_1p08V_125C  hold at scan_in                     -0.593  -0.577  +0.016
    shift slow_1p08V_125C  clk to scan_out, late               4.588   4.388   -0.200
    shift slow_1p08V_125C  clk to scan_out, early              2.455   2.584   +0.129

Setup and hold at the inputs agree within 16 ps. The models' clock-to-output delays leave out the 5% cell and net
derates that the block's constraints apply, so the late output delays come out up to 0.23 ns early and the early
ones up to 0.21 ns late at the slow corner (about 4 to 5%). The typical and fast models are in the hand-off folder.

Hand-off views
--------------

From ``build/handoff/MANIFEST.txt``::

    fbrx_align.gds                        88558988 bytes
    fbrx_align.lef                        17794 lines
    fbrx_align_func_slow_1p08V_125C.lib   18916 lines
    fbrx_align_func_typ_1p20V_25C.lib     19018 lines
    fbrx_align_func_fast_1p32V_m40C.lib   18722 lines
    fbrx_align_shift_slow_1p08V_125C.lib  16562 lines
    fbrx_align_shift_fast_1p32V_m40C.lib  16402 lines
    fbrx_align.v                          219903 lines
    fbrx_align_scan_chains.txt            4472 lines
    fbrx_align_slow_1p08V_125C.spef       2411263 lines
    fbrx_align_typ_1p20V_25C.spef         2411263 lines
    fbrx_align_fast_1p32V_m40C.spef       2411263 lines
    fbrx_align_func.sdc                   844 lines
    fbrx_align_shift.sdc                  916 lines
    fbrx_align_capture.sdc                855 lines
    clock_tree.txt, timing.txt, ir_drop.txt, scan_shift.txt, arcs.txt

The shift models leave out the exceptions of shift mode that use ``-to`` or ``-through``, as the manifest notes.

Before and after
----------------

=============================  ==================  ==================
figure                         run 08              run 10 (release)
=============================  ==================  ==================
clock skew slow / typ / fast   0.392/0.238/0.174   0.398/0.249/0.167
insertion slow / typ / fast    2.169/1.378/0.922   2.173/1.388/0.922
worst setup slack              +0.558 ns           +0.546 ns
worst hold slack               +0.045 ns           +0.089 ns
hold with the kit's 0.1.4      -0.004 ns           +0.072 ns
hold buffers                   4.71%               4.80%
cell area                      730,926 um2         735,788 um2
placed cells (no fill)         49,027              49,607
power, functional / shift      55.00 / 34.31 mW    55.06 / 34.35 mW
mutants caught                 29/30, 19/20        30/30, 20/20
=============================  ==================  ==================

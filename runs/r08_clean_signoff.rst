Run 08: make signoff from a clean checkout
==========================================

Commit ``f83128b`` was cloned into an empty folder, with ``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record`` was run there at the flow's pinned eight threads. It synthesized the RTL,
ran the flow to GDS with the clock tree of run 07, extracted the routed design with sign-off's parasitics check,
ran the ECO stage on that extraction, and then ran the whole sign-off, the shift-mode power and drop, and the
project's own checks on the final layout. Nothing was set by hand. The run took 63 minutes and exited 0.

The whole sign-off run, 42 minutes on ten threads::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 16 s
    PASS  bench        14 of 14 items passed, 51 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  coverage     3 of 3 items passed, 82 s
    PASS  equiv        6 of 6 items passed, 107 s
    PASS  crossings    6 of 6 items passed, 129 s
    PASS  placement    3 of 3 items passed, 284 s
    PASS  parasitics   3 of 3 items passed, 290 s
    PASS  electrical   28 of 28 items passed, 290 s
    PASS  slack        57 of 57 items passed, 300 s
    PASS  corners      15 of 15 items passed, 313 s
    PASS  grid         7 of 7 items passed, 330 s
    PASS  antenna      1 of 1 items passed, 335 s
    PASS  macros       11 of 11 items passed, 526 s
    PASS  clocks       24 of 24 items passed, 626 s
    PASS  exceptions   3 of 3 items passed, 627 s
    PASS  constrained  26 of 26 items passed, 627 s
    PASS  sdc          30 of 30 items passed, 628 s
    PASS  routing      6 of 6 items passed, 727 s
    PASS  gatesim      20 of 20 items passed, 750 s
    PASS  power        4 of 4 items passed, 766 s
    PASS  mutants      2 of 2 items passed, 950 s
    PASS  ir           2 of 2 items passed, 1080 s
    PASS  lvs          11 of 11 items passed, 1811 s
    PASS  drc          3 of 3 items passed, 1901 s
    PASS  rtl          7 of 7 items passed, 2531 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS fbrx_align: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The shift variant (``-D variant=-shift``, power and ir only) on the same layout::

    PASS  power        4 of 4 items passed, 253 s
    PASS  ir           2 of 2 items passed, 491 s
    power total | 34.31 mW on the run test=shift, mode shift, corner typ_1p20V_25C
    ir drop/VDD | 0.38642 % (at most 1.6), 4.64 mV at clk_tree_g0_trunk3 (1335.6, 1176.09)
    ir drop/VSS | 0.38092 % (at most 1.6), 4.57 mV at _38351_ (1217.61, 1179.09)

The mutants check of this run still drew two survivors (numbers 20 and 105). The tests that catch them came in
after this commit and are judged in the release run. The record check wrote this run's figures to
``runs/signoff.csv``, so later runs are compared with them.

Worst paths per mode and corner
-------------------------------

From sign-off's slack check, register and output endpoints together (ns):

========  ========  =================================================================================
mode      corner    worst setup, worst hold
========  ========  =================================================================================
func      slow      +0.558 scan_in[11] to u_equalizer.history[18] (SCD); +0.216 u_ref_delay_line.ri[0] to u_ref_ring_lo A_DIN[0]
func      typ       +2.434 s_axis_obs_tvalid to u_farrow.window[26]; +0.139 same SRAM input as slow
func      fast      +3.026 s_axis_obs_tvalid to u_farrow.window[26]; +0.089 u_capture.g_bank[7].addr_q[0] to u_cap_bank7 A_ADDR[0]
shift     slow      +5.319 u_capture.m_axis_pair_tdata[32] to scan_out[0]; +0.326 u_ref_delay_line.delayed[283] to delayed[289] (SCD)
shift     typ       +7.059 same as slow; +0.188 same as slow
shift     fast      +8.049 same as slow; +0.105 u_capture.g_bank[3].wdata_q[35] to wdata_q[37] (SCD)
capture   slow      +1.369 scan_in[11] to u_equalizer.history[18]; +0.233 u_lite.w_data[14] to u_lite.cmd_wdata[14]
capture   typ       +4.507 scan_in[11] to u_equalizer.history[18]; +0.110 u_lite.w_data[29] to u_lite.cmd_wdata[29]
capture   fast      +6.235 scan_in[11] to u_equalizer.history[18]; +0.045 u_lite.w_data[29] to u_lite.cmd_wdata[29]
========  ========  =================================================================================

TNS is 0 in every mode and corner.

Own checks on the final netlist and DEF
---------------------------------------

All ran in ``make signoff`` (``final-checks``), the clock tree check with this run's extracted parasitics.

=====================================  ==================================================================
check                                  result
=====================================  ==================================================================
clock insertion and skew, slow         PASS, clk 2.169 / 0.392 ns, bus clock 2.109 / 0.343 ns
clock insertion and skew, typical      PASS, clk 1.378 / 0.238 ns, bus clock 1.332 / 0.219 ns
clock insertion and skew, fast         PASS, clk 0.922 / 0.174 ns, bus clock 0.895 / 0.142 ns
hold buffers                           PASS, 4.71% of cell area (2,444 cells)
outline                                PASS, aspect 1.601, utilization 53.5%
supply taps                            PASS, 6 VDD and 6 VSS, largest offset 22.16 um
scan shares and chains                 PASS, 34.1%, 33.7%, 32.2% per group, chains of 371 and 372 flops
shift hold proof                       PASS
scan shift simulation                  PASS, all 12 chains loaded and unloaded, 0 failed checks, shares 34.1%, 33.7%, 32.2% per edge
four-state reset check                 PASS
=====================================  ==================================================================

At the slow corner the clock window splits into register pins 1.858 to 2.169 ns, clock gate inputs 1.631 to
1.898 ns and SRAM clock pins 1.778 to 1.873 ns. The SRAM pins sit at the early end, and the latest sink is a flop
behind an sg13g2_buf_1 leaf (``u_capture.g_bank[0].wdata_q[48]``).

Before and after
----------------

=============================  ==================  ==================
figure                         run 06              run 08
=============================  ==================  ==================
clock skew slow / typ / fast   0.612/0.412/0.280   0.392/0.238/0.174
insertion slow / typ / fast    2.193/1.406/0.935   2.169/1.378/0.922
worst setup slack              +0.533 ns           +0.558 ns
worst hold slack               +0.036 ns           +0.045 ns
hold buffers                   4.51%               4.71%
cell area                      729,231 um2         730,926 um2
placed cells (no fill)         48,915              49,027
power, functional workload     54.88 mW            55.00 mW
IR drop VDD / VSS, functional  0.63% / 0.62%       0.63% / 0.62%
power, shift workload          34.23 mW            34.31 mW
IR drop VDD / VSS, shift       0.386% / 0.381%     0.386% / 0.381%
own checks failing             1 (clock skew)      0
=============================  ==================  ==================

Nothing failed or was left out. The sign-off command reads the cells' Liberty from the layout flow's platform
(revision 0.1.3), while synthesis and the project's clock tree check read the kit's revision 0.1.4, which is slower
on some paths. The layout of run 06, timed flat with 0.1.4 while the hand-off views were written, gave about
+0.22 ns of setup and +0.01 ns of hold at the worst corners, still positive. This layout was not timed so.

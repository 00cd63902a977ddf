Run 14: release 1.1
===================

Release 1.1 was built from a fresh clone of commit ``7e85e9d``, with ``build/`` linked to an empty folder outside
the checkout::

    make signoff SIGNOFF_CORES=10 SIGNOFF_FLAGS=--record

It synthesized the design, ran the layout flow to GDS on eight threads, extracted the routed layout with the
sign-off command's parasitics check, ran the ECO stage on that extraction, and then the whole sign-off with
``--record``, the shift variant (power, ir), the project's own checks, the hand-off and its planted faults. The
layout is the one of run 13, figure for figure: the ECO stage printed the same lines, and the record that the
command wrote equals the one committed from run 13 (``47e9f2c``), so ``runs/signoff.csv`` did not change::

    ECO before, on the parasitics read: setup 0.543 ns, hold 0.042 ns, TNS 0.000 ns
    ECO after, on the router's extraction: setup 0.578 ns, hold 0.094 ns, TNS 0.000 ns
    SIGNOFF PASS fbrx_align: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    figures: power_mw=35.917                 (shift variant)
    SIGNOFF PARTIAL fbrx_align-shift (not signed off): 2 passed; ...

Then, on the same build, with the release bars::

    signoff run signoff/fbrx_align.toml --release

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 15 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  bench        15 of 15 items passed, 46 s
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  crossings    6 of 6 items passed, 114 s
    PASS  coverage     3 of 3 items passed, 122 s
    PASS  placement    3 of 3 items passed, 243 s
    PASS  grid         7 of 7 items passed, 278 s
    PASS  antenna      1 of 1 items passed, 309 s
    PASS  parasitics   3 of 3 items passed, 320 s
    PASS  electrical   28 of 28 items passed, 339 s
    PASS  slack        57 of 57 items passed, 350 s
    PASS  corners      15 of 15 items passed, 364 s
    PASS  gatesim      22 of 22 items passed, 424 s
    PASS  macros       11 of 11 items passed, 464 s
    PASS  power        4 of 4 items passed, 549 s
    PASS  mutants      2 of 2 items passed, 640 s
    PASS  clocks       24 of 24 items passed, 640 s
    PASS  constrained  26 of 26 items passed, 642 s
    PASS  exceptions   3 of 3 items passed, 642 s
    PASS  sdc          30 of 30 items passed, 645 s
    PASS  routing      6 of 6 items passed, 668 s
    PASS  ir           2 of 2 items passed, 823 s
    PASS  rtl          7 of 7 items passed, 1537 s
    PASS  lvs          11 of 11 items passed, 1662 s
    PASS  drc          3 of 3 items passed, 1746 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS fbrx_align: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compares the layout with the figures committed from run 13 and passes all 21. The command's
notes are left out above. The drc check notes that the kit's extra rules were not run, as in every release of over
10,000 cells.

The project's own checks, from the same run::

    PASS clock_tree_slow insertion/skew ns s_axil_aclk 2.112/0.230, clk 2.211/0.477, together 2.211/0.477 (limits 3.0 and 0.6 ns)
    PASS clock_tree_typ insertion/skew ns s_axil_aclk 1.334/0.148, clk 1.416/0.347, together 1.416/0.347 (limits 3.0 and 0.6 ns)
    PASS clock_tree_fast insertion/skew ns s_axil_aclk 0.898/0.098, clk 0.939/0.253, together 0.939/0.253 (limits 3.0 and 0.6 ns)
    PASS hold_buffers 5.28% (2889 cells, 38875.3 of 736900.4 um2), limit under 8%
    PASS outline aspect 1.601, utilization 53.7%
    PASS supply_taps pins VDD 6, VSS 6, largest offset 22.16 um (tolerance 25 um)
    XCHECK PASS
    G0: 1520 flops, 34.1%   G1: 1504 flops, 33.7%   G2: 1434 flops, 32.2%

The hand-off wrote its 20 views (``MANIFEST.txt``) and passed its arc comparison and planted faults. The worst
margin of each port group of each timing model against the block timed flat, from ``arcs.txt``::

    Worst margin of each group, and the largest lookup error of its bits, in ns:

    model                  group        setup   hold    late    early   lookup
    ---------------------  -----------  ------  ------  ------  ------  ------
    func slow_1p08V_125C   reference    -0.000  -0.000  -       -       0.0000
    func slow_1p08V_125C   observation  -0.000  -0.000  -       -       0.0000
    func slow_1p08V_125C   pairs        -       -       +0.000  -0.000  0.0003
    func slow_1p08V_125C   bus          -0.001  -0.011  -0.009  -0.001  0.0027
    func typ_1p20V_25C     reference    -0.000  -0.000  -       -       0.0000
    func typ_1p20V_25C     observation  -0.000  -0.000  -       -       0.0000
    func typ_1p20V_25C     pairs        -       -       -0.000  +0.000  0.0003
    func typ_1p20V_25C     bus          -0.000  -0.010  -0.008  -0.001  0.0018
    func fast_1p32V_m40C   reference    +0.000  -0.000  -       -       0.0000
    func fast_1p32V_m40C   observation  +0.000  -0.000  -       -       0.0000
    func fast_1p32V_m40C   pairs        -       -       -0.000  -0.000  0.0002
    func fast_1p32V_m40C   bus          -0.001  -0.004  -0.003  -0.001  0.0013
    shift slow_1p08V_125C  scan         -0.010  -0.001  +0.000  -0.016  0.0003
    shift fast_1p32V_m40C  scan         -0.004  -0.000  -0.000  -0.004  0.0002

    PASS: every arc of every model is within 0.021 ns of the block or more pessimistic.

    make handoff-faults: PASS unchanged, PASS late_pair_short caught, PASS ref_hold_missing caught,
    PASS line_cut caught; 4 passed, 0 failed

From ``timing.txt``, the worst path overall next to the worst register-to-register path at the slow corner::

    mode     check  paths                 slack   start                      end
    func     setup  all paths             0.542   scan_in[8]                 u_equalizer.product_iq[0][31]$_DFF_PP0_/SCD
    func     setup  register to register  0.641   u_gain.xg[17]$_DFF_PP0_/Q  u_equalizer.product_iq[0][31]$_DFF_PP0_/D
    shift    setup  register to register  8.321   u_delay_loop.delay_word[15]$_DFFE_PP0P_/Q  u_capture.pair_index[11]$_DFFE_PP0P_/D
    capture  setup  all paths             1.270   scan_in[9]                 u_equalizer.product_qi[1][10]$_DFF_PP0_/SCD
    capture  setup  register to register  11.946  u_gain.xg[17]$_DFF_PP0_/Q  u_equalizer.product_iq[0][31]$_DFF_PP0_/D

The functional margin between registers is 0.641 ns at the slow corner. The capture figure there is timed from the
hand-off SDC, whose port budgets count from a register clock pin, and reads 4 ps more than sign-off's. The whole
``make signoff`` took 71 minutes.

Before and after
----------------

Worst setup and hold slack by the sign-off command, ns, with the run that made each column. TNS is zero in every
column. Release 1.0 on 0.1.4 is run 10's layout timed again on the kit's views (run 11).

=========  =======  ==================  ==================  ==================
mode       corner   1.0 on 0.1.3        1.0 on 0.1.4        1.1
                    (run 10)            (run 11)            (run 14)
=========  =======  ==================  ==================  ==================
func       slow     +0.546 / +0.218     +0.260 / +0.206     +0.542 / +0.221
func       typical  +2.542 / +0.141     +2.456 / +0.131     +2.398 / +0.142
func       fast     +3.076 / +0.089     +3.010 / +0.072     +2.993 / +0.087
shift      slow     +5.094 / +0.269     +5.050 / +0.232     +5.456 / +0.322
shift      typical  +6.962 / +0.186     +6.927 / +0.149     +7.165 / +0.194
shift      fast     +8.024 / +0.107     +7.999 / +0.072     +8.136 / +0.103
capture    slow     +1.367 / +0.269     +1.265 / +0.232     +1.266 / +0.322
capture    typical  +4.507 / +0.186     +4.437 / +0.149     +4.464 / +0.194
capture    fast     +6.236 / +0.107     +6.182 / +0.072     +6.218 / +0.103
=========  =======  ==================  ==================  ==================

In every mode the setup slack at the slow corner and the hold slack at the fast corner are at least those of
release 1.0 on the kit's views. Capture-mode setup keeps it by 1.7 ps (+1.266185 against +1.264535 ns), with the
ECO stage's hold pad at 0.05 ns as before.

Clock figures are the project's clock tree check (one corner a session, sign-off's parasitics); the 0.1.3 column
of run 10 was measured on its layout for run 11. Power and drop are the sign-off command's, functional workload and
shift variant.

==========================================  ========================  ========================  ========================
figure                                      1.0 on 0.1.3 (run 10)     1.0 on 0.1.4 (run 11)     1.1 (run 14)
==========================================  ========================  ========================  ========================
clk insertion / skew, slow (ns)             2.127 / 0.386             2.173 / 0.398             2.211 / 0.477
clk insertion / skew, typical (ns)          1.346 / 0.232             1.388 / 0.249             1.416 / 0.347
clk insertion / skew, fast (ns)             0.896 / 0.158             0.922 / 0.167             0.939 / 0.253
bus clock insertion / skew, slow (ns)       2.083 / 0.334             2.110 / 0.343             2.112 / 0.230
hold buffers, share of cell area            4.80%                     4.80%                     5.28%
functional workload: power, drop VDD / VSS  55.06 mW, 0.632 / 0.618%  56.22 mW, 0.645 / 0.631%  56.46 mW, 0.662 / 0.641%
shift workload: power, drop VDD / VSS       34.35 mW, 0.387 / 0.381%  35.00 mW, 0.394 / 0.388%  35.92 mW, 0.410 / 0.402%
cells after synthesis / placed              38,669 / 49,607           38,669 / 49,607           38,669 / 49,612
cell area (um2)                             735,788                   735,788                   736,900
==========================================  ========================  ========================  ========================

Nothing else was skipped. The kit's extra DRC rules were left out, as for every release of over 10,000 cells
(``decks.extra_rules = false``).

=========================
fbrx_align release 1.1
=========================

Release 1.1 is the ``fbrx_align`` hard block signed off on one revision of the kit's timing views, from synthesis
to hand-off. The RTL is the one frozen at commit ``d10be23``, the locked limits are unchanged, and release 1.0
stays buildable from its own commit (*fbrx_align release 1.0*).

Release 1.1 is built from commit ``7e85e9d``. A fresh clone of that commit, with ``build/`` linked to an empty
folder outside the checkout, ran ``make signoff SIGNOFF_FLAGS=--record``: synthesis, the layout flow to GDS, the ECO
stage on sign-off's own extraction, the whole sign-off, the shift-mode power and drop, the project's own checks, the
hand-off and its planted faults (run 14, recorded in ``runs/r14_release.rst``). The sign-off run gave ``SIGNOFF PASS
fbrx_align: 29 passed``, and the figures that it recorded equal those committed from run 13, which built the same
layout. ``signoff run signoff/fbrx_align.toml --release`` on the same build then gave ``SIGNOFF PASS fbrx_align: 30 passed`` with the
release bars.

``make handoff`` writes the same views as in release 1.0 into ``build/handoff``: the GDS, the LEF abstract, timing
models of functional mode at three corners and of scan shift at two, the netlist and chain file, SPEF per corner,
SDC per mode and the reports. *fbrx_align integration notes* (Hand-off) describes each, and the rule by which the
chip applies on-chip variation to the models.


What changed from 1.0
=====================

Release 1.0 was timed on a mix of library revisions. Synthesis read the kit's cell Liberty (revision 0.1.4) and the
kit's SRAM Liberty, while the layout flow, the ECO stage, sign-off, the timing models and ``clock_tree.txt`` read
the layout flow platform's cell Liberty (revision 0.1.3) and its 512x64 SRAM Liberty. A chip team times the block
on the kit's current views, so release 1.1 is signed off on those.

* Every step that times or repairs reads the kit's cell Liberty and the kit's Liberty of both SRAMs at the slow,
  typical and fast corners: the layout flow's repairs, the ECO stage, the hand-off models and reports, and the
  project's own clock and hold checks. The sign-off configuration names the same files through its corners and
  macros, so the command's timing, corner, electrical, power and drop checks judge revision 0.1.4. The SRAMs'
  fast corner is the kit's -55 C view, as in 1.0.
* The two revisions differ in the pins' capacitance ranges of 0.1.4, which load late paths about 9% more and early
  paths about 10% less. The delay tables move by 4 ps at most. Run 11 records this and times the release 1.0 layout
  on the kit's views, which gave the bar for this release: in every mode no less setup slack at the slow corner and
  no less hold slack at the fast corner than that layout has there.
* On the kit's views the balance step of the clock tree shrank a leaf buffer that drives an SRAM clock pin over a
  long net, and the pin's slew reached 0.623 ns at the slow corner, over the SRAM's 0.595 ns. Leaves that drive an
  SRAM clock pin now keep the largest buffer (runs 12 and 13).
* The timing models come with a rule for on-chip variation: the chip derates the model's delay arcs like a cell's
  and leaves its checks alone, which carry the block's derates. ``arcs.txt`` times every port group of every model
  that way against the block timed flat and fails the hand-off on an arc more optimistic than 0.021 ns. The shift
  models are given the two port exceptions that they cannot carry as chip constraints, and ``timing.txt`` gives the
  worst register-to-register path of each mode and corner next to the worst path overall (*fbrx_align integration
  notes*, Hand-off).
* ``make kit-timing`` is replaced by ``make view-compare``, which compares the final layout on the platform's and the
  kit's views.


Figures
=======

Worst slack in ns, setup / hold, by the sign-off command. Release 1.0 on its own views is run 10, release 1.0 on the
kit's views is run 11 (the same layout timed again), and release 1.1 is run 14. TNS is zero in every column.

=========  =======  ==================  ==================  ==================
mode       corner   1.0 on 0.1.3        1.0 on 0.1.4        1.1 on 0.1.4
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

The bar of this release is the middle column: at the slow corner no less setup slack and at the fast corner no less
hold slack, in every mode. Release 1.1 meets it everywhere, by 1.7 ps in capture-mode setup.

==========================================  ========================  ========================  ========================
figure                                      1.0 on 0.1.3              1.0 on 0.1.4              1.1 on 0.1.4
==========================================  ========================  ========================  ========================
clk insertion / skew, slow (ns)             2.127 / 0.386             2.173 / 0.398             2.211 / 0.477
clk insertion / skew, typical (ns)          1.346 / 0.232             1.388 / 0.249             1.416 / 0.347
clk insertion / skew, fast (ns)             0.896 / 0.158             0.922 / 0.167             0.939 / 0.253
hold buffers, share of cell area            4.80%                     4.80%                     5.28%
functional workload: power, drop VDD / VSS  55.06 mW, 0.632 / 0.618%  56.22 mW, 0.645 / 0.631%  56.46 mW, 0.662 / 0.641%
shift workload: power, drop VDD / VSS       34.35 mW, 0.387 / 0.381%  35.00 mW, 0.394 / 0.388%  35.92 mW, 0.410 / 0.402%
cells after synthesis / placed              38,669 / 49,607           38,669 / 49,607           38,669 / 49,612
cell area (um2)                             735,788                   735,788                   736,900
==========================================  ========================  ========================  ========================

The clock figures are the project's clock tree check, one corner a session with sign-off's parasitics; release 1.0
published the 0.1.4 row, since that check read the kit's Liberty already. The other targets of release 1.0 (outline,
supply taps, scan shares and chain lengths, layers, DRC and LVS, mutants) hold unchanged, and their figures are the
same.


Open items
==========

* The cell count is 23% over the plan's 31,000 at the smallest allowed ``TAPS``.
* Capture-mode setup at the slow corner keeps release 1.0's margin by 1.7 ps. Its worst paths start at the inputs
  of the last scan group, whose hold padding for shift mode sets the figure.
* The clock skew at the slow corner rose from 0.398 to 0.477 ns, within the 0.6 ns target, as the SRAM clock leaves
  keep their strongest buffer.
* The layout reads the layout flow platform's technology LEF, which differs from the kit's in the TopMetal1 pitch,
  a TopMetal2 spacing table and the top via rules. The cell and SRAM LEFs equal the kit's.
* A timing model may be up to 0.021 ns more optimistic than the block on an arc, the tolerance that the integration
  notes derive. The largest such difference in this release is 0.016 ns, on the early ``scan_out`` delay of the shift
  slow model. The hand-off SDCs of func and capture count the port budgets from a register clock pin inside the
  block, so they serve the block's own netlist and not an abstract.

=========================
fbrx_align release 1.6
=========================

Release 1.6 repairs seven faults of release 1.4's function and the shift power workload, and it is laid out anew
from the RTL on the frozen outline of releases 1.1 to 1.4 (*fbrx_align specification*, Release 1.6: repairs on a
new layout, and *Design review*, rows 36 to 42). Its function is release 1.2's, with these changes:

* A capture-memory read of bank 0 during a one-bank continuous series is answered. Pair 0 of the next capture
  waits while such a read waits, which leaves a gap of one pair in the series.
* The bus side closes before the core reset takes effect. The core reset now takes effect three or four core
  edges after ``rst_n`` is first sampled low, one core cycle after a bus edge, and every transfer held whole and
  unanswered at that edge ends with SLVERR, read data 0 and no effect.
* The delay loop holds the true delay at its reset gains, whatever phase is left on the gain output and wherever
  the signal lies in the band. The timing detector is a power early-late detector, so it needs a reference whose
  power varies. Every shifted increment of the loops rounds to nearest.
* The centre tap is never adapted and keeps the value written to it, GAIN holds the observation's gain and phase,
  and the gain loop converges from any phase of the centre tap.

The VDD and VSS straps of each TopMetal2 pair of the power grid are 5.0 um apart, as the kit's rule TM2.bR asks
beside a line wider than 5.0 um (*Design review*, row 43). The layout of commit ``fc6fb16`` (run 22) had 4.0 um
there and is not release 1.6's.

Release 1.6 has no spare cells and no ADAPT_HOLD. CTRL[5] reads 0 and ignores writes, as in release 1.4. Release
1.5 stays a patch set on the tree of commit ``0d82f99`` with no layout, and its model patch does not apply to the
repaired model.

**Release 1.6 is signed off.** It is built from commit ``a62350d``. A fresh clone of that commit ran ``make signoff
SIGNOFF_FLAGS=--record`` in 33 minutes with exit 0 and gave ``SIGNOFF PASS fbrx_align: 29 passed``, and ``signoff
run signoff/fbrx_align.toml --release`` on the same build applied the release bars (run 23,
``runs/r23_release_1_6.rst``) with ``SIGNOFF PASS fbrx_align: 30 passed``, the record 21 of 21. The commits after
it add the floorplan check's TopMetal2 item and change documents and records only.


Results
=======

=================================================  ==================================  ==================================
item                                               target                              result (run 23)
=================================================  ==================================  ==================================
setup, every mode, slow corner                     >= 0 at 8.695 ns                    func +0.520, shift +5.893, capture
                                                                                       +1.302 ns
hold, every mode, fast corner                      >= 0                                func +0.088, shift +0.104, capture
                                                                                       +0.104 ns
clock insertion and skew, functional, slow         <= 3.0 and <= 0.6 ns                2.113 and 0.525 ns
static drop, functional workload                   <= 1.6%                             0.600% VDD, 0.592% VSS at 52.8 mW
static drop, shift workload                        <= 1.6%                             0.431% VDD, 0.430% VSS at 39.0 mW
shift toggle share                                 half of the scan flops per edge     50.00% mean and minimum
scan                                               12 chains, <= 35% per edge,         4,284 flops, 357 a chain,
                                                   lengths within 5%                   34.1 / 33.8 / 32.0%
hold buffers                                       < 8% of cell area                   5.69%
outline                                            release 1.4's die and core          equal, 53.2% utilization
cells                                              about 31,000, ceiling 62,000        37,847 after synthesis, 48,488
                                                                                       placed
bench, coverage, mutants                           every run, 90%, 26 of 30 and 14     16 of 16, 99.34% lines and
                                                   of 20                               99.00% branches, 29 of 30 and
                                                                                       20 of 20
equivalence                                        final netlist proved                proved, planted gate found
hand-off models                                    within 0.021 ns of the block        every arc within it
TopMetal2 space beside a line wider than 5 um      >= 5.0 um over more than 50 um      closest 5.00 um (floorplan check)
=================================================  ==================================  ==================================


Open items
==========

* Release 1.6 carries no spare cells, so a later fix needs a new layout or a spare stage on this one.
* The mutant that leaves ``u_gain.product_ii`` without a reset survives, since no port shows it (runs 22 and 23).
* The timing detector's slope scales with the product of the two signal powers and with the spread of the
  envelope's spectrum, and a constant-envelope reference gives it nothing to lock to.
* With a signal that fills part of the band, the taps beside the centre can take a share of the in-band gain,
  so GAIN then differs from the observation's gain by that share.
* The coupled loops were run for 6 million cycles in the model, not for the 60 million of the finding.
* The sign-off command's DRC runs the kit's rule TM2.bR but cannot report it, because the kit's deck measures it
  with KLayout's default shielding, under which the wide line's own edge hides every neighbour (run 23). The
  floorplan check stands in for it on TopMetal2. Other rules of the deck were not examined for the same blind spot.

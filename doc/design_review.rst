=============
Design review
=============

The plan was reviewed against the requirements before design work started. Each case was worked through step by
step, covering area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock
and power plans and the design's own hazards. Only faults that could be shown with a failing case were kept. A
second reading of the fixed plan found six more (R2-1 to R2-6). The specification contains every fix of these two
readings, and the RTL, constraints, flow settings and the built clock tree carry all of them. The clock tree rules
of rows 10 and 13 are built and measured in runs 07 and 08.

The "covered by" column names the test or script that exercises each case and the run that shows it on the built
design. Run 08 is the whole sign-off from a clean checkout, with the project's own checks on the final netlist and
layout. The bench has twelve runs (``make sim``), some of which hold several tests: ``workload``,
``gaps,delay_hold``, ``delay_ramp,detector_phase``, ``delay_min,gain_turned_tap``, ``delay_max,centre_tap_hold``,
``core_reset,reset_pending,reset_ready``, ``bus_reset``, ``readback``, ``busy_bank,one_bank_read``, ``registers``,
``shift`` and ``capture_length``. The
four-state reset check is ``make xcheck``. The five vector runs compare the RTL with vectors from the reference
model, which stops with an error if data that was never received reaches a valid pair, an LMS update or a delay loop
update.

The simulation models of both SRAMs are the kit's behavioral cores behind wrappers of our own (``tb/models/``) that
assert the access rules, so every run and the gate-level simulations fail when a capture bank or a ring port is read
in a cycle that writes it. They also fail when the two ring ports meet on a word that one of them writes. The bench
arms that last rule once the core reset has acted and disarms it for scan shift, because the ring pointers hold
arbitrary values until then.

With these models and ``busy_bank``, the sign-off mutants check catches 30 of 30 and 20 of 20 drawn mutants, in a
partial sign-off run on the commit that added them. Run 08, made before they came in, caught 29 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The ring (685.5 um) beside two bank columns (2 x 784.5 um) left a datapath strip of about 256 um, or
       0.41 mm2, for about 0.62 mm2 of cells.
     - high
     - The capture stack goes to the south-east corner and the ring to the north-west corner. The datapath gets an
       L-shaped region of about 1.2 mm2 and the bus slave and stream a north-east band.
     - Floorplan check (``scripts/check_floorplan.py``) on the placed design. Density map at global placement
       (``doc/figures/placement_density.png``, run 03). Outline check on the routed design, core 2,584.32 x
       1,614.06 um at 53.5% (run 08).
   * - 2
     - After an odd number of writes, ``rst_n`` alone cleared the core's copy of the request toggle, and the core
       replayed the last write on release. ``s_axil_aresetn`` alone wrote cleared holding registers into the core.
       A bus reset during a waiting bank read left the request pending, and the next read returned stale data.
     - high
     - A four-phase handshake, and the core takes a request only after it has seen the request low once since its
       own reset. A core reset answers an accepted transfer with SLVERR and holds the READY outputs low. A bus reset
       clears the core's acknowledge, armed state and waiting read.
     - ``core_reset``, ``bus_reset``
   * - 3
     - With 10 ns of scan input delay, ``scan_en`` could change at the falling edge of ``clk`` while G2's delayed
       clock was still high, giving an extra or a double edge on 65% of the flops. No sign-off mode sees this,
       because each holds ``scan_en`` constant.
     - high
     - ``clk`` is held low for one full period before and after every change of ``scan_en``. The 35% rule applies
       to the shift edges, and the capture pulse is one edge.
     - ``shift`` on the RTL. Scan shift simulation (``scripts/scan_shift_sim.py``) with slow-corner delays on
       the stagger cells, on the stitched netlist of run 02 and on the final netlist, where it loads and unloads
       all 12 chains (run 08).
   * - 4
     - Groups assigned unit by unit gave G0, G1 and G2 35.5%, 50% and 12.9% of the cells, and ``TAPS`` moves
       3,000 cells in or out of G1 alone.
     - high
     - Groups are chosen from the counted scan flops once ``TAPS`` is set, with 31.7% to 35% each. At
       ``TAPS = 2`` they hold 34.1%, 33.7% and 32.2% of the 4,458 scan flops.
     - Scan share and chain check (``scripts/check_scan.py``) on the synthesized and on the stitched netlist, and
       the scan shift simulation, which saw the same shares on the three edges (run 02). Both give 34.1%, 33.7%
       and 32.2% on the final netlist, with chains of 371 and 372 flops (run 08).
   * - 5
     - A 70 um channel less two 20 um halos left seven rows, which scan flops, multiplexers and tie cells filled to
       86% before any hold cell. A DOUT register pushed 330 um away exceeds the pin's 64 fF limit.
     - medium
     - Channels of 110 um, a 5 um halo on the pin edge, a few tie cells for all tied pins, and only the bank's
       DOUT, write data, address and control registers in a channel.
     - Floorplan check (``scripts/check_floorplan.py``) and density map at global placement (run 03). Sign-off's
       electrical and slack checks pass in every mode and corner on the routed design (run 08).
   * - 6
     - ``D`` acts through the ring in about 3 cycles and ``mu`` through the Farrow in 5 or more, so a step across
       an integer misaligned at least two pairs (an error of 0.54 of the signal at 10 MHz).
     - medium
     - ``D`` is applied four cycles before ``s`` and ``mu``, the difference of their latencies.
     - ``delay_ramp``
   * - 7
     - For up to 1,023 cycles after reset the ring returns words that were never written, and a reference gap
       drives ``e = -y`` into every update.
     - medium
     - A hold-off counter freezes the loops and keeps pairs out of the capture and the stream when ``RUN`` rises
       and after every invalid beat.
     - ``gaps``, ``registers`` (no pair from the first RUN cycle with both streams idle), and the model's check in
       every vector run
   * - 8
     - In shift, a 0 passing through a reset synchronizer reset every core flop, and its output reached reset pins
       in later groups, outside the endpoints of the shift-hold exception.
     - medium
     - In ``test_mode`` each ``reset_sync`` passes its port straight through, and the tester holds both resets
       inactive in shift.
     - Shift hold proof (``scripts/prove_shift_hold.tcl``), which also lists the source of every reset pin, on the
       stitched netlist of run 02 and the final netlist of run 08. ``shift`` on the RTL. Sign-off timing passes in
       every mode and corner, with +0.105 ns of hold in shift mode at the fast corner (run 08).
   * - 9
     - ``s_axil_aclk`` lags ``clk`` by 0.17 to 0.35 ns plus wiring from the chip divider, while the SDC timed it in
       phase. A core-to-bus path with 0.1 ns of hold slack misses by about 0.07 ns in the chip.
     - medium
     - A source latency window of 0.1 to 0.6 ns on the bus clock, which the SDC declares on its own port, and
       the window stated in the integration notes.
     - Sign-off timing in functional mode passes at every corner with the window in place, and hold keeps at
       least +0.089 ns, at the fast corner (run 08).
   * - 10
     - SRAM address hold reaches 1.38 ns at the slow corner with a 0.6 ns clock slew. An early SRAM clock tap of
       0.8 ns would cover it but break the 0.6 ns skew limit once SRAM pins count.
     - medium
     - Skew is measured over every clock pin of the tree, SRAMs included. SRAM pins sit at the early end of the
       window and delay cells pay the rest of the hold.
     - Built. Clock insertion and skew check (``scripts/check_clock_tree.tcl``) over every clock pin, SRAMs
       included, with 0.392 ns of skew at the slow corner (0.238 typical, 0.174 fast) and the SRAM pins at 1.778 to
       1.873 ns, the early end of the window. Delay cells ahead of the leaves that drive SRAM or flop pins closed the
       0.612 ns of run 06 (runs 07 and 08). Hold-buffer share check (``scripts/check_hold_buffers.py``), 4.71% of
       the cell area (run 08). Both checks catch their planted faults.
   * - 11
     - Chains start in G2 and end in G0, so the scan port registers sit one or two stagger steps from the mean
       clock arrival, beyond the 600 ps port-register window at 20 ns.
     - low
     - First fixed by timing each scan port on its own group's clock. That fix was replaced by R2-5.
     - see R2-5
   * - 12
     - With ``Pobs`` about 12 cycles and ``Pref`` about 4, ``D`` up to 1,023 covered loop delays only up to about
       1,015.
     - low
     - ``Pref = Pobs + 1`` by fixed stages in ``ref_delay_line`` (15 and 14 cycles at ``TAPS = 2``), so loop
       delays of 2 to 1,024 are covered.
     - ``delay_min``, ``delay_max``
   * - 13
     - A minimal tree reaches 2.5 to 2.9 ns at the slow corner for sinks 2.1 to 2.9 mm from the root, and each
       extra level costs about 0.3 ns against the 3.0 ns cap.
     - low
     - Each clock gate drives one leaf cluster of at most eight flops, with no buffer below it.
     - Built, with clock gates cloned to leaf clusters of at most eight flops. Clock insertion and skew check
       (``scripts/check_clock_tree.tcl``), with 2.169 ns of insertion at the slow corner (1.378 typical, 0.922
       fast) against 3.0 ns (runs 07 and 08).
   * - R2-1
     - A bus read of the bank being written waited until the capture left that bank. If the samples stop during a
       capture, the capture never leaves it and the bus hangs.
     - high
     - The read is granted in any core cycle in which its bank is not written.
     - Fixed. ``readback`` reads the bank of a capture that stalls while the reference stream stops.
       ``busy_bank`` reads the bank that a running capture is writing, both while the capture moves on to the next
       bank and while a reference gap stalls it inside the bank. Each read must return the new word, or the
       previous capture's word where the capture has not reached it yet. RVALID must rise 6 or 7 core cycles after
       the bank's last write, so a read that misses the first free cycle fails.
   * - R2-2
     - Every integer step of ``D`` repeats or skips one sample in both paths, which corrupts the equalizer history
       and the captured sequence.
     - high
     - The Farrow window offset ``s`` extends the fraction to [-1, 2). ``D`` steps only outside a capture and with
       hysteresis, a capture never starts in a cycle in which ``D`` steps, and every step is followed by a
       hold-off until the history is refilled.
     - Fixed. ``delay_ramp`` (step in the cycle after the last pair of a capture), ``readback`` (no step during a
       capture), ``registers`` (hysteresis of the step).
   * - R2-3
     - With asynchronous assertion, one domain's reset changes its crossing flops at any moment relative to the
       other clock, so the domain that keeps running can capture a request or data word halfway through a change.
     - high
     - Both reset synchronizers synchronize assertion too, so every crossing flop changes on a clock edge and is
       timed. The core clears its handshake and waiting read synchronously.
     - Fixed. ``core_reset``, ``bus_reset`` and the four-state reset check (``make xcheck``).
   * - R2-4
     - An invalid observation beat reloaded the counter with its own shorter load and cancelled the longer hold-off
       of an invalid reference beat. The observation load also left out the pipeline depth.
     - medium
     - The counter loads the larger of its value and the new load, and the observation load is 20 + TAPS.
     - Fixed. ``gaps`` (a reference gap ten cycles before an observation gap and the reverse), ``registers``
       (a one-cycle gap pauses the stream for exactly its load).
   * - R2-5
     - Scan ports timed on the delayed group clocks assume that the tester's edge moves with the group, which hides
       a real hold violation of one or two steps.
     - medium
     - All scan port delays in shift count from ``scan_clk`` at port ``clk``, and hold repair pads the scan-in
       paths into later groups. Every chain ends on a G0 flop, so ``scan_out`` launches on the undelayed clock.
     - Fixed in the shift constraints. Sign-off timing in shift mode passes at every corner, and sign-off's clocks
       check passes with the scan ports timed from port ``clk`` (run 08).
   * - R2-6
     - During continuous capture, reading the reference word and then the observation word of one pair can return
       halves of two different pairs, when the capture rewrites the word between the two reads.
     - low
     - The reference-word read keeps the observation half of the same SRAM word, and the next read of that pair's
       observation word returns it.
     - Fixed. ``readback``, which fails when the kept half is removed (planted fault ``kept_half.patch``).

Rows 1 to 13 and R2-1 to R2-6 are closed on the built design. Run 08 passes every check of the sign-off command on
both configurations, and every one of the project's own checks on the final netlist and layout. The skew of row 10
was the last item open. It stood at 0.612 ns at the slow corner in run 06, because the leaves that drive SRAM and
flop pins directly came early, and the delay cells ahead of those leaves brought it to 0.392 ns (runs 07 and 08). No
port register offset entry was needed for row 11, because sign-off's clocks check passes with the scan ports timed
from port ``clk``. The ``workload`` and ``registers`` runs cover the throughput and the register map rather than a
finding, and are not listed against one except where named above.


Release 1.2 plan
================

The release 1.2 plan (*fbrx_align specification*, Release 1.2: capture length) was read against the requirements,
the specification and the RTL of the capture controller and the bus slave. The scan budgets were computed again
for the six new flops, which leave G0 at 34.1% and the chains within 1.9% of one another. The review found five
more faults, rows 14 to 18, and the specification contains their fixes.

The ECO's bench runs on the patched copy of the tree and adds the run ``capture_length`` to the eleven above. The
ECO run (run 16) is the layout ECO on release 1.1's final design with its own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - ``pair_index`` counts on every taken pair and returned to 0 only by wrapping after 4,095. With BANKS = 0,
       capture 1 ends at index 511 and leaves 512, so capture 2 writes its pair 0 into bank 1 (0x9000), runs to
       the wrap and takes 4,096 pairs. Its tlast and CAPTURE_DONE come 3,584 pairs late, and it overwrites banks 1
       to 7 and makes their reads wait.
     - high
     - ``pair_index`` restarts at 0 after the last pair. The estimate rises to about 50 cells.
     - ``capture_length`` (two short captures back to back, continuous short captures, a short capture followed by
       a full one and the reverse). The vector case ``short_captures``, which the reference model generates with
       continuous short captures.
   * - 15
     - The plan first said that a write while a capture is armed applies to the next capture. The copy loads at
       pair 0, so an armed capture that waits out a hold-off takes the new length. A write performed in the cycle
       of pair 0 loads BANKS on the same edge as the copy, which takes the old value.
     - medium
     - BANKS is sampled at the edge that ends the cycle of pair 0. A write performed before that cycle, also while
       the capture is armed, applies to that capture, and one performed in that cycle or later to the next.
     - The CAPTURE_LENGTH rows of *fbrx_align interface*, Where requests meet. ``capture_length`` with a write
       while armed, in the cycle of pair 0, during a capture and in the cycle of the last pair.
   * - 16
     - Release 1.1 splits a cluster above 30 fF of gate load as well as above eight flops, to keep the gate's
       output slew within 150 ps (run 05 failed at 216.8 ps). Three more scan-flop clock pins on a cluster of
       28 fF give about 40 fF. A fallback gate and leaf buffer would be new tree cells, which the frozen check of
       the clock tree fails.
     - medium
     - A new flop joins a cluster only if the cluster stays at eight flops and 30 fF or less. Otherwise a gate is
       cloned on a leaf with a free slot. New gates and leaves are listed with the new flops under the frozen
       table's exceptions.
     - Sign-off's clocks and electrical checks and the frozen check on the ECO layout, and the clock insertion and
       skew check (``scripts/check_clock_tree.tcl``), in the ECO run (run 16).
   * - 17
     - The nets from BANKS in the register file to its copy at the capture stack run 1.3 to 1.9 mm by the plan's
       estimate, and the plan rerouted, filled and wrote GDS with no antenna step.
     - medium
     - Antennas are repaired and the nets routed again until none is left, before fill. Diodes count in
       ``cells_added``.
     - Sign-off's antenna, DRC and routing checks on the ECO layout, in the ECO run (run 16).
   * - 18
     - The target of release 1.1's hold less 0.02 ns (+0.067 ns functional, +0.083 ns shift and capture, at the
       fast corner) lies above the ECO stage's 0.05 ns hold pad. New scan hops into and out of the new flops are
       the class of path that failed hold in run 04.
     - low
     - The ECO repairs what it touched on sign-off's extraction, with 0.10 ns of margin, which is enough for the
       target. The target stands.
     - Sign-off's slack check on the ECO layout, and the before-and-after table in the record of the ECO run
       (run 16).

Rows 14 to 18 are closed on release 1.2 (run 16). The ECO's bench passes every run, ``capture_length`` and the
vector case ``short_captures`` included, and the mutants check catches 30 of 30 and 20 of 20 drawn mutants on the
patched copy. On the ECO layout the clocks, electrical, frozen, antenna, DRC, routing and slack checks pass: the six
new flops joined clusters of their own gates at 5 flops and 25.8 fF at most, no antenna violation was left after
the incremental route, so no diode was added, and the scan hops into two new flops got a hold pad each. Every mode's
hold at the fast corner is within 1 ps of release 1.1's (+0.087 ns functional, +0.103 ns shift and capture).


Release 1.3 plan
================

The release 1.3 plan (*fbrx_align specification*, Release 1.3: spare cells) was read against the requirements,
the final layout of release 1.2 and the project's own scan, clock and hand-off scripts. The review found five more
faults, rows 19 to 23, and the specification contains their fixes. The spare run (run 17) is the spare stage on
release 1.2's final design with its own sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A spare flop with CLK and RESET_B on the tie-low and on no chain is an unclocked register. About 100 of them
       give about 100 unclocked clock pins and 300 unconstrained endpoints in every mode, so sign-off's
       constrained check fails. ``scripts/check_scan.py`` stops at a clock that passes a tie cell,
       ``scripts/scan_shift_sim.py`` at flops on no chain, and the hand-off's chain file at a count that differs
       from the netlist's scan flops.
     - high
     - Each spare flop joins the nearest gated-clock leaf that stays within eight flops and 30 fF, with RESET_B on
       the cluster's tie-high and D on its tie-low, and its SCD and SCE join a chain section of its leaf's group.
       Hold is repaired on the new scan hops. The scan, clock and power budgets are restated with the spare flops.
       Release 1.4 keeps the clocked leaf and replaces the chain splice and the tied-high reset. The splice gave
       80 design flops their scan data from a spare flop, which the frozen check's logic item reports as a real
       change of the chain order that release 1.2's scan patterns assume. With RESET_B tied high nothing gave the
       spare flops a known value after reset, so the equivalence checker could not prove them (row 24). A spare
       flop of release 1.4 is held in reset by the tie-low and is on no chain.
     - Sign-off's constrained, clocks and slack checks, the scan check, the shift simulation and the hand-off on
       release 1.3's layout (run 17). The same checks on release 1.4's layout, in release 1.4's release run
       (run 18).
   * - 20
     - A leaf at 24.7 fF whose gate is 100 um from a spare flop reaches 24.7 + 14.5 + 2.75 = 41.9 fF with it,
       above the 30 fF that keeps the clock slew within 150 ps. A flop left unclocked could therefore be clocked
       later only within about 18 um of such a gate. The plan also gave 0.04 ns for a patch wire of 160 um, where
       a ``nand2_1`` driving it takes about 0.16 ns.
     - medium
     - The flop is clocked now (row 19), within about 20 um of a leaf gate with a free slot, or the cluster has no
       flop. The 160 um reach is stated for data pins, with about 0.12 ns of wire delay and the cluster's
       ``buf_4`` for paths that need it.
     - The spare check (``make final-spares``) and the clock gate of each flop in the spare list (run 17).
   * - 21
     - Of 187 squares of 160 um, the plan counted only the squares and left out the logic in the capture
       channels, the ring channel and the strips west of and above the capture stack, which lies 175 um or more
       from any square's cluster. Its estimate of clusters, cells and area was too low, and it gave no nets
       figure for the goal.
     - low
     - The clusters are counted from the floorplan, with more for the cells out of reach, and the nets are
       estimated (tie, scan hop and leaf nets, neighbours and pads) with the goal at twice that.
     - The frozen check's figures and the estimate table of the run record (run 17).
   * - 22
     - The spare stage does not run unchanged in a base flow. Before stitching, ``flow/scan_stitch.tcl`` stops on
       a flop whose clock comes from no group multiplexer, after it the placement checks' ``check_setup`` fails CI,
       and the stage assumes a routed and filled database.
     - medium
     - The plan states that a base-layer revision places the clusters as fixed cells after detailed placement and
       before the clock tree, routes their nets with the design and checks their spacing on the final layout. The
       filler and incremental-route steps serve a final database only.
     - No run in release 1.3, which takes the final-database path alone.
   * - 23
     - The equivalence job paired with the RTL cannot succeed, because synthesis restructures the equalizer's
       ``sum_i`` and ``sum_q`` (the ``[[retimed]]`` entry), and with free registers the checker's setting for
       cloned clock gates does not act.
     - low
     - The final netlist is paired with the synthesized netlist of the same RTL, which is itself proved against
       the RTL, with cloned gates allowed and the clock gates read as enables.
     - The equivalence record of the tools notes and the runs table (runs 17a to 17e). Releases 1.1 and 1.2 are
       proved. Release 1.3 is not, because the checker refuses the spare flops (see below). Release 1.4 is
       taken up in row 24.

Rows 19 to 22 were closed on release 1.3 (run 17g). Every spare flop was clocked by a gated-clock leaf within
17 um and sat in a chain section of its leaf's group, and sign-off's constrained, clocks and slack checks, the scan
check, the shift simulation and the hand-off passed on its layout. The spare check found every functional cell
within 148 um of a spare gate. The frozen check's figures stayed within the goals set from the estimate (1,472
cells added against 1,653, 818 nets against 1,500). Row 23 is closed for releases 1.1 and 1.2, whose final
netlists the equivalence checker now proves.

Release 1.3 was not signed off. The frozen check's logic item failed on the chain splices of row 19, and the
equivalence checker refused the spare flops of its final netlist (``signoff/pending``). Release 1.4 replaces it,
and the review of its plan follows.


Release 1.4 plan
================

The release 1.4 plan (*fbrx_align specification*, Release 1.4: spare flops held in reset) was read against
release 1.3's layout and records, the equivalence checker's answers on netlists with spare flops (runs 17d and
17f), the project's scan scripts and the steps of a metal-only fix in the integration notes. The review found four
more faults, rows 24 to 27, and the specification contains their fixes. Run 18a found a fifth, row 28.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - The equivalence checker refuses unread spare registers unless their resets are named (run 17d). A named
       reset must be a plain control, which comes from one input or a synchronizer, and a RESET_B on a tie-low is
       neither, so every spare flop is refused. Run 17f also showed the leaf copies of the clock gates that clock
       spare flops losing their partners (173 gates), and these gates clock design flops too.
     - high
     - The paired job of releases 1.1 and 1.2 runs unchanged on a copy of the final netlist with the
       ``spare_x*`` cells taken out (``scripts/strip_spares.py``). A structural step ahead of it fails if a spare
       cell drives any pin outside the spare cells.
     - The equivalence target (``make spare-equiv``) on release 1.4, with two planted faults: a spare gate's
       output wired to a functional pin in place of its driver must fail the structural step, and a wrong gate
       must fail the proof. Release 1.4's release run (run 18).
   * - 25
     - A fix that moves a spare flop's D and RESET_B but leaves it off the chains fails the scan check
       (``scripts/check_scan.py``, "flops are on no chain"), the shift simulation and the hand-off's chain count.
       Spliced next to an arbitrary flop, the new hop can miss the shift-hold goal (release 1.3's hops measured
       down to 0.065 ns before pads, against 0.0925 ns), and a metal-only fix cannot add a delay cell.
     - medium
     - The plan states that such a fix splices the flop into the chain next to a flop on its own leaf, pads a
       short hop with the cluster's ``buf_4`` or ``inv_2`` pair, and changes the chip's test patterns.
     - The steps of a metal-only fix in the integration notes (Spare cells). No run in release 1.4, which makes
       no fix.
   * - 26
     - A spare flop sits on the leaf nearest to it, and a leaf such as the register file's opens only on bus
       writes. A fix that needs a register loading in every cycle cannot use that flop, and moving its CLK is a
       clock wire, which reaches only about 18 um from a free gate (row 20).
     - low
     - The plan drops the claim that a later change needs no clock wire. The spare list gives each flop's gate
       enable, and where several leaves qualify, the one enabled throughout functional operation is preferred.
     - The spare list (``spare_cells.txt``) in the hand-off of release 1.4's release run (run 18).
   * - 27
     - One more sink on an ``sg13g2_slgcp_1`` leaf adds about 5.8 fF, about 24 ps at the slow corner and 10 ps at
       the fast one, and the goals leave about 10 ps (functional setup +0.542 ns against +0.532 ns, hold +0.087 ns
       against +0.077 ns). Release 1.3 was safe because its plan took only leaves with at least 0.65 ns of setup
       and 0.12 ns of hold. The first release 1.4 plan asked of a leaf only eight flops and 30 fF, and with no
       repair stage a far flop on a tight leaf fails the goals.
     - low
     - A free slot includes the slack filter, and a cluster without a flop is one with no leaf in reach that
       passes it.
     - The goals check of the spare configuration, and the plan script's leaf table in the record of release
       1.4's release run (run 18).

   * - 28
     - Found in run 18a, not in the plan. Sign-off references the port budgets to the register whose clock
       arrives nearest the mean arrival, and uses that register's late arrival. The 102 spare flops and the later
       edge of their leaves move the capture-mode mean at the slow corner by 1.9 ps, and the register nearest it
       becomes one of ``u_gain``'s, whose late arrival is 10.5 ps after that of release 1.2's reference
       (``u_capture.g_bank[6].wdata_q[55]``). Every scan-input path loses that much, and the worst (``scan_in[9]``
       to ``u_equalizer.product_qi[1][10]``) ends 0.7 ps under the capture goal, although no path changed. Among
       the 200 registers nearest the mean, the late arrival has a standard deviation of 4.6 ps, and registers a
       hundredth of a picosecond apart take turns as the reference. In run 18e, five flops on other leaves gave
       another reference and met the goal by 7.8 ps.
     - medium
     - The goal is not eased. Among leaves of one enable class, the plan now takes the one whose extra sink adds
       least to the registers' summed clock arrival in capture mode at the slow corner, where it took the
       nearest (*fbrx_align specification*, Release 1.4, Clock leaves). The slack filter, the RUN preference and
       the reach rules are unchanged. The mean then moves 1.51 ps where it moved 1.84 ps, and capture setup is
       1.268727 ns against 1.2664, with ``u_lms.product_qi[17]`` as the reference. The cause stays: no leaf in
       reach arrives early enough to offset its delay, and the 2.3 ps margin still rests on which register sign-off
       takes. A later plan could set the goals of port paths against the reference's own move.
     - Sign-off's goals check of the spare configuration: runs 18a and 18e (open), run 19b, and the release
       runs 19c and 19d.

Rows 24, 26 and 27 are closed on release 1.4's release run (run 18f), and row 28 on run 19d with the leaf order
that it states. Row 25 is covered by the integration notes alone, because release 1.4 makes no metal-only fix and
no run exercises one.


Release 1.5 plan
================

The release 1.5 plan (*fbrx_align specification*, Release 1.5: adaptation hold for captures) was read against the
RTL of ``lite_slave``, ``capture_ctrl``, ``delay_loop`` and ``lms_engine``, and the review worked the cases below.
The scan figures of the plan (4,465 flops, chains of 371 to 376, groups under 35%) were recomputed and hold. The
specification contains every fix. Rows 29 to 32 are covered on the patched RTL. Rows 33 and 34 concern the layout,
which release 1.5 does not have (row 35).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 29
     - Done gap. With ADAPT_HOLD set and a single capture, the last pair's cycle L ends with ``capture_in_progress``
       and ``armed`` at 0, while the sticky CAPTURE_DONE loads only at the end of L + 1. In L + 1 the hold is off,
       ``W`` moves and the LMS takes a sample that lands at L + 5, so DELAY and one coefficient read after
       CAPTURE_DONE differ from the capture's state.
     - high
     - The hold also counts the ``capture_done`` pulse.
     - The bench run ``adapt_hold`` (case ``hold_capture``), which reads DELAY, GAIN and the taps after
       CAPTURE_DONE and compares them with the model, whose assertion checks them against the state that formed
       the last pair.
   * - 30
     - First pairs unheld. With ADAPT_HOLD set and CAPTURE_START performed in cycle T, ``W`` and an LMS sample can
       still move in T, pair 0 can be taken in T + 1, and the new ``W`` reaches ``mu_apply`` only at T + 6, ahead
       of the Farrow, gain and equalizer stages. Pairs 0 to at least 5 carry another state.
     - high
     - An arm with ADAPT_HOLD (its next value, for the arming write) loads the hold-off counter as an invalid
       observation beat does, and the hold starts in the arm cycle. The specification derives that 20 + TAPS
       covers the latest update by seven cycles.
     - The bench run ``adapt_hold``: case ``hold_capture`` arms mid-adaptation with ADAPT_HOLD set earlier and
       with it set in the arming write, and checks pair 0 against the model's held state.
   * - 31
     - Read-back gated. Cutting each enable net at the flop's Q also moves the CTRL read multiplexer's pins, so with
       CTRL = 0x2F and a capture armed a CTRL read returns 0x21, where the patched RTL gives 0x2F.
     - medium
     - Only the branch toward the loops moves onto the gate output. The read-back and other ``lite_slave`` loads
       stay on Q, and the RTL patch is written in that form.
     - The bench runs ``adapt_hold`` and ``hold_resets`` (CTRL read during a hold). The equivalence job on a
       layout cannot run without one (row 35).
   * - 32
     - Setup threshold. A touched path at 0.60 ns before the patch loses 0.12 ns to a 160 um patch wire and ends
       at 0.48 ns, under the func goal of 0.531828 ns, while the plan buffered only below 0.5 ns. The ``armed``
       and ``capturing`` legs also start at the capture stack, farther than the CTRL paths that the plan took as
       a bound.
     - medium
     - Every touched path under 0.65 ns before the change is buffered, and the new paths are judged on sign-off's
       extraction against the goals.
     - The goals check of the ECO's configuration. Not run, since there is no layout (row 35).
   * - 33
     - Clock wires. The incremental router also moves neighbours and clock trunks, the frozen clock_tree item
       compares only cells, places and sinks, and the capture goal leaves 10 ps against a reference register that
       moved by up to 10.8 ps in run 18f.
     - medium
     - Every untouched net, the clock nets included, is held as special wiring while the touched nets are routed
       and spliced in. ``scripts/check_clock_wiring.py`` compares every clock net's wiring with release 1.4's, and
       the stage re-times the mean arrival and the reference register before the sign-off.
     - The check passes release 1.4 against itself and fails on a planted moved clock wire and a planted extra
       pin (``make clock-wiring-fault``). It has no release 1.5 layout to judge (row 35).
   * - 34
     - Two hops. Splicing a flop into a chain makes two new scan hops, not one, and each may fall short of the
       shift-hold goal of 0.092556 ns (release 1.3's hops measured down to 0.065 ns), while a cluster has one
       ``buf_4`` and two ``inv_2`` that setup repair also draws on.
     - low
     - The plan counts and pads both hops.
     - The goals check on shift hold and the scan shift simulation. Not run, since there is no layout (row 35).
   * - 35
     - Found by the stage's first step, not in the plan. The new flop must sit on a leaf whose gate opens in every
       cycle that performs a CTRL write (the CTRL gate, the core response gate or the core handshake gate). Of
       release 1.4's 102 spare flops, 58 sit on RUN-enabled leaves, and the two in ``lite_slave`` sit on leaves
       of the command registers' gate, which opens one cycle before the write is performed. None qualifies, and
       moving a flop's CLK would change the clock tree.
     - high
     - None within release 1.4's base layers. The stage stops at the flop choice, as the plan requires, and no
       cell or wire is touched. A base-layer revision that places a spare flop on one of the three gates' leaves
       would let the stage go on.
     - ``scripts/hold_flop.py`` on release 1.4's final DEF and spare list (run 20), and its planted faults (``make
       hold-flop-fault``): a flop moved onto the CTRL gate's leaf is chosen, and a list that disagrees with the
       layout is refused.
   * - 36
     - Found after release 1.4, not in the plan. A capture-memory read of bank 0 during a one-bank continuous
       series (BANKS 0) is never granted, because the next capture takes pair 0 in the cycle after the last pair
       and bank 0 is written in every cycle. The slave handles one transfer at a time, so the bus hangs.
     - high
     - An armed capture does not take pair 0 while a read of bank 0 waits for its bank. The read takes the cycle
       after the last pair's write, and the series has a gap of one pair there.
     - ``one_bank_read`` (run ``busy_bank,one_bank_read``), in the release run (run 22).
   * - 37
     - Found after release 1.4. A transfer taken whole before a core reset and not yet answered was performed after
       the reset and answered OKAY, and READY learned of the core reset only at the next bus edge, so a channel
       could be taken while the core was in reset.
     - high
     - The core reset takes effect one core cycle after the bus edge that sees its request, and READY is masked
       from that edge. Every transfer held whole and unanswered when the reset takes effect is cancelled and ends
       with SLVERR and read data 0.
     - ``reset_pending``, ``reset_ready`` and the bench's handshake monitor in every run (run
       ``core_reset,reset_pending,reset_ready``), in the release run (run 22).
   * - 38
     - Found after release 1.4. Every loop integrated a floored shift (``>>> KI``, ``>>> STEP``), which takes half
       an LSB per update, so the delay loop walked off lock at its reset gains (0.029 sample in 250,000 cycles).
     - high
     - Every shifted increment that a loop integrates or adds is rounded to nearest.
     - ``delay_hold`` (run ``gaps,delay_hold``) and the model's self-test, run 21 (``runs/r21_loop_repairs.rst``).
   * - 39
     - Found after release 1.4. The detector Re(diff * conj(dref)) scales with the cosine of the phase left on the
       gain output and adds a term in its sine times the signal's mean frequency, so the delay loop walked or
       settled off the true delay.
     - high
     - A power (envelope) early-late detector, which depends on neither. It needs a reference whose power varies.
     - ``detector_phase`` (run ``delay_ramp,detector_phase``) and the model's self-test at four phases and two
       spectra, run 21.
   * - 40
     - Found after release 1.4. The gain's regressor ``xf`` leaves out the turn of the centre tap, so beyond 90
       degrees the gain loop runs away.
     - high
     - The gain's error is turned back by the quadrant nearest to the centre tap's phase, which keeps the exact
       regressor's fixed point.
     - ``gain_turned_tap`` (run ``delay_min,gain_turned_tap``) and the model's self-test, run 21
       (``runs/r21_lms_repairs.rst``).
   * - 41
     - Found after release 1.4. With GAIN and the taps adapting together, only their product is fixed, and the split
       wandered until the centre tap turned past 90 degrees and the delay loop left lock.
     - high
     - The centre tap is never adapted and keeps its written value, so GAIN holds the gain and phase.
     - ``centre_tap_hold`` (run ``delay_max,centre_tap_hold``) and 6-million-cycle model runs, run 21. The
       60-million-cycle runs of the finding were not repeated.
   * - 42
     - Found after release 1.4. The shift power window held tester data in only the first positions of each chain
       and a capture pulse with stopped clock periods, below the required 50% scan data toggle.
     - medium
     - The bench fills every chain before the window, which then holds 400 shift cycles of random data at 20 ns.
     - ``scripts/shift_toggles.py`` on the shift power run (``make shift-toggles``) and its planted faults, runs 21
       and 22.
   * - 43
     - Found after release 1.6 was first built. The VDD and VSS straps of each TopMetal2 pair, 8.0 um wide, ran
       4.0 um apart over 2,546 um, below the 5.0 um of the kit's rule TM2.bR, in 16 places. The sign-off command's
       DRC does not report that rule.
     - medium
     - The straps of a pair are 5.0 um apart. Width, pitch and supply pins stay as they were.
     - Floorplan check (``scripts/check_floorplan.py``, ``make pnr-check``) on the placed design, closest 5.00 um,
       and its planted fault at 4.0 um (``make pnr-check-faults``), run 23.

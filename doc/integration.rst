=============================
fbrx_align integration notes
=============================

fbrx_align is delivered as one flat hard block in IHP SG13G2. The core is 2,584.32 by 1,614.06 um in a die
of 2,624.64 by 1,659.42 um. The reference stream enters on the west edge, the observation stream on the south edge
and the aligned pairs leave on the east edge. Clock, resets, AXI4-Lite and scan are on the north edge. The ports
and registers are specified in *fbrx_align interface*, and the design itself in *fbrx_align specification*.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Port
     - Frequency
     - What the chip must provide
   * - ``clk``
     - 115 MHz in function, 50 MHz in test
     - The core clock from the chip clock root. In test mode the tester drives it as the scan clock.
   * - ``s_axil_aclk``
     - 57.5 MHz
     - ``clk`` divided by two at the chip clock root. Each rising edge must reach the block's port 0.1 to 0.6 ns
       after the matching rising edge of ``clk`` at its port, at every corner. Unused in test mode.

The two clocks are related and every path between them is timed as a synchronous path. The block's SDC declares
the bus clock as a clock of 17.39 ns on its own port ``s_axil_aclk``, with a source latency of 0.1 to 0.6 ns, and
both clocks have a rising edge at time 0. It is not a generated clock of ``clk``, because no path inside the block
leads from ``clk`` to that port and the timer rejects a generated clock that its master does not reach. The fixed
phase of the pair is stated to the sign-off command in the sign-off configuration, which lists ``clk`` and
``s_axil_aclk`` as related clocks. If the chip's divider and wiring give a lag outside 0.1 to 0.6 ns, the block
must be timed again with the new window before it can be used.

The block's insertion delay is at most 3.0 ns, with at most 0.6 ns of skew, in functional mode at every corner. The
trees of the actuator and the coefficient estimator are balanced to it at the chip clock root. The figures below
are measured from each clock port to every register and SRAM clock pin of the final layout, with sign-off's
extracted parasitics and the constraints' derates (run 14, release 1.1). The bus clock's figures leave out its
source latency.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - ``clk`` earliest
     - ``clk`` latest
     - ``clk`` skew
     - bus earliest
     - bus latest
     - bus skew
   * - slow
     - 1.734 ns
     - 2.211 ns
     - 0.477 ns
     - 1.883 ns
     - 2.112 ns
     - 0.230 ns
   * - typical
     - 1.069 ns
     - 1.416 ns
     - 0.347 ns
     - 1.186 ns
     - 1.334 ns
     - 0.148 ns
   * - fast
     - 0.686 ns
     - 0.939 ns
     - 0.253 ns
     - 0.800 ns
     - 0.898 ns
     - 0.098 ns

The earliest ``clk`` sinks are SRAM clock pins, which the tree places at the early end of the window. The hand-off
folder repeats these figures in ``clock_tree.txt``, computed with the Liberty revision that the timing models use.
The port budgets count from the mean arrival of each clock at the block's port registers, 1.888 ns for ``clk`` and
2.281 ns for the bus clock at the slow corner (sign-off's clocks check, run 14, source latency included).


Resets
======

``rst_n`` resets the core and ``s_axil_aresetn`` the bus side. Both are active low and may change at any time and
in any order. Each is synchronized inside the block on its own clock, for assertion as well as release.
``s_axil_aresetn`` takes effect at the second rising edge of ``s_axil_aclk`` after the port goes low, and ``rst_n``
at the fourth or fifth rising edge of ``clk``, one core edge after the bus edge at which the bus side sees it, so
``rst_n`` needs both clocks running. After a ``rst_n`` pulse shorter than three core periods, and after one shorter
than five depending on its phase, the core reset takes effect after the port has risen, and a transfer offered
before the first bus edge after the rise can then still be taken and end with SLVERR. Each reset must stay low for
at least two periods of its own clock.

Either reset may be asserted alone. During a core reset the bus side holds its READY outputs low and answers a
transfer already accepted with SLVERR. During a bus reset the core keeps running with its registers unchanged. The
outcome for a transfer in flight is given in the interface document. After a core reset ``RUN`` is 0, so the
datapath waits until software starts it. The capture banks are not cleared by either reset.


Test
====

``test_mode`` selects the scan modes and ``scan_en`` selects shift. In test mode both resets pass straight to the
reset pins. Both resets are held inactive during shift. In capture they change only while ``clk`` is held low, at
least one full period (20 ns) before its next rising edge. Every SRAM is disabled in test mode. Their
BIST inputs are tied off inside the block, so the chip has no memory test access through this block.

The tester must follow the protocol of the specification (Modes and scan test protocol). ``test_mode`` changes only
while ``clk`` and ``s_axil_aclk`` are low, and ``clk`` is held low for one full period (20 ns) before and after
every change of ``scan_en``. Shift runs at up to 50 MHz. The 12 chains hold 357 flops each in release 1.6 (run
22). In release 1.2 they held 371 to 375 (run 16) and in release 1.1 371 or 372 (run 02), and release 1.4 kept
release 1.2's chains, because its spare flops are on none (Spare cells). Each chain has its own ``scan_in`` and ``scan_out`` port. Every chain ends on a flop of the shift group G0,
whose clock has no stagger step, so ``scan_out`` follows the tester's edge at ``clk`` by the insertion delay and a
clock to output. ``scan_out`` is low outside test mode.

Scan chain file
---------------

The chains are handed over in ``fbrx_align_scan_chains.txt``, which is written from the final netlist once the
project's scan check has matched every chain against it. Lines that begin with ``#`` are comments. Each chain
begins with a header line, followed by one line for each of its flops in shift order, so the first flop is the
one that ``scan_in`` feeds and the last one drives ``scan_out``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Line
     - Fields, separated by spaces
   * - chain header
     - the word ``chain``, the chain's index, its scan-in port, its scan-out port, its length in flops and the
       shift groups that it passes through in shift order, separated by commas
   * - flop
     - the flop's position in the chain (0 next to ``scan_in``), its shift group (``G0``, ``G1`` or ``G2``) and its
       instance name in the netlist

For example, chain 8 held 372 flops in release 1.1 and runs from G2 through G1 into G0::

   chain 8 scan_in[8] scan_out[8] 372 G2,G1,G0
   0 G2 u_equalizer.history[32]$_DFF_PP0_
   ...
   371 G0 u_capture.captures_done[15]$_DFFE_PP0P_

Instance names are written without the Verilog escape, so ``\u_capture.armed$_DFFE_PP0P_`` in the netlist
reads ``u_capture.armed$_DFFE_PP0P_`` in the chain file. A bit shifted in at ``scan_in`` reaches position *k*
after *k* + 1 rising edges of ``clk``. The flop at the last position drives ``scan_out`` through an AND gate
with ``test_mode``, so its bit is at ``scan_out`` without a further edge. Every design flop of the netlist is on
one chain, the spare flops are on none, and no chain runs from an earlier group into a later one. The scan shift
simulation of the final netlist loads and unloads every chain, and the shares of flops that switch on each shift
edge are 34.1%, 33.8% and 32.0% of 4,284 flops in release 1.6 (run 23). They were 34.1%, 33.7% and 32.2% of
4,458 flops in release 1.1 (run 14) and of 4,464 in release 1.2 (run 16). Release 1.4 has release 1.2's design
flops and chains, and the simulation leaves its spare flops out of the shares.


Port budgets
============

The budgets below are the delays that the chip may spend outside the block, against the rising edge of the
interface's clock. The minimum delay is 0 ns for every port. "Inside" is what remains of the period for the block.
The functional budgets count from the mean arrival of the clock at the block's registers, which is how the
sign-off command measures them. The scan budgets in shift count from the edge at port ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 24 14 12 14 14 22

   * - Interface
     - Clock
     - Period
     - Budget outside
     - Inside
     - Edge
   * - reference in
     - ``clk``
     - 8.695 ns
     - input 3.1 ns
     - 5.6 ns
     - west
   * - observation in
     - ``clk``
     - 8.695 ns
     - input 4.35 ns
     - 4.35 ns
     - south
   * - aligned pairs out
     - ``clk``
     - 8.695 ns
     - output 3.9 ns
     - 4.8 ns
     - east
   * - AXI4-Lite
     - ``s_axil_aclk``
     - 17.39 ns
     - 8.7 ns in and out
     - 8.69 ns
     - north, east of centre
   * - scan
     - scan clock at ``clk``
     - 20 ns
     - 10 ns in and out
     - 10 ns
     - north, west of centre

The streams have no TREADY. The actuator and the feedback receiver must present a sample in every core cycle, or
mark the cycle with ``tvalid`` low, which the block records as a gap. The coefficient estimator must accept every
beat of ``m_axis_pair``.


Supply
======

The block has one supply, VDD and VSS. Power runs on Metal5, TopMetal1 and TopMetal2, and signals use Metal1 to
TopMetal1. Each rail has six taps on TopMetal2 where the chip grid lands, three on the north edge and three on the
south edge, near one sixth, one half and five sixths of the die width. Each tap sits over the nearest TopMetal1
strap of its rail. The VDD taps are at x = 448.16, 1,298.16 and 2,198.16 um from the west edge of the die and the
VSS taps 8 um west of them.

The specification's static IR limit is 2% per rail at 1.25 times the power of each mode's worst workload. The block
holds its own drop to 1.6% at the workload's power, measured from its taps. Drops add through the hierarchy, so the
chip grid's drop up to the taps needs its own share of the limit. Measured from the taps (run 14):

.. list-table::
   :header-rows: 1
   :widths: 22 16 20 20 22

   * - Workload
     - Power
     - Drop VDD
     - Drop VSS
     - At 1.25 times the power
   * - functional
     - 56.46 mW
     - 0.662% (7.94 mV)
     - 0.641% (7.69 mV)
     - 0.83% and 0.80%
   * - shift
     - 35.92 mW
     - 0.410% (4.93 mV)
     - 0.402% (4.82 mV)
     - 0.51% and 0.50%

At 1.25 times the functional power the block uses 0.83% of the 2% limit, which leaves 1.17% of the supply, about
14.0 mV at 1.2 V, for the chip grid up to the taps. The worst drop lies near the middle of the core, around
(1,312, 1,258) um.


Spare cells
===========

Release 1.6 has no spare cells, and this section applies to release 1.4, which carries spare cells for a later
metal-only fix. There are 108 clusters, one in every 160 um square
that holds logic and more in the channels between the SRAMs, so that every functional cell lies within 160 um
(Manhattan, cell centre) of a spare gate. A cluster holds one ``sg13g2_mux2_1``, two ``sg13g2_nand2_1``, two
``sg13g2_nor2_1``, one ``sg13g2_a21oi_1``, one ``sg13g2_o21ai_1``, one ``sg13g2_xor2_1``, two ``sg13g2_inv_2``,
one ``sg13g2_buf_4``, one ``sg13g2_tielo`` and one ``sg13g2_tiehi``. Most clusters also hold one scan flop
``sg13g2_sdfrbpq_1``, 102 of the 108 in the plan. The release notes give the built count.

Every gate input is on the cluster's tie-low and every gate output is open. A spare flop is held in reset. Its D,
SCD, SCE and RESET_B are on the cluster's tie-low and its Q is open, so its output is 0 at all times. Its CLK is on
a gated-clock leaf whose gate lies within 20 um of it, so the timer sees an ordinary clocked register. Most flops
sit in their cluster. Where no suitable leaf was near, the flop stands apart, within 80 um of the cluster's
centre. The tie-high drives nothing and is kept as a spare tie.

A spare flop is on no chain, so it is not tested by scan until a fix uses it. The chain file, the chain lengths and
the shift shares count design flops only. The project's scan scripts accept a flop off the chains only if it is
named ``spare_x*``, its Q drives nothing and its D, SCD, SCE and RESET_B are on a tie-low of its own cluster.

A spare flop loads only while its leaf's gate is open. Gates enabled by RUN (``CTRL[0]``) are open throughout
functional operation, and the plan prefers them, but some leaves open only on a rare event. The register file's
leaf, for example, opens only on bus writes. A fix that needs another enable must use another flop, because moving
CLK to another leaf is a clock wire that the 30 fF slot allows only within about 18 um of that leaf's gate.
``spare_cells.txt`` of the hand-off lists every spare with its cell, place and cluster, and gives for each flop:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Item
     - Contents
   * - place
     - the flop's location and orientation, and the label of the cluster it belongs to; the spare check's report
       (``make final-spares``) gives its distance to that cluster's centre
   * - clock gate
     - the ``sg13g2_slgcp_1`` of the flop's leaf
   * - enable
     - the gate's enable, given as RUN or as the register or gate that drives it
   * - tie
     - the cluster's tie-low, which holds D, SCD, SCE and RESET_B; the cluster's spare tie-high has a row of its
       own, as every spare cell has

The spares must stay in the chip's netlist. A chip flow that reads ``fbrx_align.v``, for flat timing, LVS or a
netlist of its own, must keep every cell named ``spare_x*`` (set_dont_touch, and no removal of cells without loads
or of constant logic). The block itself is placed as a hard macro, so the layout keeps them in any case.

A metal-only fix on this database goes as release 1.2's ECO went:

1. Start from release 1.4's final database and lock every placed cell.
2. Disconnect the pins that the fix changes and connect the spare pins, by odb, and list every touched net. A
   spare flop used as a register takes its D from the new logic and its Q to its loads. Its RESET_B moves to the
   reset net of its neighbours, or to the cluster's tie-high where the register needs no reset. Pick a flop whose
   gate enable suits the fix.
3. Splice the flop's SCD and SCE into the chain next to a flop on its own leaf, with SCE on that flop's
   scan-enable net, so that it is a scan flop like any other and the scan scripts hold. A neighbour on the same
   leaf shares its clock and group, so the chain still runs only from a later group into an earlier one.
4. Destroy the wires of the touched nets and route them incrementally, on Metal1 to Metal5 and their vias. A patch
   wire of 160 um driven by a spare ``nand2_1`` adds about 0.12 ns at the slow corner, and the cluster's
   ``buf_4`` buffers it where the path has less slack.
5. Have sign-off extract the result, and repair hold on what the fix touched by rewiring spare ``buf_4`` and
   ``inv_2`` pairs, since a new delay cell would be a base-layer change. A new scan hop can fall short of the
   shift-hold goal of 0.0925 ns (release 1.3's new hops measured down to 0.065 ns before their pads), and is
   padded the same way with the cluster's ``buf_4`` or ``inv_2`` pair.
6. Repair antennas by rerouting (a diode is a base-layer change), fill nothing anew, and write the GDS.
7. Sign off with a configuration of the fix's own. Its frozen table starts from release 1.4's final layout and
   keeps ``base_layers`` in place of ``logic``, since the fix changes the logic by intent. ``base_layers``
   compares the same cells in the same places, fill included.
8. Hand over the new chain file and generate new test patterns from it. The chain that took the flop is one flop
   longer, so the chip's patterns change with the fix.

A fix can only use a flop whose leaf's gate opens whenever the new register must load. The first fix planned on
this database, release 1.5's ADAPT_HOLD (CTRL[5]), needs a flop that loads on every CTRL write with strobe 0, so
its leaf must belong to the CTRL gate (``u_lite.u_ctrl_gate``), the core response gate or the core handshake gate
of ``lite_slave``. Release 1.4 has no spare flop on any of them. The two spare flops in ``lite_slave`` sit on
leaves of the command registers' gate, which opens one cycle before a command is performed. The fix was therefore
not made, and the chain file and the patterns stay release 1.4's. ``make hold-flop`` on the tree of commit
``0d82f99`` runs the query
(``scripts/hold_flop.py``), which lists every spare flop with its gate, its enable and why it does or does not
qualify.


Hand-off
========

``make handoff`` writes every view of release 1.6 into ``build/handoff`` from the final layout and its sign-off
run, as ``make signoff`` does after that sign-off, and ``make handoff-faults`` checks that the model comparison
rejects planted faults. Release 1.6 has no spare list. The views of releases 1.1, 1.2 and 1.4 come from ``make
signoff`` on the tree of commit ``0d82f99`` (``make handoff-1.1``, ``handoff-1.2`` and ``handoff-1.4`` there).
Release 1.6's ports, pins, pin order, outline and SDC are release 1.4's, while its netlist, chains, GDS, SPEF and
models' arcs are its own. The figures of these notes are release 1.1's (run 14) where no other run is named, and
release 1.6's own figures, the models' arc margins among them, are left to its release notes.
``MANIFEST.txt`` in that folder lists each file with its size.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Contents
   * - ``fbrx_align.gds``
     - final layout, merged with the cell and SRAM layouts, the file that sign-off read
   * - ``fbrx_align.lef``
     - abstract with the outline, every signal pin on its edge and layer, VDD and VSS on TopMetal2 at the taps, and
       obstructions per layer
   * - ``fbrx_align_func_{slow,typ,fast}*.lib``
     - timing models of functional mode at the slow, typical and fast corners, each written with one corner loaded
       and from constraints without a driving cell
   * - ``fbrx_align_shift_{slow,fast}*.lib``
     - timing models of scan shift at the slow and fast corners
   * - ``fbrx_align.v``
     - final Verilog netlist, with scan
   * - ``fbrx_align_scan_chains.txt``
     - the chain file described under Test
   * - ``fbrx_align_*.spef``
     - parasitics of the final layout at each corner, from the final sign-off run's extraction
   * - ``fbrx_align_{func,shift,capture}.sdc``
     - constraints per mode written by the timer from ``constraints/``, self-contained, with a reason above every
       exception
   * - ``clock_tree.txt``
     - earliest and latest insertion and the skew of ``clk`` and ``s_axil_aclk`` at every corner
   * - ``timing.txt``
     - sign-off's worst setup and hold slack, TNS and worst endpoints per mode and corner, and the worst path
       overall next to the worst register-to-register path of each
   * - ``ir_drop.txt``
     - the drop of both workloads
   * - ``scan_shift.txt``
     - the scan shift simulation of the final netlist and the share of scan flops that switch on each edge
   * - ``arcs.txt``
     - every port group of every timing model against the block timed flat at the same corner
   * - ``spare_cells.txt``
     - every spare cell with its cell, place, orientation and cluster, and each spare flop with its clock gate,
       that gate's enable and its ties (release 1.4, see Spare cells)

The timing models, ``clock_tree.txt`` and the worst paths of ``timing.txt`` use the kit's cell Liberty, revision
0.1.4, which synthesis, the layout flow and sign-off read. The block's constraints in the functional and capture
modes count the port budgets from a register clock pin inside the block (``-reference_pin``), so the SDC serves the
block's own netlist and not an abstract. The latency from a pair to ``m_axis_pair`` is two cycles, and ``TAPS`` is
2 (run 01).

``timing.txt`` times each mode and corner once more in OpenSTA, from the final netlist, sign-off's parasitics and
the mode's hand-off SDC, and gives the worst path overall and the worst path from one register to another with
startpoint, endpoint and slack. SRAMs count as registers here. The functional worst path at sign-off is a bound on
``scan_in``, so the register-to-register row is the block's real functional margin. In release 1.1 (run 14) it is
0.641 ns of setup at the slow corner, from ``u_gain.xg[17]`` to ``u_equalizer.product_iq[0][31]``, against 0.542 ns
for the worst path overall, from ``scan_in[8]``.

Timing models
-------------

Each model is one Liberty cell that the router writes from the final database at one corner, from the mode's
hand-off SDC without its driving cells. Every clock-to-output arc has two timing groups, and the one with an
``sdf_cond`` holds the early delays. The router's timer can treat the inputs of a gate that carry one signal as
switching together, which sign-off's timer does not. It is set to treat them one at a time, because the group clock
muxes, whose two inputs both carry ``clk``, would otherwise make every ``clk`` arc some 15 ps more pessimistic than
sign-off at the slow corner.

On-chip variation
~~~~~~~~~~~~~~~~~

The block is signed off with derates of 0.95 (early) and 1.05 (late) on every cell and net delay. To see where
the model writer puts them, the functional slow model of run 10 was written three times from the same SDC, once
with these derates, once without any and once with 0.90 and 1.10, and the tables were compared:

* The clock-to-output tables, early and late, and the clock tree path tables are identical in all three. The
  model's delays carry no derate.
* The setup tables move by 0.09 to 0.51 ns and the hold tables by 0.13 to 0.31 ns between no derate and 5%, and by
  about twice that at 10%. The minimum period and pulse width tables move too. The model's checks carry the block's
  derates already.

The chip therefore derates the model's delay arcs as those of a cell and leaves its checks alone. For an instance
``u_fbrx_align`` of the model, in every mode:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 0.95 [get_cells u_fbrx_align]
   set_timing_derate -late -cell_delay 1.05 [get_cells u_fbrx_align]
   set_timing_derate -early -cell_check 1.0 [get_cells u_fbrx_align]
   set_timing_derate -late -cell_check 1.0 [get_cells u_fbrx_align]

An instance's derates take precedence over those of the design, so these lines hold where the chip derates its own
cells by other factors. The chip may give the instance wider delay factors, and never narrower ones. Without the
first two lines the model is optimistic by 5% of each delay, which in run 10's hand-off was 0.14 ns on ``clk`` to
``m_axis_pair_tdata`` and 0.23 ns on ``s_axil_aclk`` to ``s_axil_rdata`` at the slow corner. The last two lines
matter where the chip derates checks, since an early check derate below 1 would shrink the hold times, which are
derated already, and make them optimistic.

The models are left without derates on their delays. The router writes them that way, and a model that carried
them would be derated a second time by any chip that derates its cells, or would need the chip to exempt it.

Shift mode exceptions
~~~~~~~~~~~~~~~~~~~~~

The router leaves every exception with ``-to`` or ``-through`` out of a model, and the shift SDC has four. Two cut
hold between the group clocks inside the block and touch no port. The other two bound the functional outputs to one
scan period and take away their hold requirement, because nothing samples those outputs in shift. A model cannot
carry either one, since its outputs have delay arcs and no requirement, so in shift mode the chip adds:

.. code-block:: tcl

   set fbrx_outputs [get_pins {u_fbrx_align/m_axis_pair_* u_fbrx_align/s_axil_awready
       u_fbrx_align/s_axil_wready u_fbrx_align/s_axil_bresp* u_fbrx_align/s_axil_bvalid
       u_fbrx_align/s_axil_arready u_fbrx_align/s_axil_rdata* u_fbrx_align/s_axil_rresp*
       u_fbrx_align/s_axil_rvalid}]
   set_max_delay -ignore_clock_latency 20 -through $fbrx_outputs
   set_false_path -hold -through $fbrx_outputs

The bound covers the path from the block's register to the chip's, so it is at least as tight as the block's own
bound to the port. Without these lines the chip times those paths against the scan clock like any other, which is
tighter still and may report hold misses on paths that carry no test data. None of the four lies on a path from
``scan_in`` or to ``scan_out``, so the scan arcs of the shift models are complete. The exceptions of the functional
inputs start at the ports and are kept, so those inputs have a setup arc for their 20 ns bound and no hold arc.

Arc comparison
~~~~~~~~~~~~~~

``arcs.txt`` times every model as the chip will and compares it with the block timed flat by OpenSTA, from the
final netlist and sign-off's parasitics at the same corner. Both sides have the hand-off SDC's clocks on ports,
case settings and output loads, with ideal input slews and no clock uncertainty. The flat side has the block's
derates. The model side is the model in a wrapper with the chip's commands above, the shift ones in the shift
models. Every bit of every port in the groups below is timed on its own with a zero port delay, inputs for setup
and hold, outputs for their late and early delays.

.. list-table::
   :header-rows: 1
   :widths: 16 44 16 24

   * - Group
     - Ports
     - Clock
     - Models
   * - reference
     - ``s_axis_ref_*``
     - ``clk``
     - functional
   * - observation
     - ``s_axis_obs_*``
     - ``clk``
     - functional
   * - pairs
     - ``m_axis_pair_*``
     - ``clk``
     - functional
   * - bus
     - ``s_axil_*`` but the clock and ``s_axil_aresetn``
     - ``s_axil_aclk``
     - functional
   * - scan
     - ``scan_in*``, ``scan_out*``
     - ``clk``
     - shift

The resets carry bounds in every mode and are not compared. The margin of a bit is the model's late delay, setup
or hold less the block's, or the block's early delay less the model's, so a negative margin is optimistic. The
comparison fails on a margin below -0.021 ns, on a bit that is timed on one side only, on a line that cannot be
read and on a bit whose table is missing from the model. Each failure is a ``FAIL`` line in ``arcs.txt`` that names
the arc, and ``make handoff`` stops. ``make handoff-faults`` checks that it does (see *Planted faults*, timing model
comparison).

The tolerance of 0.021 ns is the sum of two parts:

* The table lookup, 0.003 ns. A model holds each delay as a table over clock slew and load. The inputs are read at
  ideal slews, which are samples of their tables. An output is read at its pin's own capacitance plus the 0.01 pF
  of the SDC, between the first two load samples. For every bit the comparison estimates the error of that linear
  lookup from the table's curvature through the next sample, as the second divided difference times the product of
  the distances to the two samples around the load. The largest estimate of run 10 was 0.0029 ns, at
  ``s_axil_bvalid`` in the functional slow model. ``arcs.txt`` gives it for every row and group.
* The two timers, 0.018 ns. Where case analysis blocks a gate input, a deselected mux input or an input held
  constant, OpenSTA still takes that input's slew into the output slew, the largest for late paths and the smallest
  for early ones, and the router does not. The bus clock mux ``u_clk_mux_lite`` has the ``clk`` tree on its
  deselected input in functional mode and the idle ``s_axil_aclk`` port in shift, and the ``scan_out`` AND gates
  have ``test_mode`` on their other input. Timed flat in both timers, run 10 differs by up to 0.0176 ns, at
  ``scan_out[10]`` early at the slow corner (2.671 ns in OpenSTA, 2.689 ns in the router), while every model
  matches the router's own flat timing within 0.2 ps.

A new layout whose lookups or timer gap grow past these parts fails the comparison. The row and a path report of
its worst bit in both timers then show which part grew, and the tolerance is derived again the same way.

The parts were derived on release 1.0's layout (run 10) timed with revision 0.1.4. On release 1.1 (run 14) the
largest lookup estimate is 0.0027 ns and the worst margins are those below, in ns. Every bus and scan figure beyond
1 ps comes from the slews above.

.. list-table::
   :header-rows: 1
   :widths: 20 16 16 16 32

   * - Model
     - reference
     - observation
     - pairs
     - bus or scan
   * - func slow
     - 0.000
     - 0.000
     - 0.000
     - -0.011 (hold), -0.009 (late)
   * - func typical
     - 0.000
     - 0.000
     - 0.000
     - -0.010 (hold), -0.008 (late)
   * - func fast
     - 0.000
     - 0.000
     - 0.000
     - -0.004 (hold), -0.003 (late)
   * - shift slow
     -
     -
     -
     - -0.016 (early), -0.010 (setup)
   * - shift fast
     -
     -
     -
     - -0.004 (early), -0.004 (setup)

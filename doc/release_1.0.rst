=========================
fbrx_align release 1.0
=========================

Release 1.0 is the ``fbrx_align`` hard block built from commit ``f236bbf``. A fresh clone of that commit ran
``make signoff SIGNOFF_FLAGS=--release``, which built the design from the RTL to GDS, ran the whole sign-off under
the release bars, the shift-mode power and drop, the project's own checks and ``make handoff`` (run 10, recorded in
``runs/r10_release.rst``). That sign-off run failed only its record check, because the layout's count of endpoints
under exceptions had moved by two since the recorded run 08. The sign-off command renewed the record from this
layout (commit ``41b0b86``), and ``signoff run signoff/fbrx_align.toml --release`` on the same build then gave
``SIGNOFF PASS fbrx_align: 30 passed`` with the release bars. The RTL is the one frozen at commit ``d10be23``.


What is delivered
=================

``make handoff`` writes the views into ``build/handoff``. None of them is kept in the repository, since every one
rebuilds from it. *fbrx_align integration notes* (Hand-off) describes each view.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - View
     - Contents
   * - GDS
     - the block with the SRAM layouts merged, the file that sign-off read
   * - LEF
     - abstract of the die with every signal pin, VDD and VSS on TopMetal2 at the taps, and obstructions per layer
   * - Liberty
     - functional mode at the slow, typical and fast corners, scan shift at the slow and fast corners
   * - netlist and chain file
     - the final Verilog with scan, and the 12 chains with their ports, groups, lengths and ordered flops
   * - SPEF
     - one per corner, from sign-off's extraction of the final layout
   * - SDC
     - one per mode (func, shift, capture), written by the timer from ``constraints/``
   * - reports
     - clock insertion and skew per corner, timing per mode and corner, IR drop of both workloads, the scan shift
       simulation with the per-edge shares, and the model arcs against the block's own timing


Figures
=======

All from run 10.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Target
     - Release 1.0
   * - core clock, worst setup slack over every mode and corner
     - 8.695 ns (115 MHz)
     - +0.546 ns
   * - worst hold slack over every mode and corner
     - at least 0
     - +0.089 ns
   * - clock insertion, slow / typical / fast
     - at most 3.0 ns
     - 2.173 / 1.388 / 0.922 ns
   * - clock skew, slow / typical / fast
     - at most 0.6 ns
     - 0.398 / 0.249 / 0.167 ns
   * - power and IR drop, functional workload
     - 1.6% at the workload's power
     - 55.06 mW, 0.63% VDD, 0.62% VSS
   * - power and IR drop, shift workload
     - 1.6% at the workload's power
     - 34.35 mW, 0.387% VDD, 0.381% VSS
   * - hold buffers
     - under 8% of cell area
     - 4.80%
   * - scan flops switching per shift edge
     - at most 35%
     - 34.1%, 33.7%, 32.2%
   * - outline
     - 1.6:1 at 53%, die 4.33 to 4.40 mm2
     - core 2,584.32 x 1,614.06 um, 53.7%, die 4.355 mm2
   * - cells
     - about 31,000 (ceiling 62,000)
     - 38,669 after synthesis, 49,607 placed
   * - drawn mutants caught
     - 26 of 30 and 14 of 20
     - 30 of 30 and 20 of 20


Open items
==========

* The cell count is 23% over the plan's 31,000 at the smallest allowed ``TAPS``.
* The sign-off command times the cells with the layout flow's Liberty (revision 0.1.3). With the kit's revision
  0.1.4 the release layout keeps +0.260 ns of setup and +0.072 ns of hold (``make kit-timing``), which no sign-off
  check judges.
* The timing models leave out the 5% derates on clock-to-output delays, so their output delays are up to 0.23 ns
  earlier (late) and 0.21 ns later (early) than the block timed flat at the slow corner. The shift models leave out
  the exceptions that use ``-to`` or ``-through``.

Run 17: release 1.3, spare cells on release 1.2
==============================================

Release 1.3 adds spare cells to the final layout of release 1.2. ``scripts/spare_plan.py`` plans the clusters
from release 1.2's final DEF, a survey of its clock leaves on sign-off's extraction (``flow/spare_leaves.tcl``)
and its chain file. ``flow/spare_cells.tcl`` applies the plan and routes it, and ``flow/spare_cells_repair.tcl``
pads hold on sign-off's extraction of that and writes the final design. Runs 17a to 17e are the equivalence
attempts on the final netlists (``runs.csv``), run 17f is the development of the stage on run 16's build, and run
17g is the release run from a fresh clone.

Estimate
--------

The estimate was counted by the plan script from release 1.2's final layout before the release run, and the
goals of ``signoff/fbrx_align_spare_cells.toml`` are set from it:

======================  ===================================================================  ==========
figure                  how it is counted                                                    estimate
======================  ===================================================================  ==========
clusters                98 squares whose logic covers 5% of their rows, 10 more for cells     108
                        out of reach (channels between the capture SRAMs, the strips west
                        of and above the capture stack)
spare flops             clusters with a qualifying leaf gate within 18 um of the anchor,      83
                        after a shift of up to 30 um
cells                   108 x 13 + 83                                                         1,487
cell area               108 x 123.4 + 83 x 63.5 um2, 2.5% of release 1.2's 737,626 um2        18,596 um2
utilization             core rows                                                             54.1%
nets                    108 tie-low, 83 tie-high, 83 new and 83 cut scan hops, 83 clock       523
                        leaves, 83 scan-enable nets
hold pads               one for each new scan hop that starts under 0.11 ns, at most          166
neighbours              nets of release 1.2 that the router moves, about                      50
======================  ===================================================================  ==========

So at most 1,653 cells are added (1,487 spares and 166 pads) and about 750 nets are routed again (523, the 50
neighbours and two for each pad), and the goals allow 1,653 cells and 1,500 nets. Fill is not counted by the
frozen check.

Run 21: shift power and drop on full scan chains
================================================

The shift workload must toggle half of the scan data at 50 MHz, and the static drop is held to 1.6% at its power.
Until now the power window of ``+test=shift`` opened on the first shift after test mode was entered. After k
shifts only the first k positions of each chain hold tester data, while the rest still hold the state of the last
functional cycle. The window also held a capture pulse with two stopped clock periods around it.

We measured what that window really did on the routed ECO layout of the current RTL (``build/pnr/eco``). Over its
401 clock edges the scan flops toggled 41.3% on average, counted from the power run's activity. That is well above
the 13% that had been estimated, because the state left in the chains by the traffic is busy data too. It is still
short of half, and the first cycles are the weakest. On the fill cycles of the new bench, which shift out the same
kind of state, the first cycle toggles 30.8% of the scan flops and the 400 cycles 41.3% on average.

Fix
---

The bench now fills every chain with 400 cycles of tester data (the longest chain holds 375 flops) before it
prints ``shift_start_ns``. The window then holds 400 shift cycles at 20 ns and nothing else, and the capture pulse
and a 200-cycle unload follow it. On each cycle exactly six of the twelve ``scan_in`` bits change, as before. Once
the chains are full, each cycle then toggles half of the scan flops to within the few flops by which the chains
differ in length.

``scripts/shift_toggles.py`` measures the share on the power run's own output (``make shift-toggles``). The mean
comes from the activity that the power figure is computed from. The share of each cycle comes from the same
simulation, run again with a window of one cycle, and the cycles must add up to the activity.

.. code-block:: text

   window 58620.0 to 66620.0 ns: 400 shift cycles of 20.000 ns (50.0 MHz)
   scan flops: 4464 on 12 chains
   toggle share over the window, from the activity: 50.00%
   toggle share per shift cycle: mean 50.00%, minimum 50.00% (cycle 0 from 58620.0 ns), maximum 50.00%
   PASS shift toggles

What was run
------------

Both workloads ran on the same layout (DEF ``b57520505cc5d3e9``, netlist ``e1902278feb9f423``, GDS
``cd20664e1fc57370``, first 16 hex digits of SHA-256) with its chain file, through the sign-off command's power and
ir checks with the shift variant::

    signoff run signoff/fbrx_align.toml -D build=build -D variant=-shift -D workload=test=shift \
        -D power_mode=shift -D window_from=shift_start_ns -D window_to=shift_end_ns \
        -j 4 --only power,ir --out build/signoff/fbrx_align-shift

The old workload ran from a copy of the tree at ``de5c1cf`` on the same build. Both runs gave ``SIGNOFF PARTIAL``
with power and ir passed. The new run's items:

.. code-block:: text

   40.53 mW on the run test=shift, mode shift, corner typ_1p20V_25C
   drop/VDD  0.45842 % (at most 1.6), 5.5 mV at clk_tree_g2_leaf12 (1468.39, 1205.54)
   drop/VSS  0.45208 % (at most 1.6), 5.42 mV at _36454_ (1436.41, 1148.86)

======================================  ==========================  ==========================
figure                                  old window (``de5c1cf``)    full chains
======================================  ==========================  ==========================
window                                  8,120 ns, 400 shift edges   8,000 ns, 400 shift edges
                                        and one capture edge
scan flops toggled per edge, mean       41.3%                       50.00%
scan flops toggled per edge, minimum    not measured (clock stops)  50.00%
shift power                             35.77 mW                    40.53 mW
static drop, VDD                        0.405%                      0.458%
static drop, VSS                        0.399%                      0.452%
======================================  ==========================  ==========================

The drop stays well inside the 1.6% limit. The bench passes in the simulator (``make sim SIM_TESTS=shift``) and in
the sign-off command's bench check, whose twelve runs take 22 s together. ``make shift-toggles-faults`` passes 5 of
5: the unchanged output passes, and a quarter of the toggles, a window moved onto the chain fill, an unreadable and a
missing activity fail.

Not checked
-----------

Activity comes from a run without cell delays, so glitch power in shift is left out, as for the functional workload.
The gate-level runs of the new bench (gatesim) and the whole sign-off were not run. The per-cycle step reads the
sign-off command's activity folder (its simulated netlist, its command line and its counts), so a change there makes
the script fail until it is adapted.

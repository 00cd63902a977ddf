# Release 1.3 spare cells, settings of the spare stage

# The spare flop, the cell of every scan flop of the design
export SPARE_FLOP_CELL = sg13g2_sdfrbpq_1

# The new scan hops and the flops of the leaves that take a spare flop are
# padded to 0.11 ns of hold on sign-off's extraction, above the release's hold
# goals of +0.093 ns (shift and capture, fast corner) with room for the pads'
# own wires. Release 1.2's two new hops measured 0.081 and 0.095 ns. An
# endpoint under 0.55 ns of setup stops the stage, as in release 1.2.
export SPARE_HOLD_MARGIN  = 0.11
export SPARE_HOLD_CELL    = sg13g2_dlygate4sd1_1
export SPARE_SETUP_MARGIN = 0.55

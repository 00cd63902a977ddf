# Spare cells, settings of the spare stage

# The spare flop, the cell of every scan flop of the design
export SPARE_FLOP_CELL = sg13g2_sdfrbpq_1

# The flops of a leaf that takes a spare flop must keep 0.093 ns of hold on
# sign-off's extraction, the release's hold goal in shift and capture at the
# fast corner, and 0.55 ns of setup. The plan takes only leaves with 0.12 ns
# and 0.65 ns, and one more sink costs about 10 ps and 24 ps. The stage adds
# no hold pad, so an endpoint under either floor stops it.
export SPARE_HOLD_FLOOR  = 0.093
export SPARE_SETUP_FLOOR = 0.55

# Functional, shift and capture mode behind the built tree, all timed at once

# The constraints are read again now that the tree exists: port budgets then
# count from the mean clock arrival, and the shift SDC creates its group
# clocks. The first set_mode drops what the flow read before.
set ::clock_tree_built 1

set_mode func
source $::env(FUNC_SDC_FILE)

# The router credits the bus clock's source latency window (0.1 to 0.6 ns) to
# port paths as reconvergence pessimism, which sign-off does not. Hold at the
# bus ports is therefore aimed that much further here.
set_input_delay {*}$bus_edge -min -$::env(BUS_PORT_HOLD_MARGIN) $bus_inputs
set_output_delay {*}$bus_edge -min -$::env(BUS_PORT_HOLD_MARGIN) $bus_outputs

# Shift mode, at every corner. Its scan-in paths need hold padding of the
# insertion delay plus up to two stagger steps, which only this mode shows.
set_mode shift
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
source $::env(SHIFT_SDC_FILE)

# Capture mode, at every corner. The bus-side registers and the core take
# the scan clock together here, without the bus clock's source latency of at
# least 0.1 ns, so hold into the core's command registers is tightest here.
set_mode capture
foreach corner $::env(CORNERS) {
  define_scene capture_$corner -mode capture -liberty $::env([string toupper $corner]_LIB_FILES)
}
source $::env(CAPTURE_SDC_FILE)

set_mode func

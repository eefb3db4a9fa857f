# Clock trims of the eco stage (flow/eco.tcl): a clock buffer and the drive
# that it is given, at its own origin, in the first round.
#
# clkbuf_leaf_15_u_fetch_queue.output_clk drives one register,
# u_fetch_queue.bundle_data[146]_reg, which is the earliest register of clk
# by 1.4 ps on route-11's patched extraction (371.4 ps at SS, the next at
# 372.8 ps), and so sets the low end of the tree's spread. The patch stage's
# routing gave it 0.2 ps more of that spread than route-08's wires did (66.7
# against 66.6 ps). BUFx4 delays that one register by about 2 ps on the same
# extraction, which leaves the next one as the earliest.
clkbuf_leaf_15_u_fetch_queue.output_clk BUFx4_ASAP7_75t_L

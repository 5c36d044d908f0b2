# Slice constraints with the completion data budget overdrawn

source constraints/tde_slice.func.sdc

# Take 700 ps of the cycle outside the slice
# The layout left about 410 ps to these inputs, so their setup must fail and name the bus.
set_input_delay {*}$core_edge -max 700 [get_ports cpl_data*]

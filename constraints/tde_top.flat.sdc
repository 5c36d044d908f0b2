# Top constraints for flat timing

# Mode constraints of the top
# The session names the mode in flat_mode. The port budgets count from the register nearest the mean clock arrival of
# every register, the slices' included, so port paths differ from the top's own timing by that register's latency and
# by the clock path it shares with theirs.
source [file dirname [info script]]/tde_top.$::flat_mode.sdc

# Slice SRAMs
# The top derates only its own SRAMs, because the slice views carry the slice's derates. Flat timing reads the slice's
# cells, so its SRAMs take the doubled derate of the slice's own constraints here.
set slice_srams [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $slice_srams
set_timing_derate -late 1.10 -cell_delay $slice_srams

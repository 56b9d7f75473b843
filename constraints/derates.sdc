# =============================================================================
# derates.sdc          On-chip variation derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10% more
set_timing_derate -early 0.85 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46 */fakeregfile_64x64}]
set_timing_derate -late  1.15 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_32x46 */fakeregfile_64x64}]

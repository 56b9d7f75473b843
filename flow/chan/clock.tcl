# =============================================================================
# clock.tcl          Clock tree settings for chan
# =============================================================================

# The clock tree is built in the next stage of the flow, which sources this
# file after placement. Until then the clocks stay ideal and the file only
# holds the settings that stage will use.

set clock_buffer      BUFx12_ASAP7_75t_R
set clock_root_buffer BUFx24_ASAP7_75t_R
set clock_wire_layer  M5

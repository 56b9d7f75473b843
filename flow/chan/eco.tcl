# =============================================================================
# eco.tcl          Post-route hold change settings for chan
# =============================================================================

# -----------------------------------------------------------------------------
# Margins
# -----------------------------------------------------------------------------

# The same hold margin as the repair after the tree, now held on the routed
# parasitics, because detailed routing takes most of that margin back. The
# repair aims a little higher, because routing the changed nets again moves
# their neighbours' coupling (up to 0.5 ps at FF in trial).
set eco_hold_margin      10
set eco_route_allowance  1

# Hold cells stay off every path with less setup slack than this at the slow
# corner. It lies above the block's setup WNS, so the change cannot lower it.
set eco_setup_margin     100

# -----------------------------------------------------------------------------
# Corners
# -----------------------------------------------------------------------------

# Sign-off judges hold at SS, TT and FF, so the repair sees all three.
set eco_corners       {slow typical fast}
set eco_kit_corners   {slow SS typical TT fast FF}

# Cut resistances of the sign-off extraction (ohm). The technology LEF gives
# none, and without them the routed delays come out short.
set eco_cut_ohms {
  V1 17.2  V2 17.2  V3 17.2
  V4 11.8  V5 11.8
  V6 8.2   V7 8.2
  V8 6.3   V9 6.3
}

# -----------------------------------------------------------------------------
# Cells and limits
# -----------------------------------------------------------------------------

# The HB delay cells are freed again as in the repair after the tree.
# HB4xp67, which gives the most delay per area of them (about 370 ps/um2
# at FF against 250 for HB1xp67), tops up the endpoints that repair_timing
# leaves short; up to release 1.2 HB1xp67 did.
set eco_hold_cells          {HB1xp67 HB2xp67 HB3xp67 HB4xp67}
set eco_delay_cell          HB4xp67_ASAP7_75t_R
set eco_max_passes          3
set eco_max_access_retries  4

set eco_max_buffer_percent  2
set eco_max_displacement    {20 5}

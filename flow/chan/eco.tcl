# =============================================================================
# eco.tcl          Engineering change settings for chan
# =============================================================================

# No change order has been made on a frozen database yet. A change order is
# written here as a script on that database when one is needed.

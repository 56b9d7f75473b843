# =============================================================================
# chan_flow.sdc          Constraints for the flow's own repair
# =============================================================================

# Functional clocks with scan_en, test_mode and the collar select left free,
# so that repair sees the functional, BIST and scan shift paths at once and
# hold repair covers the chains.
set ::chan_mode flow
source constraints/clocks.sdc
source constraints/ports.sdc
source constraints/samples.sdc
source constraints/bins.sdc
source constraints/ring.sdc
source constraints/test.sdc
source constraints/crossings.sdc
source constraints/derates.sdc

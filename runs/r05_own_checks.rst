.. =============================================================================
.. r05_own_checks.rst          Four-state reset and scan shift checks
.. =============================================================================

==========================================
Run 05: four-state reset and scan shift
==========================================

Two of the project's own checks were run for the first time.

Four-state reset
================

``make check-reset-x`` imports the cell functions from the flow's Liberty
files with Yosys, models the ICG latch, and simulates the synthesized netlist
of commit c52d09f (45,124 instances) in Icarus from all-X flops. Both clocks
run at their own periods, both resets are held for 8 ring cycles, and every
output port is sampled half a period after each edge of its clock from the
4th edge after reset for 600 core cycles. Every output was known. The bad
input (bin_valid's reset removed from a copy of the netlist) failed with
bin_valid unknown in 665 of 665 samples. The run sends no traffic, so it
covers the reset state only.

Scan shift
==========

``make check-scan SCAN_ODB=build/flow3/3_chains.odb`` writes the netlist out
of the first stitched trial database of the next flow stage, traces each chain
from scan_out back to scan_in, and shifts a 1,350-cycle random pattern through
all 16 chains in Icarus with test_mode and scan_en high and both clock pins on
one 10 ns clock. The following table gives the figures.

=============================  ===================================
Figure                         Value
=============================  ===================================
Chains                         16
Chain lengths                  642 to 643 flops (0.16% apart)
Scan flops on a chain          10,273 of 10,273
Flops left out                 10, all synchronizer stages
Lockup latches                 1 (chain 2), adds no shift cycle
=============================  ===================================

Each chain's output showed the pattern after exactly its length, inverted
when the length is odd, because every SDFHx1 inverts. The bad input (one link
of chain 5 tied low) failed with 4 problems. That database came from an
earlier RTL with 10,283 flops; the run on the final netlist is still to come.
Hold margin at the lockup latch is not checked by a zero-delay run.

# =============================================================================
# 5_1_grt.tcl          Global routing and repair on its parasitics
# =============================================================================

source flow/chan/setup.tcl
source flow/lib/chan_flow.tcl
file mkdir $report_dir
set_thread_count $num_threads
chan_load_db $build_dir/4_cts.odb
chan_set_rc
chan_dont_use
set ::clock_tree_built 1
chan_read_sdc_strict $flow_sdc

# -----------------------------------------------------------------------------
# Guard band along the notch
# -----------------------------------------------------------------------------

# The notch is an obstruction on every layer, from the die's inner corner.
# In the release 1.3 build a clock leaf net with flops on both sides of the
# notch's corner ran down the 1.08 um margin beside the notch, and the
# detailed router left one M2 spacing violation to the obstruction there
# through 60 iterations, in both routings. M1 to M3 therefore stay 0.216 um
# (four M2 tracks) clear of the notch, inside the margin, where no cell
# stands. M4 and up stay open: the smp_ pins stand on the notch's side on
# M4, and a band there shorts with their wires.
set notch_guard [chan_dbu 0.216]
set notch_guard_top M3
set block [ord::get_db_block]
set die   [$block getDieArea]
lassign [chan_notch_corner] core_x core_y
set notch_x [expr {$core_x + [chan_dbu $die_margin]}]
set notch_y [expr {$core_y - [chan_dbu $die_margin]}]
set guards 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 1 ||
      [$layer getRoutingLevel] > [[[ord::get_db_tech] findLayer $notch_guard_top] getRoutingLevel]} {
    continue
  }
  odb::dbObstruction_create $block $layer [expr {$notch_x - $notch_guard}] [$die yMin] $notch_x $notch_y
  odb::dbObstruction_create $block $layer [expr {$notch_x - $notch_guard}] $notch_y [$die xMax] \
    [expr {$notch_y + $notch_guard}]
  incr guards 2
}
puts "Notch guard band: $guards routing obstructions of [chan_um $notch_guard] um on M1 to $notch_guard_top"

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# Signals stay on M2 to M7 and clocks on M4 to M7 (chan_set_rc), because M8
# and M9 carry the supply. M2 carries the rails and every pin access, and
# with a flat quarter held back on each layer the detailed router's first
# pass left 13,264 violations, most of them on M2. M2 and M3 are therefore
# held back more, which moves a third of the M2 demand to M4 and M5.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-$max_signal_layer 0.2

global_route \
  -congestion_iterations 50 \
  -congestion_report_file $report_dir/5_1_congestion.rpt \
  -verbose

# -----------------------------------------------------------------------------
# Repair on global-route parasitics
# -----------------------------------------------------------------------------

estimate_parasitics -global_routing
chan_write_report 5_1_grt_before_repair.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
}

set_placement_padding -global -left 0 -right 0
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 40 -repair_tns 100
# Hold cells from the kit's HB delay cells, as after the tree: HB4xp67
# gives the most delay per area of the kit's buffers and delay cells (about
# 370 ps/um2 at FF against 230 for BUFx2), and up to release 1.2 this stage
# added BUFx2 because the HB cells stayed barred here.
unset_dont_use [get_lib_cells {*/HB1xp67_* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/5_1_congestion_timing.rpt
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Antennas
# -----------------------------------------------------------------------------

# The kit's technology LEF states no antenna rule, so the check finds
# nothing and no diode is placed. It stays here so that a rule would show.
check_antennas -report_file $report_dir/5_1_antennas.txt

write_db $build_dir/5_1_grt.odb

estimate_parasitics -global_routing
chan_write_report 5_1_grt_timing.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay min -group_path_count 5 -format end
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
puts [exec cat $report_dir/5_1_grt_timing.txt]

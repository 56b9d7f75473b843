# =============================================================================
# setup.tcl          Block settings and kit views for chan
# =============================================================================

set design_name   chan
set platform_dir  $::env(FLOW_HOME)/platforms/asap7
set lib_dir       $platform_dir/lib/NLDM
set lef_dir       $platform_dir/lef
set build_dir     [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/flow"}]
set report_dir    $build_dir/reports
set num_threads   [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 8}]

# -----------------------------------------------------------------------------
# Cell libraries
# -----------------------------------------------------------------------------

# Synthesis maps to LVT and RVT only. SLVT is loaded for the placer's repair,
# which may take it where a path needs it.
set synth_vts     {L R}
set place_vts     {L R SL}
set macro_names   {fakeram_256x64 fakeregfile_64x64 fakeregfile_32x46}

proc chan_std_libs {corner vts} {
  set libs {}
  foreach vt $vts {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
      # The kit ships the SIMPLE RVT FF library twice, under two dates.
      set found [lsort [glob -nocomplain $::lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_*.lib*]]
      if {[llength $found] == 0} {
        error "no $group ${vt}VT $corner library"
      }
      lappend libs [lindex $found 0]
    }
  }
  return $libs
}

set macro_libs {}
set macro_lefs {}
foreach macro $macro_names {
  lappend macro_libs $lib_dir/$macro.lib
  lappend macro_lefs $lef_dir/$macro.lef
}

set tech_lef      $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs     [list $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
                        $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]

# DFFHQx4 has no scan twin, and the x1p/xp cells are the kit's slow fillers
# and weak drivers that congest the lower layers.
set dont_use_cells {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFLQ* DHL* DLL* DFFASRHQN*}

# -----------------------------------------------------------------------------
# Cells used by the flow
# -----------------------------------------------------------------------------

set site_name        asap7sc7p5t
set tap_cell         TAPCELL_ASAP7_75t_R
set tie_hi_cell      {TIEHIx1_ASAP7_75t_R H}
set tie_lo_cell      {TIELOx1_ASAP7_75t_R L}
set hold_buffer      BUFx2_ASAP7_75t_R
set scan_flop        SDFHx1_ASAP7_75t_R
set clock_gate_cell  ICGx1_ASAP7_75t_R

# -----------------------------------------------------------------------------
# Floorplan
# -----------------------------------------------------------------------------

set target_utilization  0.54
set frozen_die_height   122.580
set notch_width_ratio   0.30
set notch_height_ratio  0.45
set row_height          0.270
set site_width          0.054
set die_margin          1.080

# Rows stop this far from a macro, and each facing pair of macros shares one
# pin channel of at least this width.
set macro_halo_x        1.080
set macro_halo_y        0.540
set min_bank_channel    5.940
set engine_a_channel    7.020
set engine_b_channel    9.990

set side_pin_layer      M4
set top_pin_layer       M5

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

set core_period_ps   941
set ring_period_ps   8000
set flow_sdc         constraints/chan_flow.sdc
set mode_sdcs        {func constraints/chan_func.sdc mbist constraints/chan_mbist.sdc shift constraints/chan_shift.sdc}

# -----------------------------------------------------------------------------
# Routing
# -----------------------------------------------------------------------------

set min_signal_layer M2
set max_signal_layer M7
set min_clock_layer  M4

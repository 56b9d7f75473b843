# =============================================================================
# power.tcl          Supply grid of chan from M1 to M9
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Core grid
# -----------------------------------------------------------------------------

# M8 and M9 are the block's supply pins. M8 runs parallel to M6 and meets the
# lower grid only through M7, so M7 straps stand under the M9 straps.
# At a 21.6 um pitch the worst drop sat on engine A's macros just above the
# notch, 18 um from the nearest M8 strap, so M7 to M9 use half that pitch.
# Routing uses about 1% of M7, and M8 and M9 carry no signals.
set top_pitch        10.800
set top_offset        5.000
set top_width         1.600
set top_spacing       2.400
set m7_width          0.544
set m7_inset          [expr {($top_width - $m7_width) / 2}]
set m7_spacing        [expr {$top_width + $top_spacing - $m7_width}]

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing \
  -pitch $top_pitch -offset [expr {$top_offset + $m7_inset}]
add_pdn_stripe -grid core -layer M8 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset
add_pdn_stripe -grid core -layer M9 -width $top_width -spacing $top_spacing \
  -pitch $top_pitch -offset $top_offset

# Cut pitches keep the V6 and V8 arrays at the deck's spacing, which the
# default arrays break.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The macros' supply pins are M4 stripes. A register file is only 6 to 8 um
# wide, so the core's M5 straps meet each stripe once or twice, and at the
# kit's macro power the drop on that one strap was 25 to 32 mV. Register
# files get their own M5 straps at 1.08 um, which meet every stripe five to
# eight times, and M7 straps at 2.16 um that join the core's M6 straps to
# M8 above the macro. M6 keeps the core's pitch because signals use a
# quarter of its tracks over engine A.
define_pdn_grid -name regfiles -voltage_domains CORE -macro \
  -cells {fakeregfile_32x46 fakeregfile_64x64} \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfiles -layer M5 -width 0.120 -spacing 0.072 -pitch 1.080 -offset 0.300
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.536 -pitch 2.160 -offset 0.300
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

# The corner-turn banks are wide enough for the core's M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

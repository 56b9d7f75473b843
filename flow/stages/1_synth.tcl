# =============================================================================
# 1_synth.tcl          Flat synthesis of chan with Yosys
# =============================================================================

yosys -import
source flow/chan/setup.tcl
file mkdir $report_dir

set rtl_files  $::env(RTL_FILES)
set rtl_incs   [expr {[info exists ::env(RTL_INCS)] ? $::env(RTL_INCS) : ""}]
set synth_libs [chan_std_libs SS $synth_vts]
set seq_lib    [lindex [chan_std_libs SS [lindex $synth_vts 0]] end]
set icg_lib    [lindex [chan_std_libs SS R] end]

# -----------------------------------------------------------------------------
# Read
# -----------------------------------------------------------------------------

# Macros and kit cells are black boxes, the clock gate's RVT view included.
foreach lib [lsort -unique [concat $macro_libs $synth_libs $icg_lib]] {
  read_liberty -lib -overwrite $lib
}

set slang_args {}
foreach dir $rtl_incs {
  lappend slang_args -I $dir
}
read_slang --top $design_name {*}$slang_args {*}$rtl_files
hierarchy -check -top $design_name

# Registers end in _q. Marked, their own names outlive flattening where
# they drive a port whose net has a shorter name in the parent.
setattr -set chan_register 1 w:*_q

# The collar select net anchors the mode's case analysis, so it must keep
# its name and true polarity through ABC.
setattr -set keep 1 w:u_mbist.bist_select_q

# -----------------------------------------------------------------------------
# Generic synthesis
# -----------------------------------------------------------------------------

synth -top $design_name -flatten -booth -noabc -extra-map +/choices/kogge-stone.v
chformal -remove
delete {t:$print}
opt_clean -purge

# Flops take the name of the register they hold, bit by bit, so that the
# equivalence check and the scan and case-analysis queries find them.
splitnets
yosys rename -wire {t:$_*DFF*}
opt_clean

# -----------------------------------------------------------------------------
# Mapping
# -----------------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

setundef -zero

set liberty_args {}
foreach lib $synth_libs {
  lappend liberty_args -liberty $lib
}
abc -D $core_period_ps -script flow/stages/abc_delay.script {*}$liberty_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_hi_cell -locell {*}$tie_lo_cell

# -----------------------------------------------------------------------------
# Checks and reports
# -----------------------------------------------------------------------------

tee -o $report_dir/synth_check.txt check
check -assert -mapped

foreach lib [concat $synth_libs $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -q -o $report_dir/synth_cells.txt stat {*}$stat_args

write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# -----------------------------------------------------------------------------
# Cell count
# -----------------------------------------------------------------------------

proc count_cells {pattern} {
  set text [yosys tee -q -s result.string select -count {*}$pattern]
  return [lindex $text 0]
}

set total_cells  [count_cells t:*]
set macro_cells  [count_cells {t:fakeram* t:fakeregfile*}]
set flop_cells   [count_cells {t:DFF* t:SDF*}]
set clock_gates  [count_cells t:ICG*]
set tie_cells    [count_cells t:TIE*]
set buffer_cells [count_cells {t:BUF* t:HB*}]
set logic_cells  [expr {$total_cells - $macro_cells - $flop_cells}]
set area_line    [yosys tee -q -s result.string stat {*}$stat_args]
regexp {Chip area for module[^:]*:\s*([0-9.]+)} $area_line -> total_area

set summary [open $report_dir/synth_stat.txt w]
foreach {label value} [list \
    "cells"                   $total_cells \
    "logic cells"             $logic_cells \
    "  of which buffers"      $buffer_cells \
    "  of which clock gates"  $clock_gates \
    "  of which ties"         $tie_cells \
    "flops"                   $flop_cells \
    "macros"                  $macro_cells \
    "area um2 (with macros)"  $total_area] {
  puts $summary [format "%-26s %10s" $label $value]
}
close $summary
puts [exec cat $report_dir/synth_stat.txt]

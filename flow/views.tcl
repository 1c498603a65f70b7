set reports $::env(REPORTS_DIR)
set flow_dir [file dirname [file normalize [info script]]]
set corners $::env(VIEW_CORNERS)
set output $::env(VIEW_OUT)
set name [file rootname [file tail $output]]
file mkdir $reports [file dirname $output]
set_thread_count $::env(THREADS)

read_db $::env(FINAL_ODB)
source $flow_dir/checks.tcl

# libraries
# a timing model is written with its own corner alone: with both corners
# loaded, the fast model gets the slow corner's delays.
if {[string match *.lib $output] && [llength $corners] != 1} {
  fail "views: a timing model needs one corner, not $corners"
}
define_corners {*}$corners
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach corner $corners {
  set process [dict get {slow SS fast FF} $corner]
  foreach vt {RVT LVT SLVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $process].lib.gz
    }
  }
  foreach macro {fakeram_256x64 fakeram7_256x32 fakeram7_64x28} {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# parasitics
# the kit has one set of extraction rules, so the one extraction is read
# into every corner. It is read ahead of the constraints, so that the
# register nearest the mean clock arrival is found on extracted wires, and
# again after them, so that their output loads are timed too.
proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner $::env(SPEF)
  }
}
read_parasitics

# constraints as after the tree
set ::clock_tree_built 1
read_constraints $::env(SDC) $reports/${name}_sdc.log
set_propagated_clock [all_clocks]
read_parasitics

foreach corner $corners {
  puts [format "timing %s %s: setup WNS %.1f, hold WNS %.1f" $name $corner \
    [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

if {[string match *.lib $output]} {
  write_timing_model -corner $corners -library_name mfe_$corners -cell_name mfe $output
} else {
  write_sdc $output
}

exit

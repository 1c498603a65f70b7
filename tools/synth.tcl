set options [dict create -threads 4 -top mfe]
set rtl_files {}
for {set index 0} {$index < [llength $argv]} {incr index} {
    set word [lindex $argv $index]
    if {$word eq "--"} {
        set rtl_files [lrange $argv [expr {$index + 1}] end]
        break
    }
    if {$word ni {-out -reports -stages -sdc -threads -top}} {
        error "synth.tcl: unknown option $word"
    }
    incr index
    dict set options $word [lindex $argv $index]
}
foreach required {-out -reports -stages -sdc} {
    if {![dict exists $options $required]} { error "synth.tcl: $required is missing" }
}
if {![llength $rtl_files]} { error "synth.tcl: no RTL files after --" }

set platform $::env(FLOW_HOME)/platforms/asap7
set reports [dict get $options -reports]
file mkdir $reports
set_thread_count [dict get $options -threads]

# slow corner libraries, of which the first sets the time unit
set cell_libs {}
foreach vt {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA SEQ} {
        set found [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "synth.tcl: expected one $group $vt SS library, found: $found" }
        lappend cell_libs [lindex $found 0]
    }
}
set macros {fakeram_256x64 fakeram7_256x32 fakeram7_64x28}
read_liberty $cell_libs
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef [lmap vt {R L SL} { set _ $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }]
read_lef [lmap macro $macros { set _ $platform/lef/$macro.lef }]
flow_source $platform/setRC.tcl

# cells
# only DFFHQN may hold registers, since the layout swaps every flop for its scan twin and DFFHQx4 has none
# the xp cells stay out as in the platform's own list, and clock gates come only from the RTL
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF* ICG*
}
unset_dont_use ICGx1_ASAP7_75t_R

# registers
# every register of the text stays under its name, as the sign-off register check pairs them
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set_reset_inputs rst_n

# logic is optimised as one, and each cell is then named after the unit that holds it
set_keep_hierarchy -all -across

read_rtl -top [dict get $options -top] {*}$rtl_files

# the clock gate wrapper's cell u_icg stays even where its enable turns out constant
set instantiated_gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $instantiated_gates]} { set_dont_touch $instantiated_gates }

read_sdc -read_dir /opt/signoff [dict get $options -sdc]

synthesize -stages [dict get $options -stages]

# reports
report_results > $reports/results.txt
report_cell_usage -flat > $reports/cell_usage.txt
report_checks -path_count 20 > $reports/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt

set cells 0
set flops 0
set macro_count 0
set slvt 0
set area 0.0
set macro_area 0.0
set clock_gates 0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set cell_area [get_property $cell area]
    if {$master in $macros} {
        incr macro_count
        set macro_area [expr {$macro_area + $cell_area}]
        continue
    }
    incr cells
    set area [expr {$area + $cell_area}]
    if {[string match DFF* $master]} { incr flops }
    if {[string match ICG* $master]} { incr clock_gates }
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
set counts [open $reports/cell_counts.txt w]
puts $counts [format "%-22s %12s" cells $cells]
puts $counts [format "%-22s %12s" flops $flops]
puts $counts [format "%-22s %12s" clock_gates $clock_gates]
puts $counts [format "%-22s %12s" macros $macro_count]
puts $counts [format "%-22s %12.2f" cell_area_um2 $area]
puts $counts [format "%-22s %12.2f" macro_area_um2 $macro_area]
puts $counts [format "%-22s %12.1f" slvt_share_pct $slvt_share]
close $counts
if {$clock_gates != [llength $instantiated_gates]} {
    error "synth.tcl: the netlist holds $clock_gates clock gates, the RTL instantiates [llength $instantiated_gates]"
}
if {$slvt_share > 35.0} {
    error "synth.tcl: SLVT cells are [format %.1f $slvt_share]% of all, above the 35% allowed"
}

write_netlist -flat -paths [dict get $options -out]

# MODES
# Both modes are timed in one session, each at both corners. A third mode reads the functional constraints
# without case analysis and serves slew alone, because the sign-off's electrical check also reads the nets that
# case analysis holds constant, such as the scan enable tree. Ports without a case value refuse the unset.
set ::clock_tree_built 1
read_sdc -mode func $::env(FUNC_SDC)
set_mode func
set_propagated_clock [all_clocks]
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode shift
set_propagated_clock [all_clocks]
read_sdc -mode slew $::env(FUNC_SDC)
set_mode slew
set_propagated_clock [all_clocks]
foreach port [all_inputs] {
    catch {unset_case_analysis $port}
}
set_mode func

# SCENES
# The functional mode keeps the corners of the setup, ss and ff. The others take the same libraries by file.
proc corner_libraries {flavour} {
    set files {}
    foreach library [get_libs *] {
        set file [get_property $library filename]
        if {[string match *_${flavour}_* [file tail $file]] || [string match fake* [file tail $file]]} {
            lappend files $file
        }
    }
    return [lsort -unique $files]
}

proc read_parasitics {spef} {
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
    read_spef -name layout $spef
    if {![info exists ::scenes_defined]} {
        foreach {corner flavour} {ss SS ff FF} {
            define_scene shift_$corner -mode shift -liberty [corner_libraries $flavour] -spef layout
        }
        foreach {corner flavour} {ss SS ff FF} {
            define_scene slew_$corner -mode slew -liberty [corner_libraries $flavour] -spef layout
        }
        set ::scenes_defined 1
    }
    set_mode func
}

# Hold and setup are judged in the scenes of the two modes, slew in those of the third.
set timing_scenes {ss ff shift_ss shift_ff}
set slew_scenes {slew_ss slew_ff}
array set scene_name {ss {func SS} ff {func FF} shift_ss {shift SS} shift_ff {shift FF} slew_ss SS slew_ff FF}

# The data slew limit of the functional constraints, which the repair and the counts below measure against
set sdc_file [open $::env(FUNC_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^set_max_transition ([0-9.]+) \[current_design\]} $sdc_text -> slew_limit]} {
    error "no data slew limit in $::env(FUNC_SDC)"
}

# SLEW CLASSES
# A net over the slew limit is classed by what can mend it. Flops, macros and ports keep their drivers, so those
# nets take a buffer. The limits of span and fanout pick the nets that a stronger driver alone would not mend.
set long_net_um 50
set high_fanout 12
proc slew_class {net} {
    global long_net_um high_fanout
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set box [[sta::sta_to_db_net $net] getTermBBox]
    set span [expr {double([$box dx] + [$box dy]) / $dbu}]
    set fanout [expr {[llength [get_pins -quiet -of_objects $net -filter direction==input]] \
        + [llength [get_ports -quiet -of_objects $net -filter direction==output]]}]
    set driver [get_pins -quiet -of_objects $net -filter direction==output]
    if {[llength $driver]} {
        set driver_inst [get_property $driver instance]
        set driver_cell [get_property $driver_inst ref_name]
        set fixed [expr {[get_property $driver_inst is_sequential] || [get_property $driver_inst is_macro]}]
    } else {
        set driver_cell port
        set fixed 1
    }
    if {$fixed} {
        set class "fixed driver"
    } elseif {$fanout > $high_fanout} {
        set class "high fanout"
    } elseif {$span > $long_net_um} {
        set class "long net"
    } else {
        set class "weak driver"
    }
    return [list $class $driver_cell $span $fanout]
}

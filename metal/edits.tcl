# LAYOUT SETTINGS
# The changed nets are routed from M2 as the compact's router was, and extracted with the final stage's rules.
proc layout_settings {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    define_process_corner -ext_model_index 0 X
}

# CELL RECORD
# Master, place, orientation and status of every instance, fill and taps included.
proc cell_record {} {
    set record {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $record
}

proc cell_changes {start} {
    set now [cell_record]
    set changes {}
    dict for {name item} $start {
        if {![dict exists $now $name]} {
            lappend changes "$name removed"
            continue
        }
        lassign $item master location orient
        lassign [dict get $now $name] now_master now_location now_orient
        if {$master ne $now_master} {
            lappend changes "$name resized from $master to $now_master"
        }
        if {$location ne $now_location || $orient ne $now_orient} {
            lappend changes "$name moved from $location $orient to $now_location $now_orient"
        }
    }
    dict for {name item} $now {
        if {![dict exists $start $name]} {
            lappend changes "$name added"
        }
    }
    return $changes
}

# NAMES
# The patch gives names as the DEF shows them without escapes, the database keeps the escapes of brackets.
proc find_object {kind name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set object [$block find$kind $candidate]
        if {$object ne "NULL"} {
            return $object
        }
    }
    return NULL
}

proc signal_iterms {inst} {
    return [lmap iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set iterm
    }]
}

# A free spare has a spare name and no tie master, every input on a spare tie net and its outputs open.
proc spare_fault {inst} {
    if {![string match spare_* [$inst getName]]} {
        return "is not a spare"
    }
    if {[string match TIE* [[$inst getMaster] getName]]} {
        return "is a tie cell"
    }
    foreach iterm [signal_iterms $inst] {
        set net [$iterm getNet]
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
                return "has input $pin on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
            }
        } elseif {$net ne "NULL"} {
            return "has output $pin on [$net getName]"
        }
    }
    return ""
}

# EDITS
# Dont-touch on a spare, a tie net or a scan-enable cell refuses the new connection, so it is lifted for the
# edit and the route and set again before the layout is written. Every new connection is kept, so that a later
# repair can tell the loads that the stage added to a shipped net from the shipped ones.
set touched {}
set fresh {}
set lifted {}
set connected {}
proc lift {object} {
    global lifted
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend lifted $object
    }
}

proc new_net {name} {
    global fresh
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    dict set fresh [$net getName] $net
    return $net
}

proc move_pin {inst pin net_name} {
    global touched fresh connected
    set iterm [$inst findITerm $pin]
    set net NULL
    if {$net_name ne ""} {
        set net [find_object Net $net_name]
        if {$net eq "NULL"} {
            error "the patch names net $net_name, which does not exist"
        }
    }
    set old [$iterm getNet]
    if {$old eq $net} {
        return
    }
    lift $inst
    if {$old ne "NULL"} {
        lift $old
        $iterm disconnect
        if {![dict exists $fresh [$old getName]]} {
            dict set touched [$old getName] $old
        }
    }
    if {$net ne "NULL"} {
        lift $net
        $iterm connect $net
        if {![dict exists $fresh [$net getName]]} {
            dict set touched [$net getName] $net
        }
        lappend connected [list [$inst getName] $pin [$net getName]]
    }
}

proc write_connected {file mode} {
    global connected
    set handle [open $file $mode]
    foreach item $connected {
        puts $handle [join $item]
    }
    close $handle
}

# ROUTE
# Every other net's wiring is held. Returns the neighbours that the router released.
proc route_edits {routed_list start_cells} {
    global touched fresh lifted
    set route_changes {}
    dict for {name net} $touched {
        lappend route_changes [$net getName] touched
    }
    dict for {name net} $fresh {
        lappend route_changes [$net getName] new
    }
    set drc_report $::env(REPORTS_DIR)/metal_route_drc.rpt
    set released [route_changed_nets $route_changes $drc_report $routed_list M2]
    if {[file size $drc_report] > 0} {
        error "the router left violations in $drc_report"
    }
    check_antennas -report_file $::env(REPORTS_DIR)/metal_antenna.rpt
    foreach object $lifted {
        $object setDoNotTouch 1
    }
    set changes [cell_changes $start_cells]
    if {[llength $changes]} {
        error "the route changed cells: [join [lrange $changes 0 9] {; }]"
    }
    return $released
}

# OUTPUTS
# The database and DEF are written before extraction, as in the final stage.
proc write_layout {} {
    set results $::env(RESULTS_DIR)
    write_db $results/final.odb
    write_def $results/final.def
    write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L TAPCELL_ASAP7_75t_L} $results/final.v
    write_sdc -no_timestamp $results/final.sdc
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $results/final.spef
}

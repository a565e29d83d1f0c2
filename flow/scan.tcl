# SCAN FLOP SWAP
# Every plain rising-edge flop becomes the scan flop of the same drive, with its scan enable on scan_en. The
# kit's scan flops have no asynchronous reset, so the reset synchronisers keep their flops and stay off the
# chains. Instance names are kept, so that equivalence pairs registers by name.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [$block findNet scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
                lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        foreach {pin net} $pins {
            [$scan_flop findITerm $pin] connect $net
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr swapped
    }
    global_connect
    puts "SCAN swapped $swapped flops"
    return $swapped
}

# CLOCK DOMAIN OF A FLOP
# Follows the clock pin back through buffers and clock gates to a port.
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set input [$cell findITerm CLK]
        if {$input eq "NULL"} {
            set input [$cell findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# CHAIN STITCHING
# Flops are ordered along a serpentine over bands of the core and cut into chains of equal length to within
# one flop. The register clock's flops head the first chain and hand over to the decoder clock through one
# lockup latch on the register clock. No chain ends on a synchroniser's first stage.
proc stitch_scan_chains {chain_count band_height} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set register_flops {}
    set decoder_flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($band_height * $dbu))}]
        set key [expr {$band % 2 ? -$x : $x}]
        set entry [list $band $key $inst]
        switch [clock_port $inst] {
            clk_reg { lappend register_flops $entry }
            clk_dec { lappend decoder_flops $entry }
            default { error "scan flop [$inst getName] has no clock from a port" }
        }
    }
    set order {}
    foreach group [list $register_flops $decoder_flops] {
        foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $group]] {
            lappend order [lindex $entry 2]
        }
    }
    set total [llength $order]
    set register_count [llength $register_flops]

    # The lockup latch is a plain data load, so the flop ahead of it must not be a synchroniser's first stage.
    set last [expr {$register_count - 1}]
    if {$register_count > 1 && [string match *stage1* [[lindex $order $last] getName]]} {
        set order [lreplace $order $last-1 $last [lindex $order $last] [lindex $order $last-1]]
    }
    if {$register_count > $total / $chain_count} {
        error "$register_count register-clock flops do not fit at the head of one chain"
    }

    # The chain order is written out for the shift test of the final netlist.
    set record [open $::env(RESULTS_DIR)/scan_chains.txt w]
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
        set flops [lrange $order $start [expr {$start + $length - 1}]]
        set start [expr {$start + $length}]
        if {[string match *stage1* [[lindex $flops end] getName]]} {
            set flops [lreplace $flops end-1 end [lindex $flops end] [lindex $flops end-1]]
        }

        set port [$block findBTerm "scan_in\[$chain\]"]
        set previous [$port getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_in_$chain"]
            $port connect $previous
        }
        set position 0
        foreach flop $flops {
            if {$chain == 0 && $position == $register_count && $register_count > 0} {
                set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup]
                [$latch findITerm D] connect $previous
                [$latch findITerm CLK] connect [[[lindex $order [expr {$register_count - 1}]] findITerm CLK] getNet]
                set previous [odb::dbNet_create $block scan_lockup_q]
                [$latch findITerm Q] connect $previous
            }
            [$flop findITerm SI] connect $previous
            set previous [[$flop findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$flop getName]_qn"]
                [$flop findITerm QN] connect $previous
            }
            incr position
        }

        set names [lmap flop $flops { $flop getName }]
        if {$chain == 0 && $register_count > 0} {
            set names [linsert $names $register_count scan_lockup]
        }
        puts $record "chain $chain length [llength $flops] [join $names]"

        # The output port leaves its tie-off for the last flop of the chain.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tied [$port getNet]
        $port disconnect
        $port connect $previous
        remove_dead_logic $tied
    }
    close $record
    global_connect
    puts "SCAN stitched $total flops into $chain_count chains, $register_count on the register clock"
}

# DEAD TIE-OFFS
# Removes the cells that drove only a net that nothing reads any longer, and so on towards the inputs.
proc remove_dead_logic {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set drivers {}
        set read 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set read 1
            } elseif {[$iterm isOutputSignal]} {
                lappend drivers [$iterm getInst]
            }
        }
        if {$read} {
            continue
        }
        foreach inst $drivers {
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend pending [$iterm getNet]
                }
            }
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
    }
}

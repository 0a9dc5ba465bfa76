# ---------------------------------------------------------------
# scan.tcl : scan flop swap and chain stitching by location
# ---------------------------------------------------------------

# The place-and-route tool has no scan commands, so scan is built by
# editing the database: twins swapped after the floorplan, chains stitched
# after a first global placement.

proc micron {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain_name {inst} {
    return [string map {\\ "" / .} [$inst getName]]
}

proc is_scan_flop {inst} {
    return [regexp {__s(df|edf)} [[$inst getMaster] getName]]
}

proc is_plain_flop {inst} {
    return [regexp {__(df|edf)} [[$inst getMaster] getName]]
}

# ---------------------------------------------------------------
# Scan twins
# ---------------------------------------------------------------

# dfrtp_1 becomes sdfrtp_1, dfxtp_2 sdfxtp_2, and so on.
proc scan_twin {master} {
    set name [$master getName]
    if {![regexp {^(.*__)((df|edf).*)$} $name -> library cell]} {
        return NULL
    }
    return [[ord::get_db] findMaster "${library}s$cell"]
}

proc scan_enable_net {} {
    set block [ord::get_db_block]
    set port [$block findBTerm $::SCAN_ENABLE]
    if {$port eq "NULL"} {
        error "scan: no port $::SCAN_ENABLE"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $::SCAN_ENABLE]
        $port connect $net
    }
    return $net
}

proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set enable [scan_enable_net]
    set count 0
    foreach inst [$block getInsts] {
        if {![is_plain_flop $inst]} {
            continue
        }
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq "NULL"} {
            error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
        set name [$inst getName]
        set scan [odb::dbInst_create $block $twin scan_swap_$count]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                [$scan findITerm [[$iterm getMTerm] getName]] connect $net
            }
        }
        [$scan findITerm SCE] connect $enable
        odb::dbInst_destroy $inst
        $scan rename $name
        incr count
    }
    puts "scan: $count flops swapped for their scan twins"
    return $count
}

# ---------------------------------------------------------------
# Flop classes
# ---------------------------------------------------------------

# Ports that a net's clock comes from, through buffers, muxes and the
# clock input of clock gates; registers end the search.
proc clock_sources {net} {
    global clock_source_memo
    if {[info exists clock_source_memo($net)]} {
        return $clock_source_memo($net)
    }
    set clock_source_memo($net) {}
    set sources {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            lappend sources [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__s?e?df|__dl[xr]|__sram|sram_} $master]} {
            continue
        }
        foreach input [$inst getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            if {[regexp {dlclkp} $master] && [[$input getMTerm] getName] ne "CLK"} {
                continue
            }
            lappend sources {*}[clock_sources [$input getNet]]
        }
    }
    set clock_source_memo($net) [lsort -unique $sources]
    return $clock_source_memo($net)
}

# share0 or share1 by name, ring for the ring_clk domain, public otherwise
proc flop_class {inst} {
    set name [plain_name $inst]
    if {[string match *share0* $name]} {
        return share0
    }
    if {[string match *share1* $name]} {
        return share1
    }
    set clock [[$inst findITerm CLK] getNet]
    if {$clock ne "NULL" && "ring_clk" in [clock_sources $clock]} {
        return ring
    }
    return public
}

# The ring domain gets one chain of its own; the other chains go to the
# classes in proportion to their flop counts, at least one each.
proc plan_chains {counts} {
    set order {ring share0 public share1}
    set plan {}
    set left $::SCAN_CHAINS
    if {[dict get $counts ring] > 0} {
        incr left -1
    }
    set total 0
    foreach class {share0 public share1} {
        incr total [dict get $counts $class]
    }
    set given 0
    set remainders {}
    foreach class {share0 public share1} {
        set count [dict get $counts $class]
        set share [expr {$total > 0 ? $left * double($count) / $total : 0.0}]
        set chains [expr {$count > 0 ? max(1, int($share)) : 0}]
        dict set plan $class $chains
        incr given $chains
        if {$count > 0} {
            lappend remainders [list $class [expr {$share - int($share)}]]
        }
    }
    foreach entry [lsort -real -decreasing -index 1 $remainders] {
        if {$given >= $left} {
            break
        }
        dict incr plan [lindex $entry 0]
        incr given
    }
    if {$given != $left} {
        error "scan: $given chains planned for $left"
    }
    dict set plan ring [expr {[dict get $counts ring] > 0 ? 1 : 0}]
    set ordered {}
    foreach class $order {
        if {[dict get $plan $class] > 0} {
            lappend ordered $class [dict get $plan $class]
        }
    }
    return $ordered
}

proc flop_counts {flops} {
    set counts [dict create ring 0 share0 0 public 0 share1 0]
    foreach inst $flops {
        dict incr counts [flop_class $inst]
    }
    return $counts
}

# ---------------------------------------------------------------
# Synchronizers
# ---------------------------------------------------------------

# A synchronizer's first stage is a flop of a sync_* or reset_sync*
# instance whose data does not come from a flop of the same instance.
proc first_stages {synchronizer_file} {
    set channel [open $synchronizer_file]
    set paths {}
    foreach line [split [read $channel] \n] {
        set line [string trim $line]
        if {$line ne ""} {
            lappend paths [string map {/ .} [regsub {^[^/]*/} $line ""]]
        }
    }
    close $channel
    set stages {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_scan_flop $inst] && ![is_plain_flop $inst]} {
            continue
        }
        set name [plain_name $inst]
        set owner ""
        foreach path $paths {
            if {[string first "$path." $name] == 0} {
                set owner $path
            }
        }
        if {$owner eq ""} {
            continue
        }
        set data [[$inst findITerm D] getNet]
        set from_same 0
        if {$data ne "NULL"} {
            foreach iterm [$data getITerms] {
                set driver [$iterm getInst]
                if {[$iterm isOutputSignal] && [string first "$owner." [plain_name $driver]] == 0
                    && ([is_scan_flop $driver] || [is_plain_flop $driver])} {
                    set from_same 1
                }
            }
        }
        if {!$from_same} {
            dict set stages [$inst getName] $owner
        }
    }
    return $stages
}

# ---------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------

proc centre {inst} {
    set box [$inst getBBox]
    return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Serpentine through one strip: up its western half in bands of rows,
# then down its eastern half, so both ends lie at the south edge.
proc order_strip {flops} {
    set band [expr {10 * $::ROW_HEIGHT}]
    set entries {}
    foreach inst $flops {
        lappend entries [list $inst {*}[centre $inst]]
    }
    set entries [lsort -real -index 1 $entries]
    set half [expr {[llength $entries] / 2}]
    set western [lrange $entries 0 [expr {$half - 1}]]
    set eastern [lrange $entries $half end]
    set order {}
    foreach {side direction} [list $western 1 $eastern -1] {
        set keyed {}
        foreach entry $side {
            lassign $entry inst x y
            set row [expr {int(floor($y / $band))}]
            set along [expr {($row % 2 == 0) == ($direction > 0) ? $x : -$x}]
            lappend keyed [list $inst [expr {$direction * $row}] $along]
        }
        foreach entry [lsort -integer -index 1 [lsort -real -index 2 $keyed]] {
            lappend order [lindex $entry 0]
        }
    }
    return $order
}

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[plain_name $inst]_$pin"]
        $iterm connect $net
    }
    return $net
}

proc is_tie {inst} {
    return [string match *__conb_* [[$inst getMaster] getName]]
}

# The netlist ties each scan output low, behind a port buffer or directly.
# That driver is taken off, and an AND gate with test_mode drives the port,
# so that scan_out stays low in functional mode instead of showing a flop
# that has no reset.
proc drive_scan_out {port last} {
    set block [ord::get_db_block]
    set net [port_net $port]
    set source [output_net $last Q]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        if {[is_tie $driver]} {
            $iterm disconnect
            continue
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            error "scan: $port is driven by [$driver getName], not a tie or a buffer"
        }
        foreach feed [[$input getNet] getITerms] {
            if {[$feed isOutputSignal] && ![is_tie [$feed getInst]]} {
                error "scan: $port carries logic through [$driver getName]"
            }
        }
        odb::dbInst_destroy $driver
    }
    set name [string map {[ _ ] {}} $port]_gate
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::SCAN_OUT_GATE] $name]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect [port_net $::TEST_MODE_PORT]
    [$gate findITerm X] connect $net
    set location [$last getLocation]
    $gate setLocation [lindex $location 0] [lindex $location 1]
    $gate setPlacementStatus PLACED
}

proc remove_idle_ties {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_tie $inst]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
        }
    }
}

proc move_south_pin {port x} {
    place_pin -pin_name $port -layer $::PIN_LAYER_VERTICAL \
        -location [list [expr {0.23 + round(($x - 0.23) / 0.46) * 0.46}] 0.0] \
        -pin_size {0.28 1.0} -force_to_die_boundary
}

# Position along the south edge of each scan port in a pin view, in um
proc scan_pin_view {file} {
    set places [dict create]
    set channel [open $file]
    foreach line [split [read $channel] \n] {
        if {[regexp {^south\s+([0-9.]+)\s+\S+\s+(\S+)$} $line -> x port]
            && [regexp "^($::SCAN_IN|$::SCAN_OUT)\\\[" $port]} {
            dict set places $port $x
        }
    }
    close $channel
    if {[dict size $places] != 2 * $::SCAN_CHAINS} {
        error "scan: $file places [dict size $places] scan ports, not [expr {2 * $::SCAN_CHAINS}]"
    }
    return $places
}

proc stitch_scan_chains {synchronizer_file chain_file} {
    set kept_pins {}
    if {$::SCAN_PIN_VIEW ne ""} {
        set kept_pins [scan_pin_view $::SCAN_PIN_VIEW]
    }
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_plain_flop $inst]} {
            error "scan: [$inst getName] was not swapped"
        }
        if {[is_scan_flop $inst]} {
            lappend flops $inst
        }
    }
    set classes [dict create ring {} share0 {} public {} share1 {}]
    foreach inst $flops {
        dict lappend classes [flop_class $inst] $inst
    }
    set counts [dict create]
    foreach class [dict keys $classes] {
        dict set counts $class [llength [dict get $classes $class]]
    }
    set plan [plan_chains $counts]
    set stages [first_stages $synchronizer_file]
    puts "scan: flops by class $counts, chains by class $plan, [dict size $stages] synchronizer first stages"

    set channel [open $chain_file w]
    puts $channel "# chain class length, then the flops from scan_in to scan_out"
    set index 0
    foreach {class chains} $plan {
        set members {}
        foreach inst [dict get $classes $class] {
            lappend members [list $inst [lindex [centre $inst] 0]]
        }
        set members [lsort -real -index 1 $members]
        set total [llength $members]
        for {set chain 0} {$chain < $chains} {incr chain} {
            set first [expr {$chain * $total / $chains}]
            set last  [expr {($chain + 1) * $total / $chains - 1}]
            set order [order_strip [lmap entry [lrange $members $first $last] {lindex $entry 0}]]

            # The chain may not end on a synchronizer's first stage
            set end [expr {[llength $order] - 1}]
            if {[dict exists $stages [[lindex $order $end] getName]]} {
                for {set spot [expr {$end - 1}]} {$spot >= 0} {incr spot -1} {
                    if {![dict exists $stages [[lindex $order $spot] getName]]} {
                        break
                    }
                }
                if {$spot < 0} {
                    error "scan: chain $index holds only synchronizer first stages"
                }
                set moved [lindex $order $end]
                lset order $end [lindex $order $spot]
                lset order $spot $moved
            }

            set previous [port_net "$::SCAN_IN\[$index\]"]
            foreach inst $order {
                set data [$inst findITerm SCD]
                $data disconnect
                $data connect $previous
                set previous [output_net $inst Q]
            }
            drive_scan_out "$::SCAN_OUT\[$index\]" [lindex $order end]

            foreach {port inst} [list "$::SCAN_IN\[$index\]" [lindex $order 0] "$::SCAN_OUT\[$index\]" [lindex $order end]] {
                if {[dict size $kept_pins]} {
                    move_south_pin $port [dict get $kept_pins $port]
                } else {
                    move_south_pin $port [lindex [centre $inst] 0]
                }
            }

            puts $channel "$index $class [llength $order] [join [lmap inst $order {plain_name $inst}] { }]"
            incr index
        }
    }
    close $channel
    remove_idle_ties
    puts "scan: $index chains stitched, listed in $chain_file"
}

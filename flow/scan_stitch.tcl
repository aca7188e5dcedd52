# Scan stitch: chains by location, one clock and edge per chain, with buffers at the scan ports

source flow/common.tcl
load_stage 7_place

# Clock root and edge of a register, traced back through buffers, inverters and clock gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    set inverted [string match {*df*tn_*} [[$inst getMaster] getName]]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} { return [list none 0] }
        set bterms [$net getBTerms]
        if {[llength $bterms]} { return [list [[lindex $bterms 0] getName] $inverted] }
        set driver NULL
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
        if {$driver eq "NULL"} { return [list none 0] }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match *clkp_* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {__(buf|clkbuf|inv|clkinv)_} $master -> kind]} {
            if {[string match *inv $kind]} { set inverted [expr {!$inverted}] }
            set net [[$cell findITerm A] getNet]
        } else {
            return [list "[$cell getName]/[[$driver getMTerm] getName]" $inverted]
        }
    }
    error "clock of [$inst getName] not traced"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Port buffers go beside their pins, inside the core
proc port_centre {port} {
    set box [[lindex [[[block] findBTerm $port] getBPins] 0] getBBox]
    set core [[block] getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [to_dbu 5])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [to_dbu 5])}]
    list $x $y
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    if {[set net [$iterm getNet]] eq "NULL"} {
        set net [odb::dbNet_create [block] "[$inst getName]__scan_q"]
        $iterm connect $net
    }
    return $net
}

# Registers by clock domain; a synchronizer's first stage is kept out of the order and put back later.
set domains [dict create]
set first_stages {}
foreach inst [[block] getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} continue
    if {[string match $sync_first_stage [$inst getName]]} {
        lappend first_stages $inst
        continue
    }
    dict lappend domains [clock_root $inst] $inst
}
set total 0
dict for {domain members} $domains { incr total [llength $members] }
incr total [llength $first_stages]

# Chains for each domain, in proportion to its registers
set counts {}
set left $scan_chains
dict for {domain members} $domains {
    set share [expr {max(1, int(ceil(double([llength $members]) / $scan_chain_limit)))}]
    dict set counts $domain $share
    incr left -$share
}
while {$left > 0} {
    set best ""
    dict for {domain members} $domains {
        set load [expr {double([llength $members]) / [dict get $counts $domain]}]
        if {$best eq "" || $load > $best_load} { set best $domain; set best_load $load }
    }
    dict incr counts $best
    incr left -1
}
if {$left < 0} { error "$total registers need more than $scan_chains chains of $scan_chain_limit" }

# Strips from north to south, each snaking east and west. The largest domain (the core clock) takes the
# first chains, so that the ring clock's chain is the last one, as the constraints expect.
set chains {}
set order [lsort -decreasing -integer -index 1 [lmap {domain members} $domains { list $domain [llength $members] }]]
foreach entry $order {
    set domain [lindex $entry 0]
    set members [dict get $domains $domain]
    set count [dict get $counts $domain]
    set sorted [lsort -integer -decreasing -index 1 [lmap inst $members { list $inst {*}[lrange [centre $inst] 1 1] [lindex [centre $inst] 0] }]]
    set size [expr {int(ceil(double([llength $sorted]) / $count))}]
    for {set strip 0} {$strip < $count} {incr strip} {
        set part [lrange $sorted [expr {$strip * $size}] [expr {($strip + 1) * $size - 1}]]
        set order [expr {$strip % 2 ? "-decreasing" : "-increasing"}]
        lappend chains [list $domain [lmap entry [lsort -integer $order -index 2 $part] { lindex $entry 0 }]]
    }
}

# Each first stage goes right before the stage that it feeds, never at the end of a chain.
foreach inst $first_stages {
    set placed 0
    set loads [lmap iterm [[output_net $inst] getITerms] { $iterm getInst }]
    for {set index 0} {$index < [llength $chains] && !$placed} {incr index} {
        lassign [lindex $chains $index] domain members
        foreach load $loads {
            if {[set at [lsearch -exact $members $load]] >= 0} {
                lset chains $index [list $domain [linsert $members $at $inst]]
                set placed 1
                break
            }
        }
    }
    if {!$placed} { error "first stage [$inst getName] feeds no register of a chain" }
}

# Wiring: port, input buffer, flops Q to SCD, output buffer, port
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
set report [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    lassign $chain domain members
    if {[llength $members] > $scan_chain_limit} { error "chain $index has [llength $members] registers" }

    set in_net [[[block] findBTerm "$scan_in_port\[$index\]"] getNet]
    set in_buffer [odb::dbInst_create [block] $buffer "scan_in_buffer_$index"]
    [$in_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create [block] "scan_in_buffered_$index"]
    [$in_buffer findITerm X] connect $previous
    $in_buffer setLocation {*}[port_centre "$scan_in_port\[$index\]"]
    $in_buffer setPlacementStatus PLACED

    foreach inst $members {
        set pin [$inst findITerm SCD]
        $pin disconnect
        $pin connect $previous
        set previous [output_net $inst]
    }

    # The scan output is tied low in the RTL: free it from the tie cell.
    set out_net [[[block] findBTerm "$scan_out_port\[$index\]"] getNet]
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set tie [$iterm getInst]
        $iterm disconnect
        set used 0
        foreach other [$tie getITerms] { if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 } }
        if {!$used} { odb::dbInst_destroy $tie }
    }
    set out_buffer [odb::dbInst_create [block] $buffer "scan_out_buffer_$index"]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net
    $out_buffer setLocation {*}[port_centre "$scan_out_port\[$index\]"]
    $out_buffer setPlacementStatus PLACED

    # Setup repair takes out buffers that it did not insert itself, which left scan_in[28] driving its flop
    # straight from the port: the port buffers are kept by dont_touch.
    $in_buffer setDoNotTouch 1
    $out_buffer setDoNotTouch 1

    puts $report "chain $index clock [lindex $domain 0] inverted [lindex $domain 1] length [llength $members] first [[lindex $members 0] getName] last [[lindex $members end] getName]"
    incr index
}
close $report
global_connect
puts "scan stitch: $total registers in $index chains"

save_stage 8_scan_stitch

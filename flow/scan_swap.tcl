# Scan swap: every flip-flop becomes its scan twin, with the enable on scan_en; chains are stitched after placement

source flow/common.tcl
load_stage 5_grid

set scan_enable [[[block] findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} { error "port $scan_enable_port has no net" }

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    $iterm getNet
}

set swapped 0
set kept {}
foreach inst [[block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(sky130_fd_sc_hd__)(e?df[a-z]+)_(\d+)$} $name -> prefix family size]} continue
    set twin NULL
    foreach candidate [list ${prefix}s${family}_$size ${prefix}s${family}_1] {
        if {[set twin [[ord::get_db] findMaster $candidate]] ne "NULL"} break
    }
    if {$twin eq "NULL"} { lappend kept $name; continue }

    # A new instance takes over every connection and then the old name.
    set old_name [$inst getName]
    set scan [odb::dbInst_create [block] $twin "${old_name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set target [$scan findITerm [[$iterm getMTerm] getName]]
        if {$target eq "NULL"} { error "$old_name: [$twin getName] has no pin [[$iterm getMTerm] getName]" }
        $target connect $net
    }
    [$scan findITerm SCE] connect $scan_enable

    # Until the chains are stitched, each flop shifts from its own output.
    set output [pin_net $scan Q]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create [block] "${old_name}__scan_q"]
        [$scan findITerm Q] connect $output
    }
    [$scan findITerm SCD] connect $output

    odb::dbInst_destroy $inst
    $scan rename $old_name
    incr swapped
}
global_connect
puts "scan swap: $swapped flip-flops swapped"
if {[llength $kept]} { error "flip-flops without a scan twin: [lsort -unique $kept]" }

save_stage 6_scan_swap

# Antenna check of a routed DEF by sign-off's checker; writes each violating pin as NET INSTANCE PIN
# NRU_DEF: the layout; NRU_ANTENNA_REPORT: the checker's report; NRU_ANTENNA_PINS: the list

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $::env(NRU_DEF)

set count [check_antennas -report_file $::env(NRU_ANTENNA_REPORT)]

# Each net block names the net, then each gate pin, then its layers; a pin is listed once if any layer fails.
set stream [open $::env(NRU_ANTENNA_REPORT)]
set pins {}
set net ""
set pin ""
while {[gets $stream line] >= 0} {
    if {[regexp {^\s*Net:\s+(\S+)} $line -> net]} {
        set pin ""
    } elseif {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
    } elseif {[string match *VIOLATED* $line] && $pin ne ""} {
        set slash [string last / $pin]
        set entry [list $net [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
        if {$entry ni $pins} { lappend pins $entry }
    }
}
close $stream

set out [open $::env(NRU_ANTENNA_PINS) w]
foreach entry $pins { puts $out [join $entry \t] }
close $out
puts "antenna check: $count nets, [llength $pins] pins"
if {$count > 0 && [llength $pins] == 0} { error "antenna check: $count nets violate, but no pin was read from the report" }

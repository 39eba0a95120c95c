lassign $argv source target from to
if {$to eq ""} { error "fault.tcl: give SOURCE TARGET FROM_CELL TO_CELL" }

set channel [open $source r]
set text [read $channel]
close $channel

# first instance of the cell, given whole so that a larger drive or another flavour does not match
if {![regexp -indices -lineanchor "^(\\s*)${from}(\\s+)(\\S+)" $text match indent space name]} {
    error "fault.tcl: $source holds no $from"
}
set instance [string range $text {*}$name]
set start [lindex $indent 1]
set text [string replace $text [expr {$start + 1}] [expr {[lindex $space 0] - 1}] $to]

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "fault: $instance changed from $from to $to"

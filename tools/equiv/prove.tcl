set option [dict create -blackbox {} -remove_ports {} -constants {} -hints {} -threads 2 -wall 600 -gatesyn gatesyn -eqcheck eqcheck]
foreach {key value} $argv {
    if {$key ni {-top -files -netlist -work -libs -clocks -blackbox -remove_ports -constants -hints -threads -wall -gatesyn -eqcheck}} {
        error "prove.tcl: unknown word $key"
    }
    dict set option $key $value
}
foreach key {-top -files -netlist -work -libs -clocks} {
    if {![dict exists $option $key] || [dict get $option $key] eq ""} { error "prove.tcl: $key is missing" }
}
dict for {key value} $option { set [string range $key 1 end] $value }

# real paths
# The checker refuses a path through a symbolic link, so every input is resolved first.
proc real_path {path} {
    if {![file exists $path]} { error "prove.tcl: $path does not exist" }
    return [exec readlink -f $path]
}
set netlist [real_path $netlist]
set real_libs {}
foreach lib $libs { lappend real_libs [real_path $lib] }
if {$hints ne ""} { set hints [real_path $hints] }
set sources {}
foreach list_file $files {
    set channel [open $list_file r]
    foreach line [split [read $channel] \n] {
        regsub {(//|#).*$} $line {} line
        foreach word $line {
            if {[string match -* $word] || [string match +* $word]} {
                error "prove.tcl: $list_file holds '$word', which this script does not read"
            }
            lappend sources [real_path $word]
        }
    }
    close $channel
}
if {![llength $sources]} { error "prove.tcl: $files names no source" }

# working folder, inputs one folder below
file mkdir $work
set work [real_path $work]
file delete -force $work/in $work/job.yaml $work/report.json $work/eqcheck.log $work/result.txt
file mkdir $work/in
cd $work

# reference from the RTL
set command [list $gatesyn ref --top $top --threads $threads -o in/ref.v --findings in/findings.txt]
foreach lib $real_libs { lappend command --lib $lib }
foreach module $blackbox { lappend command --blackbox $module }
foreach port $remove_ports { lappend command --remove-port $port }
exec {*}$command {*}$sources > in/ref.log 2>@1
if {![file exists in/ref.v] || ![file exists in/ref.v.boxes]} { error "prove.tcl: no reference was written (in/ref.log)" }

# The checker reads an x of the reference as free, so such findings make the claim stricter, not weaker. They
# are listed for the reader all the same.
set channel [open in/findings.txt r]
foreach line [split [read $channel] \n] {
    set kind [lindex $line 0]
    if {$kind eq "stop"} { error "prove.tcl: the reference stops: $line" }
    if {$kind ni {{} wire memory module file box}} { puts "reference finding: $line" }
}
close $channel

# netlist copy without the removed outputs
set channel [open $netlist r]
set text [read $channel]
close $channel
if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\);" $text -> span]} {
    error "prove.tcl: $netlist holds no module $top"
}
set ports {}
foreach word [split [string range $text {*}$span] ,] {
    set word [string trim $word]
    if {$word ni $remove_ports} { lappend ports $word }
}
if {[llength $ports] + [llength $remove_ports] != [llength [split [string range $text {*}$span] ,]]} {
    error "prove.tcl: $netlist lacks one of the ports $remove_ports"
}
set text [string replace $text {*}$span [join $ports {, }]]
foreach port $remove_ports {
    set pattern "\n(\\s*)output(\\s+\\\[\[^\\\]\]*\\\])?\\s+$port\\s*;"
    if {[regsub $pattern $text "\n\\1wire\\2 $port;" text] != 1} {
        error "prove.tcl: $port is not declared once as an output in $netlist"
    }
}
set channel [open in/net.v w]
puts -nonewline $channel $text
close $channel

# synthesis stages, linked rather than copied for their size
if {$hints ne ""} {
    if {[catch {exec cp -al $hints in/stages}]} { exec cp -r $hints in/stages }
}

# job
proc quoted {items} {
    set words {}
    foreach item $items { lappend words '$item' }
    return "\[[join $words {, }]\]"
}
set job [open job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $real_libs]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: [quoted $clocks]"
# Crossings between clocks are left to the sign-off's own check.
if {[llength $clocks] > 1} { puts $job "control_rule: off" }
if {[llength $constants]} {
    set pairs {}
    foreach {name value} $constants { lappend pairs "$name: $value" }
    puts $job "constants: {[join $pairs {, }]}"
}
if {$hints ne ""} { puts $job {hints: ['in/stages']} }
puts $job "budget_wall_s: $wall"
puts $job "threads: $threads"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job

# proof
set start [clock milliseconds]
set status [catch {exec $eqcheck --config job.yaml > run.log 2>@1} message options]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
set code 0
if {$status} {
    set error_code [dict get $options -errorcode]
    if {[lindex $error_code 0] eq "CHILDSTATUS"} {
        set code [lindex $error_code 2]
    } else {
        set code 5
        puts "prove.tcl: $message"
    }
}
set verdict "no verdict line in run.log"
set channel [open run.log r]
foreach line [split [read $channel] \n] {
    if {[regexp {Verdict: (.*)$} $line -> text]} { set verdict $text }
}
close $channel

set summary [format "%s %s: exit %d after %.1f s: %s" $top [file tail $work] $code $seconds $verdict]
set channel [open result.txt w]
puts $channel $summary
puts $channel "netlist $netlist sha256 [lindex [exec sha256sum $netlist] 0]"
close $channel
puts $summary
exit $code

lassign $argv netlist liberty lef work
set model_files [lrange $argv 4 end]

# Failures
proc fail {message} {
    puts "TRACE FAIL $message"
    exit 1
}

foreach file [concat [list $netlist $liberty $lef] $model_files] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# LIBERTY
# Only cell-level groups are read, because the test_cell group of a scan flop repeats its pins
# one level deeper.
set channel [open $liberty]
set depth 0
set cell ""
set pin ""
set storage ""
while {[gets $channel line] >= 0} {
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set cell $name
        set library_cells($cell) {}
    } elseif {$depth == 2 && $cell ne ""} {
        if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
            set pin $name
            lappend library_cells($cell) $pin
        } elseif {[regexp {^\s*(ff|latch)\s*\(\s*"?([^",)\s]+)"?\s*,\s*"?([^",)\s]+)"?} $line -> kind state inverted]} {
            set sequential($cell) [list $state $inverted]
            set storage $kind
        } elseif {[regexp {^\s*statetable\s*\(} $line]} {
            set sequential($cell) {}
        } elseif {[regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
            set clock_gate($cell) 1
        }
    } elseif {$depth == 3 && $storage eq "ff"} {
        if {[regexp {^\s*clocked_on\s*:\s*"([^"]*)"} $line -> clock]} {
            set flop_clock($cell) [string map {( "" ) "" " " ""} $clock]
        }
    } elseif {$depth == 3 && $pin ne ""} {
        if {[regexp {^\s*direction\s*:\s*"?(\w+)"?} $line -> direction]} {
            set pin_direction($cell,$pin) $direction
        } elseif {[regexp {^\s*function\s*:\s*"([^"]*)"} $line -> function]} {
            set pin_function($cell,$pin) [string map {( "" ) "" " " ""} $function]
        } elseif {[regexp {^\s*three_state\s*:} $line]} {
            set three_state($cell,$pin) 1
        } elseif {[regexp {^\s*clock_gate_clock_pin\s*:\s*true} $line]} {
            set gate_clock_pin($cell) $pin
        }
    }
    incr depth [expr {[string length $line] - [string length [string map {\{ ""} $line]]}]
    incr depth [expr {[string length [string map {\} ""} $line]] - [string length $line]}]
    if {$depth < 3} {
        set pin ""
        set storage ""
    }
    if {$depth < 2} {
        set cell ""
    }
}
close $channel
if {[array size library_cells] == 0} {
    fail "no cells in $liberty"
}

# Kind of a cell output
proc output_kind {cell pin} {
    set inputs {}
    foreach name $::library_cells($cell) {
        if {[info exists ::pin_direction($cell,$name)] && $::pin_direction($cell,$name) eq "input"} {
            lappend inputs $name
        }
    }
    set function ""
    if {[info exists ::pin_function($cell,$pin)]} {
        set function $::pin_function($cell,$pin)
    }
    if {[info exists ::clock_gate($cell)]} {
        return gate
    }
    if {[info exists ::sequential($cell)]} {
        lassign $::sequential($cell) state inverted
        if {$function eq $state && $state ne ""} {
            return flop
        }
        if {$function eq $inverted && $inverted ne ""} {
            return flop_inverted
        }
        return logic
    }
    if {[llength $inputs] == 1 && ![info exists ::three_state($cell,$pin)]} {
        set input [lindex $inputs 0]
        if {$function eq $input} {
            return buffer
        }
        if {$function eq "!$input"} {
            return inverter
        }
    }
    return logic
}

# Input of a one-input cell
proc single_input {cell} {
    foreach name $::library_cells($cell) {
        if {[info exists ::pin_direction($cell,$name)] && $::pin_direction($cell,$name) eq "input"} {
            return $name
        }
    }
}

# NETLIST
# Only the flat netlist as OpenROAD writes it is read, and any other statement fails the check.
set channel [open $netlist]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
set token_pattern {\\\S+|[A-Za-z_][A-Za-z0-9_$]*|[0-9]+'[bBhHdD][0-9a-fA-F_xXzZ]+|[0-9]+|\S}
set tokens [regexp -all -inline $token_pattern $text]
unset text
set count [llength $tokens]
set position 0

# The line is found again by counting tokens, which ignores comments, so it is only near the
# fault.
proc unparsed {expected} {
    set channel [open $::netlist]
    set seen 0
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        incr seen [llength [regexp -all -inline $::token_pattern $line]]
        if {$seen > $::position} {
            break
        }
    }
    close $channel
    fail "unparsed netlist line $number (expected $expected): [string trim $line]"
}

# Tokens
proc next_token {} {
    if {$::position >= $::count} {
        fail "netlist ends inside a statement"
    }
    set token [lindex $::tokens $::position]
    incr ::position
    return $token
}

proc expect {wanted} {
    set token [next_token]
    if {$token ne $wanted} {
        incr ::position -1
        unparsed "'$wanted'"
    }
}

proc peek {} {
    return [lindex $::tokens $::position]
}

proc identifier {} {
    set token [next_token]
    if {[string index $token 0] eq "\\"} {
        return [string range $token 1 end]
    }
    if {![regexp {^[A-Za-z_]} $token]} {
        incr ::position -1
        unparsed "a name"
    }
    return $token
}

proc range {} {
    if {[peek] ne "\["} {
        return {}
    }
    expect "\["
    set high [next_token]
    expect ":"
    set low [next_token]
    expect "\]"
    if {![string is integer -strict $high] || ![string is integer -strict $low]} {
        unparsed "a constant range"
    }
    return [list $high $low]
}

# A signal is a list of bits, with constants written '0, '1, 'x and 'z.
proc signal_bits {} {
    set token [peek]
    if {[regexp {^([0-9]+)'([bBhHdD])([0-9a-fA-F_xXzZ]+)$} $token -> width base digits]} {
        next_token
        set digits [string tolower [string map {_ ""} $digits]]
        switch -- [string tolower $base] {
            h {
                if {![string is xdigit -strict $digits]} {
                    unparsed "a known constant"
                }
                set digits [format %llb 0x$digits]
            }
            d {
                if {![string is digit -strict $digits]} {
                    unparsed "a known constant"
                }
                set digits [format %llb $digits]
            }
        }
        if {![regexp {^[01xz]+$} $digits] || $width < 1} {
            unparsed "a constant"
        }
        set digits [string range "[string repeat 0 $width]$digits" end-[expr {$width - 1}] end]
        set bits {}
        foreach digit [split $digits ""] {
            lappend bits "'$digit"
        }
        return $bits
    }
    if {$token eq "\{"} {
        next_token
        set bits {}
        while 1 {
            lappend bits {*}[signal_bits]
            set token [next_token]
            if {$token eq "\}"} {
                return $bits
            }
            if {$token ne ","} {
                incr ::position -1
                unparsed "',' or '\}'"
            }
        }
    }
    set name [identifier]
    if {[peek] eq "\["} {
        next_token
        set index [next_token]
        if {![string is integer -strict $index] || [peek] ne "\]"} {
            incr ::position -1
            unparsed "a bit select"
        }
        next_token
        return [list "$name\[$index\]"]
    }
    return [bus_bits $name]
}

# Bits of a net
proc bus_bits {name} {
    if {![info exists ::bus($name)]} {
        return [list $name]
    }
    lassign $::bus($name) high low
    set bits {}
    set step [expr {$high >= $low ? -1 : 1}]
    for {set bit $high} {$bit != $low + $step} {incr bit $step} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Driver table
proc add_driver {net driver} {
    if {[info exists ::driver($net)]} {
        lappend ::extra_drivers($net) $driver
    } else {
        set ::driver($net) $driver
    }
}

# Statements
proc read_netlist {} {
    global netlist tokens position count declared bus port_direction cell_type cell_count cell_pins pins \
        library_cells pin_direction macro_net module module_ended
    set module ""
    while {$position < $count} {
        set keyword [next_token]
        if {$keyword eq "module"} {
            if {$module ne ""} {
                fail "more than one module in $netlist (the check takes a flat netlist)"
            }
            set module [identifier]
            while {[next_token] ne ";"} {}
        } elseif {$module eq ""} {
            incr position -1
            unparsed "'module'"
        } elseif {$keyword in {input output inout wire}} {
            set bounds [range]
            while 1 {
                set name [identifier]
                set declared($name) 1
                if {$bounds ne ""} {
                    set bus($name) $bounds
                }
                if {$keyword ne "wire"} {
                    set port_direction($name) $keyword
                }
                set token [next_token]
                if {$token eq ";"} {
                    break
                }
                if {$token ne ","} {
                    incr position -1
                    unparsed "',' or ';'"
                }
            }
        } elseif {$keyword eq "assign"} {
            set targets [signal_bits]
            expect "="
            set sources [signal_bits]
            expect ";"
            if {[llength $targets] != [llength $sources]} {
                incr position -1
                unparsed "an assign of equal widths"
            }
            foreach target $targets source $sources {
                add_driver $target [list assign $source]
            }
        } elseif {$keyword eq "endmodule"} {
            set module_ended 1
        } elseif {[regexp {^\\?[A-Za-z_]} $keyword]} {
            incr position -1
            set cell [identifier]
            set instance [identifier]
            expect "("
            set cell_type($instance) $cell
            incr cell_count($cell)
            set connections {}
            if {[peek] ne ")"} {
                while 1 {
                    lassign [lrange $tokens $position [expr {$position + 4}]] dot pin open net close
                    if {$dot eq "." && $open eq "(" && $close eq ")" && [regexp {^[A-Za-z_]} $pin] \
                            && [regexp {^\\?[A-Za-z_]} $net]} {
                        incr position 5
                        if {[string index $net 0] eq "\\"} {
                            set net [string range $net 1 end]
                        }
                        set bits [bus_bits $net]
                    } else {
                        expect "."
                        set pin [identifier]
                        expect "("
                        set bits {}
                        if {[peek] ne ")"} {
                            set bits [signal_bits]
                        }
                        expect ")"
                    }
                    lappend connections $pin $bits
                    dict set cell_pins($cell) $pin 1
                    set token [next_token]
                    if {$token eq ")"} {
                        break
                    }
                    if {$token ne ","} {
                        incr position -1
                        unparsed "',' or ')'"
                    }
                }
            } else {
                next_token
            }
            expect ";"
            set pins($instance) $connections
            if {[info exists library_cells($cell)]} {
                foreach {pin bits} $connections {
                    if {[llength $bits] == 1 && [info exists pin_direction($cell,$pin)] \
                            && $pin_direction($cell,$pin) in {output inout}} {
                        add_driver [lindex $bits 0] [list cell $instance $pin]
                    }
                }
            } else {
                foreach {pin bits} $connections {
                    foreach bit $bits {
                        set macro_net($bit) $instance
                    }
                }
            }
        } else {
            incr position -1
            unparsed "a declaration, an instance or 'assign'"
        }
    }
}

read_netlist
if {$module eq ""} {
    fail "no module in $netlist"
}
if {![info exists module_ended]} {
    fail "no endmodule in $netlist"
}

# An instance named like a net fails the check, because Verilog keeps both in one name space
# and both simulators refuse such a netlist.
set clashes {}
foreach instance [array names cell_type] {
    if {[info exists declared($instance)]} {
        lappend clashes $instance
    }
}
if {[llength $clashes] > 0} {
    fail "[llength $clashes] instances have the name of a net, for example [join [lrange [lsort $clashes] 0 2] ", "]"
}
unset tokens

# Input ports as drivers
foreach {name direction} [array get port_direction] {
    if {$direction eq "input"} {
        foreach bit [bus_bits $name] {
            add_driver $bit [list port $bit]
        }
    }
}

# CELL MODELS
# A cell without a simulation model is stubbed only when it holds no logic (no output pin in
# the Liberty, or a physical class in the LEF), and any other fails the check.
foreach file $model_files {
    set channel [open $file]
    foreach {match name} [regexp -all -inline -line {^\s*module\s+([^\s(;]+)} [read $channel]] {
        set modeled($name) 1
    }
    close $channel
}

# LEF classes and outputs
set channel [open $lef]
set macro ""
set pin ""
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
        set lef_outputs($macro) 0
        set lef_class($macro) ""
    } elseif {$macro eq ""} {
        continue
    } elseif {[regexp {^\s*CLASS\s+([^;]+?)\s*;} $line -> class]} {
        set lef_class($macro) $class
    } elseif {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
        set direction ""
        set use SIGNAL
    } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\w+)} $line -> value]} {
        set direction $value
    } elseif {$pin ne "" && [regexp {^\s*USE\s+(\w+)} $line -> value]} {
        set use $value
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name]} {
        if {$name eq $pin} {
            if {$direction in {OUTPUT INOUT} && $use ni {POWER GROUND}} {
                incr lef_outputs($macro)
            }
            set pin ""
        } elseif {$name eq $macro} {
            set macro ""
        }
    }
}
close $channel

# Stubs and macro list
set stubs {}
set macros {}
foreach cell [lsort [array names cell_count]] {
    if {[info exists modeled($cell)]} {
        if {![info exists library_cells($cell)]} {
            lappend macros $cell
        }
        continue
    }
    if {[info exists library_cells($cell)]} {
        set logic 0
        foreach pin $library_cells($cell) {
            if {[info exists pin_direction($cell,$pin)] && $pin_direction($cell,$pin) in {output inout}} {
                set logic 1
            }
        }
    } elseif {[info exists lef_class($cell)]} {
        set logic [expr {$lef_outputs($cell) > 0 && ![regexp {SPACER|ANTENNACELL|WELLTAP|ENDCAP} $lef_class($cell)]}]
    } else {
        fail "$cell ($cell_count($cell) instances) is in neither the Liberty, the LEF nor the models"
    }
    if {$logic} {
        fail "no simulation model for $cell ($cell_count($cell) instances)"
    }
    lappend stubs $cell
}
set channel [open $work/macro_cells.txt w]
puts -nonewline $channel [join [concat $macros {""}] "\n"]
close $channel
set channel [open $work/stubs.v w]
foreach cell $stubs {
    set ports {}
    if {[info exists cell_pins($cell)]} {
        set ports [dict keys $cell_pins($cell)]
    }
    puts $channel "module $cell ([join $ports ", "]);"
    foreach port $ports {
        puts $channel "    input $port;"
    }
    puts $channel "endmodule"
    puts "stub for $cell ($cell_count($cell) instances, no logic)"
}
close $channel

# TRACING
proc kind_of {cell pin} {
    if {![info exists ::kind_cache($cell,$pin)]} {
        set ::kind_cache($cell,$pin) [output_kind $cell $pin]
    }
    return $::kind_cache($cell,$pin)
}

# Net on a single-bit pin
proc pin_net {instance pin} {
    set connections $::pins($instance)
    if {![dict exists $connections $pin]} {
        return ""
    }
    set bits [dict get $connections $pin]
    if {[llength $bits] != 1} {
        return ""
    }
    return [lindex $bits 0]
}

# Source of a net
proc trace_source {net through_gates} {
    set parity 0
    for {set steps 0} {$steps < 10000} {incr steps} {
        if {$net eq ""} {
            return [list unconnected "" $parity]
        }
        if {[string index $net 0] eq "'"} {
            return [list constant $net $parity]
        }
        if {[info exists ::extra_drivers($net)]} {
            return [list "several drivers on" $net $parity]
        }
        if {![info exists ::driver($net)]} {
            if {[info exists ::macro_net($net)]} {
                return [list macro $::macro_net($net) $parity]
            }
            return [list undriven $net $parity]
        }
        set source $::driver($net)
        switch -- [lindex $source 0] {
            port {
                return [list port [lindex $source 1] $parity]
            }
            assign {
                set net [lindex $source 1]
                continue
            }
        }
        lassign $source - instance pin
        set cell $::cell_type($instance)
        switch -- [kind_of $cell $pin] {
            buffer {
                set net [pin_net $instance [single_input $cell]]
            }
            inverter {
                set parity [expr {!$parity}]
                set net [pin_net $instance [single_input $cell]]
            }
            flop {
                return [list flop $instance $parity]
            }
            flop_inverted {
                return [list flop $instance [expr {!$parity}]]
            }
            gate {
                if {!$through_gates} {
                    return [list "clock gate" $instance $parity]
                }
                set net [pin_net $instance $::gate_clock_pin($cell)]
            }
            default {
                return [list "$cell" $instance $parity]
            }
        }
    }
    return [list "buffer loop at" $net $parity]
}

# SCAN FLOPS
set scan_flops {}
set plain_sequential {}
foreach instance [lsort [array names cell_type]] {
    set cell $cell_type($instance)
    if {![info exists sequential($cell)] || [info exists clock_gate($cell)]} {
        continue
    }
    if {"SCD" in $library_cells($cell)} {
        lappend scan_flops $instance
    } else {
        lappend plain_sequential $instance
    }
}
if {[llength $scan_flops] == 0} {
    fail "no scan flops in $netlist"
}
if {[llength $plain_sequential] > 0} {
    fail "[llength $plain_sequential] flops or latches without scan, for example [join [lrange $plain_sequential 0 4] ", "]"
}

# Flop cell list
set channel [open $work/flop_cells.txt w]
foreach cell [lsort [array names cell_count]] {
    if {[info exists sequential($cell)] && ![info exists clock_gate($cell)]} {
        puts $channel $cell
    }
}
close $channel

# CHAINS
foreach port {scan_in scan_out} {
    if {![info exists bus($port)]} {
        fail "no $port bus in $netlist"
    }
}
set chain_count [llength [bus_bits scan_out]]
if {[llength [bus_bits scan_in]] != $chain_count} {
    fail "scan_in and scan_out differ in width"
}
set channel [open $work/chains.txt w]
set table [open $work/chains.mem w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    # Walk back from scan_out
    set members {}
    set parity 0
    lassign [trace_source "scan_out\[$chain\]" 0] kind name inverted
    while {$kind eq "flop"} {
        if {[info exists chain_of($name)]} {
            if {$chain_of($name) == $chain} {
                fail "chain $chain loops at $name"
            }
            fail "$name is on chains $chain_of($name) and $chain"
        }
        set chain_of($name) $chain
        lappend members $name
        set parity [expr {$parity ^ $inverted}]
        set last $name
        lassign [trace_source [pin_net $name SCD] 0] kind name inverted
    }
    set parity [expr {$parity ^ $inverted}]
    if {[llength $members] == 0} {
        fail "scan_out\[$chain\] is driven by $kind $name, not by a scan flop"
    }
    if {$kind ne "port" || $name ne "scan_in\[$chain\]"} {
        fail "chain $chain: SCD of $last is driven by $kind $name, not by scan_in\[$chain\]"
    }
    set members [lreverse $members]

    # Clock of the chain
    set clocks {}
    foreach member $members {
        set cell $cell_type($member)
        if {![info exists flop_clock($cell)] || ![regexp {^(!?)(\w+)$} $flop_clock($cell) -> falling clock_pin]} {
            fail "$member ($cell) has no single clock pin in the Liberty"
        }
        lassign [trace_source [pin_net $member $clock_pin] 1] kind name inverted
        set inverted [expr {$inverted ^ ($falling eq "!")}]
        if {$kind ne "port" || $inverted} {
            fail "clock of $member comes from [expr {$inverted ? "an inverted " : ""}]$kind $name"
        }
        dict incr clocks $name
    }
    if {[dict size $clocks] != 1} {
        fail "chain $chain mixes clocks: $clocks"
    }
    set clock [dict keys $clocks]
    set expected [expr {$chain == $chain_count - 1 ? "afe_clk" : "core_clk"}]
    if {$clock ne $expected} {
        fail "chain $chain is on $clock, the interface puts it on $expected"
    }

    # Chain files
    puts "chain $chain: [llength $members] flops on $clock[expr {$parity ? ", inverting" : ""}]"
    puts $channel "chain $chain $clock [llength $members] $parity"
    set index 0
    foreach member $members {
        puts $channel "  $index $member"
        incr index
    }
    puts $table [format "%08x %08x %08x" [llength $members] $parity [expr {$clock eq "afe_clk"}]]
}
close $channel
close $table

# Unchained scan flops
set unchained {}
foreach flop $scan_flops {
    if {![info exists chain_of($flop)]} {
        lappend unchained $flop
    }
}
if {[llength $unchained] > 0} {
    fail "[llength $unchained] of [llength $scan_flops] scan flops are on no chain, for example [join [lrange $unchained 0 4] ", "]"
}
puts "TRACE PASS [llength $scan_flops] scan flops on $chain_count chains"

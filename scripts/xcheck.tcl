lassign $argv netlist cell_models work
set macro_models [lrange $argv 3 end]

proc fail {message} {
    puts "CELLS FAIL $message"
    exit 1
}

foreach file [concat [list $netlist $cell_models] $macro_models] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# NETLIST
# Cell types in the netlist
set channel [open $netlist]
set text [read $channel]
close $channel
regsub -all {/\*.*?\*/} $text " " text
regsub -all {//[^\n]*} $text " " text
set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri}
set modules 0
set instances 0
foreach statement [split $text ";"] {
    if {![regexp {^\s*(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $statement -> cell name]} {
        continue
    }
    if {$cell eq "module"} {
        incr modules
        continue
    }
    if {$cell in $keywords} {
        continue
    }
    incr instances
    incr cell_count($cell)
}
unset text
if {$modules != 1} {
    fail "$netlist holds $modules modules, the check takes one flat module"
}
if {$instances == 0} {
    fail "no cell instances in $netlist"
}

# MODELS
proc module_bodies {file} {
    set channel [open $file]
    set bodies {}
    set name ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+([^\s(;]+)} $line -> name]} {
            dict set bodies $name ""
        } elseif {[regexp {^\s*endmodule} $line]} {
            set name ""
        } elseif {$name ne ""} {
            dict append bodies $name "$line\n"
        }
    }
    close $channel
    return $bodies
}

set cell_bodies [module_bodies $cell_models]
if {[dict size $cell_bodies] == 0} {
    fail "no modules in $cell_models"
}
foreach file $macro_models {
    foreach name [dict keys [module_bodies $file]] {
        set macro_file($name) $file
    }
}

# CELL CHECK
# Every cell type needs a model, since the kit's models include the fill, decap and antenna
# cells.
set macros {}
set flops 0
foreach cell [lsort [array names cell_count]] {
    if {[dict exists $cell_bodies $cell]} {
        set body [dict get $cell_bodies $cell]
        if {[regexp {\mihp_dff} $body]} {
            if {![regexp {buf\s*#\(0\.01\)\s*\(Q} $body]} {
                fail "no Q delay in the model of $cell"
            }
            incr flops $cell_count($cell)
        }
    } elseif {[info exists macro_file($cell)]} {
        lappend macros $cell
    } else {
        fail "no simulation model for $cell ($cell_count($cell) instances)"
    }
}
if {$flops == 0} {
    fail "no flops in $netlist"
}

# Macro model list
set channel [open $work/macro_cells.txt w]
foreach cell $macros {
    puts $channel $macro_file($cell)
}
close $channel

puts "CELLS PASS $instances instances of [array size cell_count] cell types, $flops flops and [llength $macros] macro types"

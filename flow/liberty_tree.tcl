# Clock-tree arcs of a hardened level's Liberty view, read back as tables by transition

# Returns a dict: clock pin, then min or max, then rise or fall, then {transitions values} in ps.
proc read_tree_arcs {path} {
    set file [open $path]
    set text [read $file]
    close $file

    set arcs [dict create]
    set pin ""
    set kind ""
    set edge ""
    set index {}
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
            set kind ""
        } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set kind ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> kind]} {
        } elseif {$kind ne "" && [regexp {^\s*cell_(rise|fall)\(([^)]*)\)\s*\{} $line -> edge template]} {
            set index [expr {$template eq "scalar" ? {0} : {}}]
        } elseif {$kind ne "" && $edge ne "" && [regexp {^\s*index_1\s*\("([^"]*)"\)} $line -> values]} {
            set index [lmap value [split $values ,] { string trim $value }]
        } elseif {$kind ne "" && $edge ne "" && [regexp {^\s*values\s*\("([^"]*)"\)} $line -> values]} {
            set values [lmap value [split $values ,] { string trim $value }]
            if {![llength $index] || [llength $index] != [llength $values]} {
                error "$path: the $kind clock-tree arc of $pin has [llength $values] values for [llength $index] transitions"
            }
            if {$pin eq ""} {
                error "$path: a clock-tree arc outside a pin"
            }
            dict set arcs $pin $kind $edge [list $index $values]
            set edge ""
        }
    }
    return $arcs
}

# A table's value at one transition, linear between its points and beyond its ends
proc tree_arc_at {table transition} {
    lassign $table index values
    if {[llength $index] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i <= $last} {incr i} {
        if {$transition <= [lindex $index [expr {$i + 1}]] || $i == $last} {
            set low [lindex $index $i]
            set high [lindex $index [expr {$i + 1}]]
            set low_value [lindex $values $i]
            set high_value [lindex $values [expr {$i + 1}]]
            return [expr {$low_value + ($transition - $low) / double($high - $low) * ($high_value - $low_value)}]
        }
    }
}

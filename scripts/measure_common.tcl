# Flow settings, figures files and tool sessions of the measurement scripts

set measure_root [file dirname [file dirname [file normalize [info script]]]]

# Sets ::env from the settings of the named stage groups, as the Makefile hands
# them to the flow's stages, the level's own ones winning.
proc measure_settings {level groups} {
    set rules "settings:\n\t@printf '%s\\n' \"\$(call stage_env,$level,$groups)\"\n"
    set text [exec make --no-print-directory -s -C $::measure_root -f Makefile -f - settings << $rules 2>@ stderr]
    set found 0
    foreach {-> name value} [regexp -all -inline {(\w+)='([^']*)'} $text] {
        set ::env($name) $value
        incr found
    }
    if {!$found} {
        error "the Makefile gives $level no settings"
    }
}

proc measure_require {args} {
    foreach path $args {
        if {![file isfile $path]} {
            error "there is no file $path"
        }
    }
}

# Figures files hold one "key value" line each.
proc measure_read_figures {path} {
    set figures [dict create]
    set file [open $path]
    foreach line [split [read $file] \n] {
        if {[string trim $line] eq ""} {
            continue
        }
        if {[llength $line] != 2} {
            close $file
            error "$path: can't read the line '$line'"
        }
        dict set figures {*}$line
    }
    close $file
    return $figures
}

proc measure_write_figures {path figures} {
    file mkdir [file dirname $path]
    set file [open $path w]
    dict for {key value} $figures {
        puts $file "$key $value"
    }
    close $file
}

# Runs one session of command for each job side by side, each told its job in the
# environment variable, and passes on the lines that start with tag. Returns the
# worst exit status and the figures of all sessions. A session that leaves no
# figures can't have measured, whatever its status.
proc measure_sessions {tag command variable jobs} {
    set runs {}
    foreach {label job log fragment} $jobs {
        file mkdir [file dirname $log] [file dirname $fragment]
        file delete -force $fragment
        set ::env($variable) $job
        lappend runs $label [open "|$command >& $log" w] $log $fragment
    }
    unset ::env($variable)

    set status 0
    set figures [dict create]
    foreach {label channel log fragment} $runs {
        set code 0
        if {[catch {close $channel} message options]} {
            set code 2
            lassign [dict get $options -errorcode] kind pid child_code
            if {$kind eq "CHILDSTATUS"} {
                set code $child_code
            }
        }
        set told 0
        set file [open $log]
        foreach line [split [read $file] \n] {
            if {[string match "$tag: *" $line]} {
                puts $line
                incr told [string match "$tag: FAIL *" $line]
            }
        }
        close $file
        if {[file isfile $fragment]} {
            set figures [dict merge $figures [measure_read_figures $fragment]]
            file delete $fragment
        } else {
            if {!$told} {
                puts "$tag: FAIL the $label session stopped with status $code, see $log"
            }
            set code 2
        }
        set status [expr {max($status, $code)}]
    }
    return [list $status $figures]
}

# Drivers of loaded nets that carry no parasitics. Drivers of unread nets (spare
# SRAM bits, unread address bits) need none.
proc measure_unannotated_loads {} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
        error "can't read the parasitic annotation report"
    }
    set missing {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [[sta::top_instance] find_pin $name]
        }
        if {$driver eq "NULL"} {
            error "can't find the unannotated driver $name"
        }
        set pins [$driver connected_pin_iterator]
        while {[$pins has_next]} {
            if {[[$pins next] is_load]} {
                lappend missing $name
                break
            }
        }
        $pins finish
    }
    return $missing
}

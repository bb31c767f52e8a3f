# Strip lane-clock registers balanced to the partition's mean, on the routed database
#
# Review R10 holds every strip register of a lane clock within 15 ps of the
# partition's mean register arrival at every corner. The tree stages balance at the
# slow corner on placement parasitics, and in quad-11 the strip then lay 15.8 to
# 33.6 ps from the partition at SS and 8.2 to 28.4 ps at FF: its path carries some
# 30 ps of M7 trunk wire, which does not scale with the corner, while the
# partition's is nearly all cells. Here each corner is measured on the extracted
# parasitics in a session of its own (balance_corner.tcl), balance_plan.py picks
# pads (BALANCE_PAD_BUFFER at a branch's clock input) and sizes for the branches and
# both root buffers that bring the worst corner nearest the mean, and this
# session makes those edits, repairs any hold that they break, and routes the
# changed nets. The partition's root buffer changes size only where that gains
# over BALANCE_PARTITION_GAIN: in the first run of this stage a smaller one moved
# lane 3's partition 5 ps later for a 0.3 ps gain, which widened the lane clock's
# skew across the hierarchy to 100.8 ps against the SRAM's early clock.
source flow/clock_branches.tcl
source flow/balance_apply.tcl
set base [file rootname $::env(OUTPUT)]

# Measurement, one corner a session, on one thread each. Each round measures
# with the plans of the rounds before it applied, so that the next plan sees
# what the edits did together (a lighter parent net, a sharper edge), which the
# one-cell trials of a single round miss. The last measurement checks the plans.
proc measure {name plans} {
    set script [open $name.sh w]
    puts $script "status=0"
    foreach corner {slow typical fast} {
        puts $script "BALANCE_APPLY='$plans' BALANCE_CORNER=$corner BALANCE_TABLE=$name.$corner.tsv\
            openroad -no_init -no_splash -exit -threads 1 flow/balance_corner.tcl > $name.$corner.log 2>&1 &"
        puts $script "pid_$corner=\$!"
    }
    foreach corner {slow typical fast} {
        puts $script "wait \$pid_$corner || { echo \"$corner session failed\"; status=1; }"
    }
    puts $script "exit \$status"
    close $script
    if {[catch {exec bash $name.sh} message]} {
        error "balance.tcl: the measurement failed: $message (logs $name.*.log)"
    }
    foreach corner {slow typical fast} {
        set file [open $name.$corner.log]
        foreach line [split [read $file] \n] {
            if {[string match balance_corner.tcl:* $line]} {
                puts $line
            }
        }
        close $file
    }
}

set plans {}
for {set round 1} {$round <= $::env(BALANCE_ROUNDS) + 1} {incr round} {
    set name $base.round$round
    measure $name $plans
    set command [list python3 flow/balance_plan.py --aim $::env(BALANCE_AIM) --limit $::env(BALANCE_LIMIT) \
        --pads $::env(BALANCE_PADS) --partition-masters {*}$::env(BALANCE_PARTITION_MASTERS) \
        --partition-gain $::env(BALANCE_PARTITION_GAIN) --plan $name.plan]
    foreach corner {slow typical fast} {
        lappend command $corner=$name.$corner.tsv
    }
    puts [exec {*}$command]
    if {$round <= $::env(BALANCE_ROUNDS)} {
        lappend plans $name.plan
    }
}

# Hold against the whole lane clock's mean
# The quad's port delays count from the mean arrival at its own registers of each
# clock, which for a lane clock are the strip's alone. Across the hierarchy the
# partition's registers, over four fifths of the clock's, join that mean, and at
# FF the strip arrived 7 to 9 ps after the whole clock's mean (quad-13), so flat
# timing read the lane-clock inputs' hold that much thinner than the quad did
# (+0.0 ps on scan_in[33]). Hold repair here therefore starts those inputs
# earlier by the strip's lead over the partition's mean, at its largest over the
# corners of the checking round.
set checking $base.round[expr {$::env(BALANCE_ROUNDS) + 1}]
set leads [dict create]
foreach corner {slow typical fast} {
    set file [open $checking.$corner.means]
    foreach line [split [string trim [read $file]] \n] {
        if {![regexp {^(\S+)\t(\d+)\t([-0-9.]+)\t([-0-9.]+)$} $line -> clock strip_count strip_mean partition_mean]} {
            error "balance.tcl: unparsed line in $checking.$corner.means: $line"
        }
        set lead [expr {max(0.0, $strip_mean - $partition_mean)}]
        if {![dict exists $leads $clock] || $lead > [dict get $leads $clock]} {
            dict set leads $clock $lead
        }
        puts [format "balance.tcl: %s %s strip mean %.1f ps, partition mean %.1f ps" \
            $corner $clock $strip_mean $partition_mean]
    }
    close $file
}

# Edits
source flow/load.tcl
source flow/eco_route.tcl
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_dont_use $::env(PLACE_DONT_USE)
foreach corner {slow fast} {
    read_spef -corner $corner [file rootname $::env(INPUT)].spef
}
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min

eco_start

foreach plan $plans {
    apply_plan $plan $::env(BALANCE_PAD_BUFFER)
}

# The pads join the schedule's buffers, which timing repair keeps. global_connect
# skips a cell marked so, which is why the new buffers get their supplies first.
global_connect
foreach inst [$block getInsts] {
    if {[string match balance_pad_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Every input on a lane clock has -min 0 in the SDC, against the reference register
# that at_mean_arrival chose in the strip.
set lane_inputs [dict create]
dict for {pin keys} $::clock_arrival::referenced {
    foreach key [dict keys $keys] {
        set clock [get_name [string range $key 0 [expr {[string last , $key] - 1}]]]
        if {[dict exists $leads $clock]} {
            dict lappend lane_inputs $clock [get_full_name $pin]
        }
    }
}
foreach root [partition_roots] {
    if {![dict exists $leads [lindex $root 2]]} {
        error "balance.tcl: the checking round gave no means for [lindex $root 2]"
    }
}
dict for {clock lead} $leads {
    set references [array names ::clock_arrival::chosen $clock,*]
    if {[llength $references] != 1 || ![dict exists $lane_inputs $clock]} {
        error "balance.tcl: $clock has [llength $references] reference registers and no port delay to move"
    }
    set ports [get_ports [dict get $lane_inputs $clock]]
    set_input_delay -clock $clock -reference_pin $::clock_arrival::chosen([lindex $references 0]) \
        -min [format %.2f [expr {-$lead}]] $ports
    puts [format "balance.tcl: %d inputs of %s start %.1f ps earlier for hold repair" [llength $ports] $clock $lead]
}

# Pads move registers against their neighbours in the strip, so hold between
# branches is repaired; setup repair acts only where the edits broke it.
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -hold -setup_margin $::env(BALANCE_SETUP_MARGIN) -hold_margin $::env(BALANCE_HOLD_MARGIN) \
    -repair_tns $::env(REPAIR_TNS_PERCENT) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) \
    -max_utilization $::env(REPAIR_MAX_UTILIZATION)

set changed [eco_legalize]
puts "balance.tcl: [dict size $changed] cells new, resized or moved"
eco_route $changed $::env(BALANCE_NEIGHBOUR_REACH)
report_worst_slack -max
report_worst_slack -min

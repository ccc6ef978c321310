proc quit {text} {
    global target
    puts "$target: $text"
    exit 1
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# a log and the exit status that its run left beside it
proc read_log {log} {
    if {![file readable $log] || ![file readable $log.status]} {
        quit "no log or exit status at $log"
    }
    set status [string trim [read_file $log.status]]
    if {![string is integer -strict $status]} {
        quit "exit status '$status' in $log.status"
    }
    return [list $status [split [read_file $log] \n]]
}

# the groups of the one line that matches
proc one_line {lines pattern log} {
    set found [lsearch -all -inline -regexp $lines $pattern]
    if {[llength $found] != 1} {
        quit "[llength $found] lines match '$pattern' in $log"
    }
    return [lrange [regexp -inline $pattern [lindex $found 0]] 1 end]
}

proc failures {lines} {
    return [lsearch -all -inline -regexp $lines {^FAIL }]
}

proc show_failures {lines log} {
    foreach line [lrange [failures $lines] 0 4] {
        puts $line
    }
    quit "failed, see $log"
}

proc passed {status lines} {
    return [expr {$status == 0 && "BENCH PASS" in $lines && [llength [failures $lines]] == 0}]
}

proc bench_failed {status lines} {
    return [expr {$status != 0 && [llength [lsearch -regexp $lines {^BENCH FAIL \(\d+\)$}]] == 1}]
}

# distinct cases of a loop that failed with one message
proc failed_cases {lines loop says} {
    set cases {}
    foreach line $lines {
        if {[regexp "^FAIL ($loop\\\[\[^\]\]*\\\]) at \[0-9.\]+ ns: $says" $line -> name]} {
            dict set cases $name 1
        }
    }
    return [dict size $cases]
}

proc regexp_quote {text} {
    return [regsub -all {[][+*?()|{}^$.\\]} $text {\\&}]
}

# a skew run's reset figures by setting
proc skew_settings {lines log} {
    set settings {}
    foreach line $lines {
        if {[regexp {^check skew (.+): (\d+) resets, (\d+) inside the crossing, (\d+) cut short after it, (\d+) with a skewed capture, (\d+) failing$} \
                $line -> setting resets strict cut skewed failing]} {
            set name [regexp_quote $setting]
            lassign [one_line $lines "^check skew $name reset bound: (\\d+) pclk cycles from the first read of CORE_READY 1 to the first read of BUSY 0 \\((\\d+) to the first pclk edge with BUSY 0\\), (\\d+) resets in the crossing\$" $log] \
                after_ready ready_edge
            dict set settings $setting [dict create resets $resets strict $strict skewed $skewed failing $failing \
                after_ready $after_ready ready_edge $ready_edge]
        }
    }
    if {[dict size $settings] == 0} {
        quit "no skew check lines in $log"
    }
    return $settings
}

# its resets placed by the rise of core_ready, by setting
proc ready_sweeps {lines log} {
    set sweeps {}
    foreach line $lines {
        if {[regexp {^check skew (.+) ready sweep: (\d+) resets, core_ready rising every (\d+) ps over two pclk cycles, (\d+) failing$} \
                $line -> setting resets step failing]} {
            set name [regexp_quote $setting]
            lassign [one_line $lines "^check skew $name ready sweep bound: (\\d+) pclk cycles from the first read of CORE_READY 1 to the first read of BUSY 0 \\((\\d+) to the first pclk edge with BUSY 0\\)\$" $log] \
                after_ready ready_edge
            dict set sweeps $setting [dict create resets $resets failing $failing after_ready $after_ready ready_edge $ready_edge]
        }
    }
    if {[dict size $sweeps] != 1} {
        quit "[dict size $sweeps] ready sweep lines in $log"
    }
    return $sweeps
}

# its longest time to BUSY 0 by setting, read back to back and at the
# first pclk edge with busy low
proc skew_bounds {lines log} {
    set bounds {}
    foreach line $lines {
        if {[regexp {^check skew (.+) bound: flip (\d+), instrument write (\d+), permission write (\d+), phase write (\d+) pclk cycles from the accept to the first read of BUSY 0, (\d+) commands$} \
                $line -> setting flip instrument permission phase commands]} {
            set name [regexp_quote $setting]
            lassign [one_line $lines "^check skew $name first edge: flip (\\d+), instrument write (\\d+), permission write (\\d+), phase write (\\d+) pclk cycles from the accept to the first pclk edge with BUSY 0, (\\d+) phases, (\\d+) commands in the fine pass\$" $log] \
                flip_edge instrument_edge permission_edge phase_edge phases fine
            lassign [one_line $lines "^check skew $name longest: (flip|instrument write|permission write|phase write) accepted (\\d+) ps ahead of a slot edge and acknowledged (\\d+) ps after the accept, (\\d+) pclk cycles to the first read of BUSY 0 and (\\d+) to the first pclk edge with BUSY 0\$" $log] \
                kind lead release longest longest_edge
            if {$longest != [tcl::mathfunc::max $flip $instrument $permission $phase]} {
                quit "$setting: the longest command gives $longest pclk cycles against the bound line's in $log"
            }
            if {$fine == 0} {
                quit "$setting: no command in the fine pass in $log"
            }
            dict set bounds $setting [dict create commands $commands after_accept $longest accept_edge $longest_edge \
                kind $kind most_edges [tcl::mathfunc::max $flip_edge $instrument_edge $permission_edge $phase_edge]]
        }
    }
    if {[dict size $bounds] != 1} {
        quit "[dict size $bounds] bound check lines in $log"
    }
    return $bounds
}

proc skew_bit {setting} {
    return [lindex [split $setting] 0]
}

# the worse of two reset bounds, the read first and then the pclk edge
proc worst_ready {worst setting figures} {
    if {[dict get $figures after_ready] > [dict get $worst after_ready] ||
        [dict get $figures after_ready] == [dict get $worst after_ready] &&
        [dict get $figures ready_edge] > [dict get $worst ready_edge]} {
        return [dict create after_ready [dict get $figures after_ready] ready_edge [dict get $figures ready_edge] setting $setting]
    }
    return $worst
}

# one bit late, or several, each named with its delay
proc several_late {setting} {
    return [expr {[string first " and " $setting] >= 0}]
}

# the delays of a setting, by bit
proc setting_delays {setting} {
    set delays {}
    foreach part [split [string map {" and " "\n"} $setting] \n] {
        if {![regexp {^([a-z_]+) \+([0-9.]+) ns$} $part -> bit delay] ||
            $bit ni {command_request command_hold command_ack core_ready core_version}} {
            quit "setting '$setting' has a part '$part' that is not a synchronized bit with its delay"
        }
        dict set delays $bit $delay
    }
    return $delays
}

lassign $argv mode target copy
set logs [lrange $argv 3 end]
if {[llength $logs] == 0} {
    puts "usage: tclsh summary.tcl reset|reset-fails|waiting-held|skew|skew-fails TARGET COPY LOG ..."
    exit 2
}

switch -- $mode {
    reset {
        set log [lindex $logs 0]
        lassign [read_log $log] status lines
        if {![passed $status $lines]} {
            show_failures $lines $log
        }
        lassign [one_line $lines {^check apb_alone: (\d+) points, flip carried out at (\d+), dropped at (\d+)$} $log] apb_points carried dropped
        lassign [one_line $lines {^check core_alone: (\d+) points, inside the crossing at (\d+), cut short after it at (\d+)$} $log] core_points strict cut
        lassign [one_line $lines {^check apb_in_clear: (\d+) points$} $log] clear_points
        lassign [one_line $lines {^check both_together: (\d+) points$} $log] together_points
        if {$strict == 0} {
            quit "no core reset fell inside the crossing, so the strict check never ran"
        }
        puts "$target: pass on $copy, apb_alone $apb_points points (flip carried out at $carried, dropped at $dropped),\
              core_alone $core_points points ($strict inside the crossing, $cut cut short after it),\
              apb_in_clear $clear_points points, both_together $together_points points"
    }
    reset-fails {
        set log [lindex $logs 0]
        lassign [read_log $log] status lines
        if {$status == 0} {
            quit "the APB reset test passed with command_waiting unreset"
        }
        if {![bench_failed $status $lines]} {
            quit "the test ended without its verdict, see $log"
        }
        set says {BUSY reads 1 in the first transfer after the APB reset, during the clear$}
        set in_clear [failed_cases $lines apb_in_clear $says]
        set together [failed_cases $lines both_together $says]
        set alone [failed_cases $lines apb_alone .*]
        lassign [one_line $lines {^check apb_in_clear: (\d+) points$} $log] points
        if {$in_clear == 0 || $together == 0} {
            quit "the test failed, but not with BUSY reading 1 after an APB reset in the clear ($in_clear and $together points), see $log"
        }
        if {$alone != 0} {
            quit "the test failed at $alone points where the APB reset comes alone, see $log"
        }
        puts "$target: command_waiting without its reset caught on $copy at $in_clear of $points points with the APB reset\
              in the clear and $together with both resets together, and at none with the APB reset alone"
    }
    waiting-held {
        set log [lindex $logs 0]
        lassign [read_log $log] status lines
        if {$status == 0} {
            quit "the test passed with command_waiting held at 0"
        }
        if {![bench_failed $status $lines]} {
            quit "the test ended without its verdict, see $log"
        }
        set caught [failed_cases $lines core_alone {BUSY reads 0 with CORE_READY 0 after a core reset inside the crossing$}]
        lassign [one_line $lines {^check core_alone: (\d+) points, inside the crossing at (\d+), cut short after it at (\d+)$} $log] points strict cut
        if {$caught == 0} {
            quit "the test failed, but not on the strict check of core_alone, see $log"
        }
        set others [expr {[llength [failures $lines]] - [llength [lsearch -all -regexp $lines {^FAIL core_alone\[\d+\] at [0-9.]+ ns: BUSY reads 0 with CORE_READY 0 after a core reset inside the crossing$}]]}]
        puts "$target: command_waiting held at 0 caught on $copy by the strict check at $caught of $points core_alone\
              points ($strict inside the crossing), with $others other failed checks"
    }
    skew {
        set resets 0
        set commands 0
        set bits {}
        set delays {}
        set alone 0
        set together 0
        set request_most 0
        set others_most 0
        set accept [dict create after_accept -1 accept_edge -1]
        set ready [dict create after_ready -1 ready_edge -1]
        foreach log $logs {
            lassign [read_log $log] status lines
            if {![passed $status $lines]} {
                show_failures $lines $log
            }
            set settings [skew_settings $lines $log]
            set sweeps [ready_sweeps $lines $log]
            set bounds [skew_bounds $lines $log]
            set last [lindex [dict keys $settings] end]
            if {[dict keys $sweeps] ne [list $last] || [dict keys $bounds] ne [list $last]} {
                quit "the ready sweep and the bound in $log are not for its last setting, $last"
            }
            dict for {setting figures} $settings {
                if {[dict get $figures failing] != 0} {
                    quit "$setting: failing resets in $log without a failed check"
                }
                if {$setting ne "none" && [dict get $figures skewed] == 0} {
                    quit "$setting: no reset put the late bit across a capture edge"
                }
                if {$setting eq "none"} {
                    set alone 1
                } elseif {[several_late $setting]} {
                    incr together
                    dict for {bit delay} [setting_delays $setting] {
                        if {$bit eq "command_request"} {
                            set request_most [expr {max($request_most, $delay)}]
                        } else {
                            set others_most [expr {max($others_most, $delay)}]
                        }
                    }
                } else {
                    setting_delays $setting
                    if {[skew_bit $setting] ni $bits} {
                        lappend bits [skew_bit $setting]
                    }
                    if {[string trimleft [lindex $setting 1] +] ni $delays} {
                        lappend delays [string trimleft [lindex $setting 1] +]
                    }
                }
                incr resets [dict get $figures resets]
                set ready [worst_ready $ready $setting $figures]
            }
            dict for {setting figures} $sweeps {
                if {[dict get $figures failing] != 0} {
                    quit "$setting: failing resets in the ready sweep of $log without a failed check"
                }
                incr resets [dict get $figures resets]
                set ready [worst_ready $ready $setting $figures]
            }
            dict for {setting figures} $bounds {
                incr commands [dict get $figures commands]
                if {[dict get $figures after_accept] > [dict get $accept after_accept] ||
                    [dict get $figures after_accept] == [dict get $accept after_accept] &&
                    [dict get $figures accept_edge] > [dict get $accept accept_edge]} {
                    set accept [dict merge $figures [dict create setting $setting]]
                }
            }
        }
        set late {}
        if {$alone} {
            lappend late "with no bit late"
        }
        if {[llength $bits] > 0} {
            lappend late "with [join $bits {, }] late by [join $delays {, }] ns"
        }
        if {$together > 0} {
            lappend late "with several bits late together in $together [expr {$together == 1 ? "setting" : "settings"}]\
                          (the request by up to $request_most ns, the bits into pclk by up to $others_most ns)"
        }
        puts "$target: pass on $copy, 0 failing among $resets core resets and $commands commands, [join $late {, }];\
              BUSY read 0 at most [dict get $accept after_accept] pclk cycles after the accept\
              ([dict get $accept kind], [dict get $accept setting]; first pclk edge with BUSY 0 at\
              [dict get $accept accept_edge]) and [dict get $ready after_ready] after CORE_READY read 1\
              ([dict get $ready setting]; first pclk edge with BUSY 0 at [dict get $ready ready_edge])"
    }
    skew-fails {
        set parts {}
        set late_ready_failing 0
        foreach log $logs {
            lassign [read_log $log] status lines
            set says {BUSY reads 0 with CORE_READY 0 after a core reset}
            foreach line [failures $lines] {
                if {![regexp "^FAIL (skew|ready)\\\[\[^\]\]*\\\] at \[0-9.\]+ ns: $says" $line]} {
                    quit "unexpected failure in $log: $line"
                }
            }
            set resets 0
            set failing 0
            set by_delay {}
            set bit ""
            dict for {setting figures} [skew_settings $lines $log] {
                set bit [skew_bit $setting]
                incr resets [dict get $figures resets]
                incr failing [dict get $figures failing]
                lappend by_delay "[string trimleft [lindex $setting 1] +] ns [dict get $figures failing]"
            }
            dict for {setting figures} [ready_sweeps $lines $log] {
                incr resets [dict get $figures resets]
                incr failing [dict get $figures failing]
                lappend by_delay "[string trimleft [lindex $setting 1] +] ns by the rise of core_ready [dict get $figures failing]"
            }
            set cases [expr {[failed_cases $lines skew $says] + [failed_cases $lines ready $says]}]
            if {$failing != $cases} {
                quit "$failing failing resets counted in $log against $cases failed cases"
            }
            if {$failing > 0} {
                if {![bench_failed $status $lines]} {
                    quit "failing resets in $log, but the run did not fail"
                }
            } elseif {![passed $status $lines]} {
                quit "$log failed without failing resets"
            }
            if {$bit eq "core_ready"} {
                set late_ready_failing $failing
            }
            lappend parts "$failing of $resets with $bit late ([join $by_delay {, }])"
        }
        if {$late_ready_failing == 0} {
            quit "the skew test with core_ready late passed on $copy"
        }
        puts "$target: fails on $copy as it must, BUSY 0 with CORE_READY 0 after a core reset inside the crossing at\
              [join $parts {, }]"
    }
    default {
        quit "unknown mode $mode"
    }
}

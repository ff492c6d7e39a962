# Exception reasons of written constraints

namespace eval sdc_reasons {
    variable exceptions {set_case_analysis set_disable_timing set_false_path set_max_delay set_min_delay
                         set_multicycle_path set_clock_groups}
    variable records {}
    variable apply 1
}

# Find the comment above each command of a constraints file
# A command is known by the line that ends it, which is the line that the reader reports. A comment that begins
# with "Same" refers to the command above, so that command's comment is kept with it as context.
proc sdc_reasons::comments {path} {
    set reasons {}
    set comment {}
    set previous {}
    set text ""
    set number 0
    set file [open $path]
    foreach line [split [read $file] \n] {
        incr number
        if {$text eq ""} {
            if {[string match "#*" [string trim $line]]} {
                lappend comment [string trim $line]
                continue
            }
            if {[string trim $line] eq ""} {
                set comment {}
                continue
            }
        }
        append text $line \n
        if {[info complete $text]} {
            set context {}
            if {[string match "# Same *" [lindex $comment 0]]} {
                set context $previous
            }
            dict set reasons $number [list $context $comment]
            set previous $comment
            set comment {}
            set text ""
        }
    }
    close $file
    return $reasons
}

# Describe an exception by its sorted words and the names of its objects by option
proc sdc_reasons::describe {arguments} {
    set words {}
    set objects {}
    set option ""
    foreach word $arguments {
        if {[regexp {^_[0-9a-f]+_p_} [lindex $word 0]]} {
            set names {}
            foreach object [concat {*}$word] {
                set kind [sta::object_type $object]
                lappend names [expr {$kind eq "Clock" ? "clock:[sta::get_name $object]"
                                                      : "$kind:[sta::get_full_name $object]"}]
            }
            dict set objects $option [lsort $names]
            set option ""
            continue
        }
        if {$option ne ""} { lappend words $option }
        set option ""
        if {[string match -* $word]} {
            set option $word
        } elseif {[string is double -strict $word]} {
            lappend words [format %.6g $word]
        } else {
            lappend words $word
        }
    }
    if {$option ne ""} { lappend words $option }
    return [list [lsort $words] $objects]
}

# Record every exception command with the line that it ends on
# Each command is wrapped, and passed on to the timer only while apply is set.
proc sdc_reasons::record {} {
    variable exceptions
    foreach command $exceptions {
        rename ::$command ::sdc_reasons::tool_$command
        proc ::$command {args} [string map [list COMMAND $command] {
            set line [sta::sdc_file_line]
            lappend ::sdc_reasons::records [list COMMAND [::sdc_reasons::describe $args] $line]
            if {$::sdc_reasons::apply} { uplevel 1 [linsert $args 0 ::sdc_reasons::tool_COMMAND] }
        }]
    }
}

# Write the constraints that the timer wrote, with the reasons above their exceptions
# The timer splits a command by object and merges commands that differ in one list, so a written exception takes
# the reasons of every command that gives a part of it.
proc sdc_reasons::annotate {written output reasons read_records header} {
    variable exceptions
    variable records
    variable apply 0
    set target [open $output w]
    puts $target $header
    set file [open $written]
    set text ""
    set previous ""
    set matched 0
    foreach line [split [read $file] \n] {
        append text $line \n
        if {![info complete $text]} { continue }
        regexp {^\s*(\S*)} $text -> command
        if {$command in $exceptions} {
            set records {}
            eval $text
            lassign [lindex $records 0 1] words objects
            set sources {}
            set covered {}
            foreach record $read_records {
                lassign $record read_command read_description line
                lassign $read_description read_words read_objects
                if {$read_command ne $command || $read_words ne $words
                    || [lsort [dict keys $read_objects]] ne [lsort [dict keys $objects]]} {
                    continue
                }
                set shared 1
                set found {}
                dict for {option names} $objects {
                    set common {}
                    foreach name $names {
                        if {$name in [dict get $read_objects $option]} { lappend common $name }
                    }
                    if {![llength $common]} { set shared 0 }
                    dict set found $option $common
                }
                if {!$shared} { continue }
                lappend sources $line
                dict for {option names} $found { dict lappend covered $option {*}$names }
            }
            dict for {option names} $objects {
                if {![dict exists $covered $option]
                    || [llength [lsort -unique [dict get $covered $option]]] != [llength $names]} {
                    set sources {}
                }
            }
            if {![llength $sources]} {
                error "no read command gives [string range [string trim $text] 0 200]"
            }
            if {$sources ne $previous} {
                set lines {}
                foreach part {0 1} {
                    foreach source $sources {
                        foreach comment [lindex [dict get $reasons $source] $part] {
                            if {$comment ni $lines} { lappend lines $comment }
                        }
                    }
                }
                puts $target "\n[join $lines \n]"
            }
            set previous $sources
            incr matched
        } elseif {[string trim $text] ne "" && ![string match "#*" [string trim $text]]} {
            set previous ""
        }
        puts -nonewline $target $text
        set text ""
    }
    close $file
    close $target
    return $matched
}

# -----------------------------------------------------------------------------
# scripts/netlist_edit.tcl  flat netlist reading and pin reconnection
# -----------------------------------------------------------------------------

# Cell and instance name, after blank lines, line comments and attributes
set instance_head {^(?:\s|//[^\n]*\n|\(\*[^*]*\*\))*}
append instance_head {([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(}

# A flat structural netlist split at every semicolon, so that joining the
# statements again gives back the file unchanged.
proc netlist_read {path} {
    global statements instance_index instance_head
    set file [open $path]
    set statements [split [read $file] ";"]
    close $file

    array unset instance_index
    set index 0
    foreach statement $statements {
        if {[regexp $instance_head $statement -> cell name]
            && $cell ni {module input output inout wire reg assign supply0 supply1 tri}} {
            set instance_index([plain_name $name]) $index
        }
        incr index
    }
    if {[array size instance_index] == 0} { error "no cell instances in $path" }
}

proc netlist_write {path} {
    global statements
    set file [open $path w]
    puts -nonewline $file [join $statements ";"]
    close $file
}

# Chain files and databases may escape brackets where the netlist does not
proc plain_name {name} {
    string trim [string map {\\ {}} $name]
}

proc instance_cell {name} {
    global statements instance_index instance_head
    regexp $instance_head [lindex $statements $instance_index($name)] -> cell
    return $cell
}

proc instance_pins {name} {
    global statements instance_index
    set pins {}
    foreach {-> pin net} [regexp -all -inline {\.(\w+)\s*\(\s*([^()]*?)\s*\)} \
                               [lindex $statements $instance_index($name)]] {
        dict set pins $pin $net
    }
    return $pins
}

proc reconnect {name pin net} {
    global statements instance_index
    set index     $instance_index($name)
    set statement [lindex $statements $index]
    if {[string match "\\\\*" $net]} { append net " " }
    set replacement ".$pin\([string map {\\ \\\\ & \\&} $net]\)"
    if {![regsub "\\.$pin\\s*\\(\[^()\]*\\)" $statement $replacement statement]} {
        error "instance $name has no pin $pin"
    }
    lset statements $index $statement
}

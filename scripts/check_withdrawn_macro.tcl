# ============================================================================
# check_withdrawn_macro.tcl    No netlist or DEF instances the withdrawn SRAM
# ============================================================================

# Usage: tclsh scripts/check_withdrawn_macro.tcl FILE...
# Each FILE is a Verilog netlist or RTL file (.v, .sv) or a DEF (.def).
# Exits 1 when any file instances the macro, or when a file cannot be read
# or holds neither modules nor components, because then nothing was checked.

set withdrawn fakeram_256x128

if {![llength $argv]} {
    puts "check_withdrawn_macro: FAIL, no netlist or DEF was given to check"
    exit 1
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# Instances in Verilog: the module name, optional parameters, an instance name
# (plain or escaped) and the opening parenthesis of its connections. Most
# files never name the macro, so the slow comment removal runs only on those
# that do.
proc verilog_instances {text macro} {
    if {![regexp {(^|\s)module\s} $text]} {
        return -code error "no module"
    }
    if {[string first $macro $text] < 0} {
        return {}
    }
    regsub -all {/\*.*?\*/} $text { } text
    regsub -all {//[^\n]*} $text { } text
    set pattern "(?:^|\[\\s;\])${macro}\\s+(?:#\\s*\\(\[^;\]*?\\)\\s*)?(\\\\\\S+|\[A-Za-z_\]\[\\w\$\]*)\\s*(?:\\\[\[^\\\]\]*\\\]\\s*)?\\("
    set found {}
    foreach {match name} [regexp -all -inline -- $pattern $text] {
        lappend found [string trim $name]
    }
    return $found
}

# Components in DEF: statements "- NAME MODEL ... ;" between COMPONENTS and
# END COMPONENTS, which may run over several lines
proc def_instances {text macro} {
    set text "\n$text"
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < $start} {
        return -code error "no COMPONENTS section"
    }
    set section [string range $text [string first ";" $text $start]+1 $end]
    set found {}
    foreach statement [split $section ";"] {
        set words [regexp -all -inline {\S+} $statement]
        if {[lindex $words 0] eq "-" && [lindex $words 2] eq $macro} {
            lappend found [lindex $words 1]
        }
    }
    return $found
}

set failures 0
foreach path $argv {
    if {[catch {read_text $path} text]} {
        puts "check_withdrawn_macro: FAIL, cannot read $path"
        incr failures
        continue
    }
    switch -glob -- [string tolower $path] {
        *.def   { set kind def }
        *.v     -
        *.sv    { set kind verilog }
        default {
            puts "check_withdrawn_macro: FAIL, $path is neither Verilog nor DEF"
            incr failures
            continue
        }
    }
    if {[catch {${kind}_instances $text $withdrawn} found]} {
        puts "check_withdrawn_macro: FAIL, $path holds $found to search"
        incr failures
        continue
    }
    if {[llength $found]} {
        puts "check_withdrawn_macro: FAIL, $path instances $withdrawn: [join [lrange $found 0 4] {, }]"
        incr failures
    }
}

if {$failures} {
    exit 1
}
puts "check_withdrawn_macro: PASS, $withdrawn is instanced in none of [llength $argv] files"

# ---------------------------------------------------------------------------
# drop_model_arc.tcl : deliberate test bug, drops arcs from the SS model
# ---------------------------------------------------------------------------
# deliberate test bug: a copy of the hand-off views loses every timing arc
# of link_in_data[17] in the SS model, and the model check must report the
# port. Usage: tclsh tests/cases/drop_model_arc.tcl VIEW_DIR COPY_DIR [TOP]
lassign $argv view_dir copy_dir top
if {[llength $argv] ni {2 3}} {
    error "usage: tclsh drop_model_arc.tcl VIEW_DIR COPY_DIR \[TOP\]"
}
if {$top eq ""} {
    set top pge
}

# The views are damaged in place when both folders are one.
if {[file normalize $copy_dir] ne [file normalize $view_dir]} {
    file mkdir $copy_dir
    foreach name [list ${top}_ss.lib ${top}_ff.lib ${top}_func.sdc] {
        file copy -force $view_dir/$name $copy_dir/$name
    }
}

# Timing groups of the pin, counted by braces
set path $copy_dir/${top}_ss.lib
set handle [open $path]
set lines [split [read $handle] \n]
close $handle

set kept    {}
set in_pin  0
set depth   0
set skip    0
set dropped 0
foreach line $lines {
    set opens  [regexp -all {\{} $line]
    set closes [regexp -all {\}} $line]
    if {!$in_pin && [string match {*pin("link_in_data\[17\]")*} $line]} {
        set in_pin 1
        set depth 0
    }
    if {$in_pin && !$skip && $depth == 1 && [regexp {^\s*timing\(\)\s*\{} $line]} {
        set skip 1
        set skip_depth $depth
        incr dropped
    }
    if {$in_pin} {
        incr depth [expr {$opens - $closes}]
    }
    if {$skip} {
        if {$depth == $skip_depth} {
            set skip 0
        }
        continue
    }
    if {$in_pin && $depth == 0 && $closes} {
        set in_pin 0
    }
    lappend kept $line
}
if {!$dropped} {
    error "no timing group of link_in_data\[17\] in $path"
}

set handle [open $path w]
puts -nonewline $handle [join $kept \n]
close $handle
puts "dropped $dropped timing groups of link_in_data\[17\] from $path"

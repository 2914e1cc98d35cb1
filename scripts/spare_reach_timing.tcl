# ---------------------------------------------------------------------------
# spare_reach_timing.tcl : spare reach from the change's own added cells
# ---------------------------------------------------------------------------
# openroad -exit scripts/spare_reach_timing.tcl, with PLATFORM_DIR set and
# the SPARE_TIMING_* paths of spare_timing.mk in the environment.
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
set platform $::env(PLATFORM_DIR)
set top      [setting TOP pge]
set release  [setting SPARE_TIMING_RELEASE ../pge-1.3]
set commit   [setting SPARE_TIMING_COMMIT b86c788]
set netlist  [setting SPARE_TIMING_NETLIST ""]
set spef     [setting SPARE_TIMING_SPEF ""]
set added_list [setting SPARE_TIMING_ADDED ""]
set sdc      [setting SPARE_TIMING_SDC ""]
set census   [setting SPARE_TIMING_CENSUS scripts/spare_census.py]
set out_dir  [setting SPARE_TIMING_OUTPUT build/spare_reach_timing]
set report   [setting SPARE_TIMING_REPORT $out_dir/spare_reach_timing.rpt]
set macros   {fakeram_256x64 fakeram_32x46 fakeregfile_64x64}

proc fail {text} {
    puts "FAIL spare reach timing: $text"
    exit 1
}

foreach file [list $netlist $spef $added_list $sdc $census $platform/setRC.tcl] {
    if {$file eq "" || ![file readable $file] || ![file size $file]} {
        fail "cannot read [expr {$file eq "" ? "an input (empty path)" : $file}]"
    }
}
file mkdir $out_dir

# The layout must come from the release's own commit
if {[catch {exec git -C $release rev-parse HEAD} head]} {
    fail "$release is no checkout: $head"
}
if {![string match $commit* $head]} {
    fail "$release is at [string range $head 0 6], not release 1.3's commit $commit"
}

# ===========================================================================
# Spare builds
# ===========================================================================
# Masters of the spare kinds of a cluster
set spare_masters {
    inv_small  INVx1_ASAP7_75t_L
    inv_large  INVx3_ASAP7_75t_L
    buf_small  BUFx2_ASAP7_75t_L
    buf_large  BUFx4f_ASAP7_75t_L
    nand2      NAND2x1_ASAP7_75t_L
    nor2       NOR2x1_ASAP7_75t_L
    aoi22      AOI22x1_ASAP7_75t_L
    oai22      OAI22x1_ASAP7_75t_L
    xor2       XOR2x2_ASAP7_75t_L
    ao22       AO22x1_ASAP7_75t_L
    sdfh       SDFHx1_ASAP7_75t_L
}

# The flow's cluster, where it is set, must use the same masters
if {[info exists ::env(SPARE_CLUSTER)]} {
    foreach entry $::env(SPARE_CLUSTER) {
        lassign [split $entry :] kind master
        if {![dict exists $spare_masters $kind]} {
            fail "SPARE_CLUSTER has a kind $kind that is not timed here"
        }
        if {[dict get $spare_masters $kind] ne $master} {
            fail "SPARE_CLUSTER has $kind as $master, not [dict get $spare_masters $kind]"
        }
    }
}

# The spare levels that a signal crosses from each input of a function to
# its output, as kind.pin, in the builds of spare_census.py. A pin key
# names the output too where the function has two. Where one input feeds
# two branches of a build (A of FA), the row takes the deeper one. The
# kinds inv and buf take the strength of the cell they replace.
set builds {
    INV    {A {inv.A}}
    BUF    {A {buf.A}}
    HB     {A {buf.A}}
    NAND2  {A {nand2.A} B {nand2.B}}
    NOR2   {A {nor2.A} B {nor2.B}}
    AND2   {A {ao22.A1} B {ao22.A2}}
    OR2    {A {nor2.A inv_small.A} B {nor2.B inv_small.A}}
    AND3   {A {ao22.A1 ao22.A1} B {ao22.A2 ao22.A1} C {ao22.A2}}
    OR3    {A {nor2.A nand2.A} B {nor2.B nand2.A} C {inv_small.A nand2.B}}
    AND4   {A {nand2.A nor2.A} B {nand2.B nor2.A} C {nand2.A nor2.B} D {nand2.B nor2.B}}
    OR4    {A {nor2.A nand2.A} B {nor2.B nand2.A} C {nor2.A nand2.B} D {nor2.B nand2.B}}
    AND5   {A {nand2.A nor2.A ao22.A1} B {nand2.B nor2.A ao22.A1} C {nand2.A nor2.B ao22.A1}
            D {nand2.B nor2.B ao22.A1} E {ao22.A2}}
    OR5    {A {nor2.A nand2.A nor2.A inv_small.A} B {nor2.B nand2.A nor2.A inv_small.A}
            C {nor2.A nand2.B nor2.A inv_small.A} D {nor2.B nand2.B nor2.A inv_small.A}
            E {nor2.B inv_small.A}}
    XOR2   {A {xor2.A} B {xor2.B}}
    XNOR2  {A {xor2.A inv_small.A} B {xor2.B inv_small.A}}
    AO21   {A1 {ao22.A1} A2 {ao22.A2} B {ao22.B1}}
    AO22   {A1 {ao22.A1} A2 {ao22.A2} B1 {ao22.B1} B2 {ao22.B2}}
    AOI21  {A1 {aoi22.A1} A2 {aoi22.A2} B {aoi22.B1}}
    AOI22  {A1 {aoi22.A1} A2 {aoi22.A2} B1 {aoi22.B1} B2 {aoi22.B2}}
    OAI21  {A1 {oai22.A1} A2 {oai22.A2} B {oai22.B1}}
    OAI22  {A1 {oai22.A1} A2 {oai22.A2} B1 {oai22.B1} B2 {oai22.B2}}
    OA21   {A1 {oai22.A1 inv_small.A} A2 {oai22.A2 inv_small.A} B {oai22.B1 inv_small.A}}
    OA211  {A1 {oai22.A1 nor2.A} A2 {oai22.A2 nor2.A} B {oai22.B1 nor2.A} C {inv_small.A nor2.B}}
    AO32   {A1 {ao22.A1 ao22.A1} A2 {ao22.A2 ao22.A1} A3 {ao22.A2} B1 {ao22.B1} B2 {ao22.B2}}
    AO33   {A1 {ao22.A1 ao22.A1} A2 {ao22.A2 ao22.A1} A3 {ao22.A2}
            B1 {ao22.A1 ao22.B1} B2 {ao22.A2 ao22.B1} B3 {ao22.B2}}
    AO221  {A1 {aoi22.A1 nand2.A} A2 {aoi22.A2 nand2.A} B1 {aoi22.B1 nand2.A} B2 {aoi22.B2 nand2.A}
            C {inv_small.A nand2.B}}
    AO331  {A1 {ao22.A1 ao22.A1 nor2.A inv_small.A} A2 {ao22.A2 ao22.A1 nor2.A inv_small.A}
            A3 {ao22.A2 nor2.A inv_small.A} B1 {ao22.A1 ao22.B1 nor2.A inv_small.A}
            B2 {ao22.A2 ao22.B1 nor2.A inv_small.A} B3 {ao22.B2 nor2.A inv_small.A}
            C {nor2.B inv_small.A}}
    AO332  {A1 {ao22.A1 ao22.A1 ao22.A1} A2 {ao22.A2 ao22.A1 ao22.A1} A3 {ao22.A2 ao22.A1}
            B1 {ao22.A1 ao22.B1 ao22.A1} B2 {ao22.A2 ao22.B1 ao22.A1} B3 {ao22.B2 ao22.A1}
            C1 {ao22.B1} C2 {ao22.B2}}
    OA33   {A1 {nor2.A aoi22.A1} A2 {nor2.B aoi22.A1} A3 {inv_small.A aoi22.A2}
            B1 {nor2.A aoi22.B1} B2 {nor2.B aoi22.B1} B3 {inv_small.A aoi22.B2}}
    OA331  {A1 {nor2.A ao22.A1 nor2.A} A2 {nor2.B ao22.A1 nor2.A} A3 {inv_small.A ao22.A2 nor2.A}
            B1 {nor2.A ao22.B1 nor2.A} B2 {nor2.B ao22.B1 nor2.A} B3 {inv_small.A ao22.B2 nor2.A}
            C1 {inv_small.A nor2.B}}
    OA332  {A1 {nor2.A ao22.A1 nor2.A} A2 {nor2.B ao22.A1 nor2.A} A3 {inv_small.A ao22.A2 nor2.A}
            B1 {nor2.A ao22.B1 nor2.A} B2 {nor2.B ao22.B1 nor2.A} B3 {inv_small.A ao22.B2 nor2.A}
            C1 {nor2.A nor2.B} C2 {nor2.B nor2.B}}
    FA     {A/CON {xor2.A ao22.B1 inv_small.A} B/CON {xor2.B ao22.B1 inv_small.A}
            CI/CON {ao22.B2 inv_small.A} A/SN {xor2.A xor2.A inv_small.A}
            B/SN {xor2.B xor2.A inv_small.A} CI/SN {xor2.B inv_small.A}}
    SDFH   {}
}

# Every function of the census needs a row here, and no route may use a
# kind more often than the census counts for that function.
set census_kinds {}
set inside 0
set handle [open $census]
foreach line [split [read $handle] \n] {
    if {[string match "FUNCTIONS = \{*" $line]} {
        set inside 1
    } elseif {$inside && [string trim $line] eq "\}"} {
        set inside 0
    } elseif {$inside && [regexp {^\s*"(\w+)":\s*\{(.*)\},?\s*$} $line -> function kinds]} {
        set counts {}
        foreach {- kind count} [regexp -all -inline {"(\w+)":\s*(\d+)} $kinds] {
            dict set counts $kind $count
        }
        dict set census_kinds $function $counts
    }
}
close $handle
if {![dict size $census_kinds]} {
    fail "no FUNCTIONS table read from $census"
}
foreach function [dict keys $census_kinds] {
    if {![dict exists $builds $function]} {
        fail "function $function of $census has no build row"
    }
}
dict for {function routes} $builds {
    if {![dict exists $census_kinds $function]} {
        fail "build row $function is not a function of $census"
    }
    dict for {pin route} $routes {
        set used {}
        foreach level $route {
            set kind [lindex [split $level .] 0]
            if {$kind eq "inv" || $kind eq "buf"} {
                set kind ${kind}_small
            }
            if {![dict exists $spare_masters $kind]} {
                fail "build row $function uses unknown kind $kind"
            }
            dict incr used $kind
        }
        dict for {kind count} $used {
            set allowed 0
            if {[dict exists $census_kinds $function $kind]} {
                set allowed [dict get $census_kinds $function $kind]
            }
            if {$count > $allowed} {
                fail "build row $function, pin $pin, uses $count $kind, the census $allowed"
            }
        }
    }
}

# ===========================================================================
# Release 1.3 layout at SS
# ===========================================================================
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib.gz]
    }
    read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $macros {
    read_lef $platform/lef/$macro.lef
}
read_verilog $netlist
link_design $top

# Propagated clocks and the free scan enable, as the release's final stage
set ::clock_tree_built 1
read_sdc $sdc
foreach port [setting FLOW_FREE_PORTS scan_en] {
    unset_case_analysis [get_ports $port]
}
read_spef $spef

set clock [lindex [get_clocks clk] 0]
if {$clock eq ""} {
    fail "$sdc defines no clock clk"
}
set period [get_property $clock period]
set worst_slack [sta::worst_slack -max]

# ===========================================================================
# Cells the change added
# ===========================================================================
set added {}
set resized 0
set handle [open $added_list]
set number 0
foreach line [split [read $handle] \n] {
    incr number
    if {[string trim $line] eq ""} {
        continue
    }
    set words [split [string trim $line] " "]
    set name [lindex $words 0]
    switch -regexp -matchvar match -- [join [lrange $words 1 end] " "] {
        {^register \S+$}      { set kind register }
        {^port buffer$}       { set kind port }
        {^tie$}               { set kind tie }
        {^cone (\S+)$}        { set kind cone }
        {^repair (\S+)$}      { set kind repair }
        {^tap of \S+$}        { set kind tap }
        default {
            fail "$added_list line $number not understood: $line"
        }
    }
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
        fail "$added_list line $number names $name, which is not one cell of $netlist"
    }
    # Repair may have resized a cone cell since the list was written, so
    # the netlist's master counts.
    set master [get_property $cell ref_name]
    if {$kind in {cone repair} && [lindex $match 1] ne $master} {
        incr resized
    }
    dict set added [get_full_name $cell] [list $kind $master]
}
close $handle
if {![dict size $added]} {
    fail "$added_list names no cell"
}

# Outputs of the added cells and the data pins of added registers
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set through {}
set is_register {}
dict for {name entry} $added {
    set cell [get_cells $name]
    if {[lindex $entry 0] eq "tie"} {
        continue
    }
    set register [dict exists $registers $name]
    dict set is_register $name $register
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
        lappend through $pin
    }
    if {$register} {
        lappend through {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
    }
}

if {![llength $through]} {
    fail "$added_list names no cell with a timing arc"
}

# ===========================================================================
# Deepest cone of the change
# ===========================================================================
# Longest chain of added cells joined by their own nets. A register ends a
# chain or starts one, never passes it on.
set fanin {}
dict for {name register} $is_register {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set target [get_full_name [$load instance]]
            if {[dict exists $is_register $target]} {
                dict lappend fanin $target [list $name [get_full_name $pin]]
            }
        }
    }
}
proc chain_depth {name} {
    global fanin is_register depth
    if {[info exists depth($name)]} {
        return $depth($name)
    }
    set depth($name) 1
    if {[dict exists $fanin $name]} {
        foreach driver [dict get $fanin $name] {
            set from [lindex $driver 0]
            set before [expr {[dict get $is_register $from] ? 1 : [chain_depth $from]}]
            set depth($name) [expr {max($depth($name), $before + 1)}]
        }
    }
    return $depth($name)
}
set deepest_chain 0
dict for {name register} $is_register {
    set deepest_chain [expr {max($deepest_chain, [chain_depth $name])}]
}

# Every chain of that length, as output pins from its start, the data pin
# of a register at its end
proc chains_to {name length} {
    global fanin is_register depth
    set own [expr {[dict get $is_register $name] && $length > 1
        ? [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == D"]
        : [get_pins -of_objects [get_cells $name] -filter "direction == output"]}]
    set own [get_full_name [lindex $own 0]]
    if {$length == 1} {
        return [list [list $own]]
    }
    set found {}
    foreach driver [dict get $fanin $name] {
        set from [lindex $driver 0]
        set before [expr {[dict get $is_register $from] ? 1 : $depth($from)}]
        if {$before == $length - 1} {
            foreach chain [chains_to $from [expr {$length - 1}]] {
                lappend found [concat $chain [list $own]]
            }
        }
    }
    return $found
}
set chains {}
dict for {name register} $is_register {
    if {$depth($name) == $deepest_chain} {
        lappend chains {*}[chains_to $name $deepest_chain]
    }
}

# Candidates: the worst paths of every endpoint behind the added cells,
# and the worst path along each of the longest chains. A search frees the
# paths of the one before, so each is read out at once, as its count of
# added cells, arrival, endpoint and pins.
set paths {}
proc collect {path_ends} {
    global paths added
    foreach path_end $path_ends {
        if {[$path_end is_unconstrained]} {
            continue
        }
        set pins [lreverse [lmap pin [[$path_end path] pins] {get_full_name $pin}]]
        set count 0
        set seen {}
        foreach pin $pins {
            set slash [string last / $pin]
            set instance [expr {$slash < 0 ? $pin : [string range $pin 0 $slash-1]}]
            if {![dict exists $seen $instance] && [dict exists $added $instance]} {
                incr count
            }
            dict set seen $instance 1
        }
        if {$count} {
            set start [lsearch -exact $pins [get_full_name [get_property $path_end startpoint]]]
            lappend paths [list $count [expr {[$path_end data_arrival_time] * 1e12}] \
                [get_full_name [get_property $path_end endpoint]] [lrange $pins $start end]]
        }
    }
}
collect [find_timing_paths -path_delay max -through $through -group_path_count 1000000 \
    -endpoint_path_count 200 -unique_paths_to_endpoint]
foreach chain $chains {
    set arguments {}
    foreach pin [lrange $chain 0 end-1] {
        lappend arguments -through [get_pins $pin]
    }
    set last [get_pins [lindex $chain end]]
    lappend arguments [expr {[get_property $last direction] eq "input" ? "-to" : "-through"}] $last
    collect [find_timing_paths -path_delay max {*}$arguments]
}
if {![llength $paths]} {
    fail "no constrained setup path through the cells of $added_list"
}

# Most added cells, then the latest arrival, then by endpoint name
set paths  [lsort -index 2 $paths]
set paths  [lsort -real -decreasing -index 1 $paths]
set paths  [lsort -integer -decreasing -index 0 $paths]
lassign [lindex $paths 0] count arrival endpoint pins
if {$count < $deepest_chain} {
    fail "the longest chain of added cells has $deepest_chain cells, the deepest timed path only $count"
}

# The chosen path in full, through every one of its pins
set ends [lmap pin [list [lindex $pins 0] [lindex $pins end]] {
    expr {[llength [get_pins -quiet $pin]] ? [get_pins $pin] : [get_ports $pin]}
}]
set arguments {}
foreach pin [lrange $pins 1 end-1] {
    lappend arguments -through [get_pins $pin]
}
sta::redirect_string_begin
report_checks -path_delay max -from [lindex $ends 0] {*}$arguments -to [lindex $ends 1] \
    -format full_clock_expanded -fields {slew input_pins} -digits 4
set path_text [sta::redirect_string_end]

# Its stages as dicts, launch to capture: instance, master, input pin with
# its arrival and slew, output pin, and whether the change added the cell
set launch_part [regsub {\n\s*[-0-9.]+\s+data arrival time.*} $path_text {}]
set capture_part [lindex [regexp -inline {data arrival time.*} $path_text] 0]
set pin_line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$}
proc pin_entries {text} {
    global pin_line
    set entries {}
    foreach line [split $text \n] {
        if {[regexp $pin_line $line -> slew delay time edge pin master]} {
            set slash [string last / $pin]
            set instance [expr {$master in {in out} ? $pin : [string range $pin 0 $slash-1]}]
            set name [expr {$master in {in out} ? "" : [string range $pin $slash+1 end]}]
            lappend entries [dict create instance $instance pin $name master $master arrival $time slew $slew]
        }
    }
    return $entries
}
set launch_entries [pin_entries $launch_part]
set capture_entries [pin_entries $capture_part]
if {![regexp -line {^Startpoint: (\S+)} $path_text -> startpoint]
    || ![regexp -line {^Endpoint: (\S+)} $path_text -> endpoint_instance]
    || ![regexp {([-0-9.]+)\s+data required time} $path_text -> required]
    || ![regexp {([-0-9.]+)\s+[-0-9.]+\s+library setup time} $path_text -> setup_layout]
    || ![regexp {([-0-9.]+)\s+slack \((MET|VIOLATED)\)} $path_text -> slack_layout]
    || ![llength $launch_entries] || ![llength $capture_entries]} {
    fail "cannot read the report of the deepest path:\n$path_text"
}
set setup_layout [expr {-$setup_layout}]
set pessimism 0
regexp {([-0-9.]+)\s+[-0-9.]+\s+clock reconvergence pessimism} $path_text -> pessimism

# The data part opens where the startpoint's own pins begin
set at [lsearch -exact -index 1 [lmap entry $launch_entries {list x [dict get $entry instance]}] $startpoint]
if {$at < 0} {
    fail "the report of the deepest path does not show its startpoint $startpoint"
}
set data [lrange $launch_entries $at end]
set stages {}
set first [lindex $data 0]
if {[dict get $first master] eq "in"} {
    lappend stages [dict replace $first in "" out "" added 0]
    set data [lrange $data 1 end]
} else {
    set out [lindex $data 1]
    if {[dict get $out instance] ne [dict get $first instance]} {
        fail "the launch $startpoint shows no clock pin and output"
    }
    lappend stages [dict create instance $startpoint master [dict get $first master] in [dict get $first pin] \
        out [dict get $out pin] arrival [dict get $first arrival] slew [dict get $first slew] \
        added [dict exists $added $startpoint]]
    set data [lrange $data 2 end]
}
set end [lindex $data end]
foreach {in out} [lrange $data 0 end-1] {
    if {$out eq "" || [dict get $in instance] ne [dict get $out instance]} {
        fail "the deepest path leaves [dict get $in instance]/[dict get $in pin] by another cell"
    }
    lappend stages [dict create instance [dict get $in instance] master [dict get $in master] in [dict get $in pin] \
        out [dict get $out pin] arrival [dict get $in arrival] slew [dict get $in slew] \
        added [dict exists $added [dict get $in instance]]]
}
set clock_slew [dict get [lindex $capture_entries end] slew]
if {[dict get [lindex $capture_entries end] instance] ne [dict get $end instance]} {
    fail "the report of the deepest path shows no clock pin at [dict get $end instance]"
}
lappend stages [dict create instance [dict get $end instance] master [dict get $end master] in [dict get $end pin] \
    out "" arrival [dict get $end arrival] slew [dict get $end slew] clock_slew $clock_slew \
    added [dict exists $added [dict get $end instance]]]
set capture_delay [expr {[dict get [lindex $capture_entries end] arrival] - $period}]

# ===========================================================================
# Spare levels of the added cells
# ===========================================================================
proc function_of {master} {
    if {![regexp {^([A-Z]+[0-9]*)x([0-9p]+)f?_ASAP7_75t_(L|SL|R)$} $master -> name strength]} {
        return {}
    }
    if {[string match HB* $name]} {
        set name HB
    }
    return [list $name [string map {p .} [regsub {^p} $strength 0p]]]
}

# Spare levels of one stage as {kind master pin}. A register is one spare
# flop, entered at its clock pin when it launches and at D when it captures.
# Inverters up to x1 and buffers up to x2 take the small spare.
proc stage_levels {stage} {
    global builds spare_masters
    set instance [dict get $stage instance]
    set master [dict get $stage master]
    lassign [function_of $master] function strength
    if {$function eq "" || ![dict exists $builds $function]} {
        error "no spare build row for $master ($instance)"
    }
    set routes [dict get $builds $function]
    set in_pin [dict get $stage in]
    set out_pin [dict get $stage out]
    if {![dict size $routes]} {
        return [list [list sdfh [dict get $spare_masters sdfh] [expr {$out_pin eq "" ? "D" : "CLK"}]]]
    }
    if {[dict exists $routes $in_pin/$out_pin]} {
        set route [dict get $routes $in_pin/$out_pin]
    } elseif {[dict exists $routes $in_pin]} {
        set route [dict get $routes $in_pin]
    } else {
        error "spare build row $function has no route from pin $in_pin ($instance)"
    }
    set levels {}
    foreach level $route {
        lassign [split $level .] kind pin
        switch -- $kind {
            inv { set kind [expr {$strength <= 1 ? "inv_small" : "inv_large"}] }
            buf { set kind [expr {$strength <= 2 ? "buf_small" : "buf_large"}] }
        }
        lappend levels [list $kind [dict get $spare_masters $kind] $pin]
    }
    return $levels
}

# Runs of added cells along the path. Each run is rebuilt from spares; the
# start cells after it keep their measured delay up to the next run or the
# endpoint.
proc path_runs {stages} {
    set runs {}
    set index 0
    set last [expr {[llength $stages] - 1}]
    while {$index <= $last} {
        if {![dict get [lindex $stages $index] added]} {
            incr index
            continue
        }
        set first $index
        while {$index <= $last && [dict get [lindex $stages $index] added]} {
            incr index
        }
        set levels {}
        foreach stage [lrange $stages $first $index-1] {
            lappend levels {*}[stage_levels $stage]
        }
        lappend runs [dict create first $first last [expr {$index - 1}] levels $levels]
    }
    return $runs
}
if {[catch {path_runs $stages} runs]} {
    fail $runs
}

# ===========================================================================
# Spare chain
# ===========================================================================
proc output_pin {master} {
    set pins [get_lib_pins -of_objects [lindex [get_lib_cells */$master] 0] -filter "direction == output"]
    if {[llength $pins] != 1} {
        fail "$master has [llength $pins] outputs"
    }
    return [get_name [lindex $pins 0]]
}
proc pin_capacitance {master pin} {
    set lib_pin [lindex [get_lib_pins -quiet */$master/$pin] 0]
    if {$lib_pin eq ""} {
        fail "no Liberty pin $master/$pin"
    }
    return [get_property $lib_pin capacitance]
}

# A run starts at an input port, or at a spare flop where it launches, and
# ends at the next start pin: an output port loaded with that pin, or a
# flop of the capturing master. Every net has one driver and one load.
set nets    {}
set inputs  {}
set outputs {}
set cells   {}
set chain_runs {}
proc write_run {tag stages run} {
    global nets inputs outputs cells chain_runs
    set first  [lindex $stages [dict get $run first]]
    set final  [lindex $stages [dict get $run last]]
    set after  [lindex $stages [dict get $run last]+1]
    set levels [dict get $run levels]
    set entry  [dict create launch_slew [dict get $first slew] capture 0 load 0]

    # Start of the run
    if {[lindex $levels 0 2] eq "CLK"} {
        set master [lindex $levels 0 1]
        set levels [lrange $levels 1 end]
        set net    ${tag}_net0
        lappend inputs ${tag}_launch_clock
        lappend cells "$master ${tag}_launch (.CLK(${tag}_launch_clock), .[output_pin $master]($net));"
        set driver ${tag}_launch:[output_pin $master]
        dict set entry start ${tag}_launch/CLK
        dict set entry clock ${tag}_launch_clock
    } else {
        set net    ${tag}_in
        lappend inputs $net
        set driver $net
        dict set entry start $net
    }

    # Capture by a spare flop, by the register that follows, or a start pin
    set capture ""
    if {[lindex $levels end 2] eq "D"} {
        set capture [lrange [lindex $levels end] 1 2]
        set levels  [lrange $levels 0 end-1]
        dict set entry capture_slew [dict get $final clock_slew]
    } elseif {$after eq "" || [dict get $after master] in {in out}} {
        error "the run of [dict get $first instance] ends at a port, which the chain does not model"
    } elseif {[dict get $after out] eq ""} {
        set capture [list [dict get $after master] [dict get $after in]]
        dict set entry capture_slew [dict get $after clock_slew]
    }

    set index 0
    foreach level $levels {
        lassign $level kind master pin
        incr index
        set out [output_pin $master]
        set next [expr {$index == [llength $levels] && $capture eq "" ? "${tag}_out" : "${tag}_net$index"}]
        lappend cells "$master ${tag}_level$index (.$pin\($net\), .$out\($next\));"
        lappend nets $net $driver ${tag}_level$index:$pin
        set driver ${tag}_level$index:$out
        set net $next
    }
    if {$capture ne ""} {
        lassign $capture master pin
        lappend inputs ${tag}_capture_clock
        lappend cells "$master ${tag}_capture (.CLK(${tag}_capture_clock), .$pin\($net\));"
        lappend nets $net $driver ${tag}_capture:$pin
        dict set entry end ${tag}_capture/$pin
        dict set entry capture 1
    } else {
        if {$net ne "${tag}_out"} {
            error "the run of [dict get $first instance] has no spare level"
        }
        lappend outputs $net
        lappend nets $net $driver $net
        dict set entry end $net
        dict set entry load [pin_capacitance [dict get $after master] [dict get $after in]]
    }
    dict set entry nets [expr {$index + 1}]
    dict set chain_runs $tag $entry
}

set index 0
foreach run $runs {
    if {[catch {write_run run[incr index] $stages $run} message]} {
        fail $message
    }
}

set chain_v $out_dir/spare_chain.v
set handle [open $chain_v w]
puts $handle "module spare_chain ([join [concat $inputs $outputs] {, }]);"
foreach port $inputs {
    puts $handle "  input $port;"
}
foreach port $outputs {
    puts $handle "  output $port;"
}
foreach {net driver load} $nets {
    if {![string match *_in $net] && ![string match *_out $net]} {
        puts $handle "  wire $net;"
    }
}
foreach cell $cells {
    puts $handle "  $cell"
}
puts $handle "endmodule"
close $handle

# ===========================================================================
# Wire of the flow
# ===========================================================================
# The signal wire of setRC.tcl, per um in the kit's units (kohm, fF)
set handle [open $platform/setRC.tcl]
set rc_text [read $handle]
close $handle
if {![regexp -line {^\s*set_wire_rc\s+-signal\s.*$} $rc_text rc_line]
    || ![regexp -- {-resistance\s+(\S+)} $rc_line -> wire_r]
    || ![regexp -- {-capacitance\s+(\S+)} $rc_line -> wire_c]
    || ![string is double -strict $wire_r] || ![string is double -strict $wire_c]
    || $wire_r <= 0 || $wire_c <= 0} {
    fail "no signal wire RC read from $platform/setRC.tcl"
}
if {abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6 || abs([sta::unit_scale resistance] / 1e3 - 1) > 1e-6
    || abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6} {
    fail "the Liberty units are not fF, kohm and ps"
}

# Late derates of the constraints for the whole design, which the measured
# part of the path carries too
set handle [open $sdc]
set sdc_text [read $handle]
close $handle
set derates {}
set derate_lines {^\s*set_timing_derate\s+-late\s+(\S+)\s+-(cell_delay|net_delay)\s*$}
foreach {- value kind} [regexp -all -line -inline $derate_lines $sdc_text] {
    dict set derates $kind $value
}

# ===========================================================================
# Chain at SS
# ===========================================================================
# The constraints of the design outlive a new link, so the timer is
# cleared first.
sta::clear_sta
read_verilog $chain_v
link_design spare_chain
if {[llength [all_clocks]]} {
    fail "the constraints of $top stayed on the chain"
}

# Ideal clocks at the measured clock slews, arrivals counted from zero
create_clock -name chain -period $period
dict for {tag entry} $chain_runs {
    if {[dict exists $entry clock]} {
        create_clock -name ${tag}_launch -period $period [get_ports [dict get $entry clock]]
        set_clock_transition [dict get $entry launch_slew] [get_clocks ${tag}_launch]
    } else {
        set_input_delay 0 -clock chain [get_ports [dict get $entry start]]
        set_input_transition [dict get $entry launch_slew] [get_ports [dict get $entry start]]
    }
    if {[dict get $entry capture]} {
        create_clock -name ${tag}_capture -period $period [get_ports ${tag}_capture_clock]
        set_clock_transition [dict get $entry capture_slew] [get_clocks ${tag}_capture]
    } else {
        set_output_delay 0 -clock chain [get_ports [dict get $entry end]]
        set_load [dict get $entry load] [get_ports [dict get $entry end]]
    }
}
dict for {kind value} $derates {
    set_timing_derate -late $value -$kind
}

# A pi model a net: half the capacitance at each pin, the resistance between
proc spef_node {name} {
    expr {[string first : $name] < 0 ? "*P $name" : "*I $name"}
}
proc write_spef {file length} {
    global nets wire_r wire_c
    set resistance  [expr {$wire_r * $length}]
    set capacitance [expr {$wire_c * $length}]
    set handle [open $file w]
    puts $handle "*SPEF \"IEEE 1481-1998\""
    puts $handle "*DESIGN \"spare_chain\""
    puts $handle "*DATE \"\""
    puts $handle "*VENDOR \"\""
    puts $handle "*PROGRAM \"spare_reach_timing.tcl\""
    puts $handle "*VERSION \"\""
    puts $handle "*DESIGN_FLOW \"\""
    puts $handle "*DIVIDER /"
    puts $handle "*DELIMITER :"
    puts $handle "*BUS_DELIMITER \[ \]"
    puts $handle "*T_UNIT 1 PS"
    puts $handle "*C_UNIT 1 FF"
    puts $handle "*R_UNIT 1 KOHM"
    puts $handle "*L_UNIT 1 HENRY"
    foreach {net driver load} $nets {
        puts $handle ""
        puts $handle "*D_NET $net [format %.6f $capacitance]"
        puts $handle "*CONN"
        puts $handle "[spef_node $driver] [expr {[string first : $driver] < 0 ? "I" : "O"}]"
        puts $handle "[spef_node $load] [expr {[string first : $load] < 0 ? "O" : "I"}]"
        puts $handle "*CAP"
        puts $handle "1 $driver [format %.6f [expr {$capacitance / 2}]]"
        puts $handle "2 $load [format %.6f [expr {$capacitance / 2}]]"
        puts $handle "*RES"
        puts $handle "1 $driver $load [format %.6f $resistance]"
        puts $handle "*END"
    }
    close $handle
}

# Delay and setup of every run in ps with a wire of length um on every net
proc chain_timing {length} {
    global out_dir chain_runs
    write_spef $out_dir/spare_chain.spef $length
    read_spef $out_dir/spare_chain.spef
    set timing {}
    dict for {tag entry} $chain_runs {
        set end [dict get $entry end]
        set pin [expr {[dict get $entry capture] ? [get_pins $end] : [get_ports $end]}]
        set path_end [lindex [find_timing_paths -path_delay max -to $pin] 0]
        if {$path_end eq ""} {
            fail "no timed path through the spare chain of $tag"
        }
        dict set timing $tag [list [expr {[$path_end data_arrival_time] * 1e12}] \
            [expr {[dict get $entry capture] ? [$path_end margin] * 1e12 : 0}]]
    }
    return $timing
}

# Arrival and required time at the endpoint: measured start parts, the
# runs rebuilt. A run that captures takes the setup of the chain's flop in
# place of the measured one.
proc path_timing {stages runs tags timing} {
    global required setup_layout
    set arrival [dict get [lindex $stages [dict get [lindex $runs 0] first]] arrival]
    set limit $required
    foreach run $runs tag $tags {
        lassign [dict get $timing $tag] delay setup
        set arrival [expr {$arrival + $delay}]
        set after [expr {[dict get $run last] + 1}]
        if {$after >= [llength $stages]} {
            set limit [expr {$limit + $setup_layout - $setup}]
            continue
        }
        if {[dict get [lindex $stages $after] out] eq ""} {
            set limit [expr {$limit + $setup_layout - $setup}]
            continue
        }
        set next [lsearch -exact $runs $run]
        set upto [expr {$next + 1 < [llength $runs]
            ? [dict get [lindex $stages [dict get [lindex $runs $next+1] first]] arrival]
            : [dict get [lindex $stages end] arrival]}]
        set arrival [expr {$arrival + $upto - [dict get [lindex $stages $after] arrival]}]
    }
    return [list $arrival $limit [expr {$limit - $arrival}]]
}
proc slack_at {length} {
    global stages runs chain_runs
    return [path_timing $stages $runs [dict keys $chain_runs] [chain_timing $length]]
}

# The largest length in steps of 0.5 um with slack, or -1 if none. The
# delay grows with the length, so a bisection finds it.
proc reach_of {} {
    if {[lindex [slack_at 0] 2] < 0} {
        return -1
    }
    set low 0
    set high 100
    while {[lindex [slack_at [expr {$high / 2.0}]] 2] >= 0} {
        set low $high
        set high [expr {$high * 2}]
        if {$high > 10000} {
            fail "the path still meets its required time with 5,000 um of wire a net"
        }
    }
    while {$high - $low > 1} {
        set middle [expr {($low + $high) / 2}]
        if {[lindex [slack_at [expr {$middle / 2.0}]] 2] >= 0} {
            set low $middle
        } else {
            set high $middle
        }
    }
    return [expr {$low / 2.0}]
}

set reach [reach_of]
if {$reach < 0} {
    lassign [slack_at 0] arrival limit slack
    fail [format "the rebuilt path misses its required time %.1f ps even without wire: arrival %.1f ps" $limit $arrival]
}
set lengths [lsort -real -unique [list 0 10 20 $reach 30 50]]
set table {}
foreach length $lengths {
    dict set table $length [slack_at $length]
}

# The file holds the chain at the reach, as its timing below. Every net
# must show the wire of the file and one load, or the parasitics were not
# read as written.
slack_at $reach
foreach {net driver load} $nets {
    sta::redirect_string_begin
    report_net -digits 4 $net
    set text [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([-0-9.e]+)} $text -> wire]
        || abs([lindex [split $wire -] end] - $wire_c * $reach) > 1e-3
        || ![regexp {Number of loads: 1\n} $text]} {
        fail "net $net of the chain does not carry the wire of [file tail $out_dir]/spare_chain.spef:\n$text"
    }
}
sta::redirect_string_begin
dict for {tag entry} $chain_runs {
    set end [dict get $entry end]
    report_checks -path_delay max -to [expr {[dict get $entry capture] ? [get_pins $end] : [get_ports $end]}] \
        -fields {slew cap input_pins} -digits 1
}
set checks [sta::redirect_string_end]

# ===========================================================================
# Report
# ===========================================================================
set lines {}
proc line {{text ""}} {
    global lines
    lappend lines $text
}
if {![regexp -line {^\s*set_clock_uncertainty\s+-setup\s+(\S+)} $sdc_text -> uncertainty]} {
    fail "no setup uncertainty in $sdc"
}
set pessimism [expr {$required - $period - $capture_delay + $uncertainty + $setup_layout}]

line "Spare reach at SS from the added cells of release 1.3's change on its layout"
line ""
line "Inputs, release 1.3 at commit [string range $head 0 6], 1.25 GHz grade"
line "    netlist      $netlist"
line "    parasitics   $spef"
line "    added cells  $added_list ([dict size $added] cells, $resized resized since)"
line "    constraints  $sdc, propagated clocks"
line [format "    layout       worst setup slack %.1f ps" $worst_slack]
line [format "    wire         %.6g kohm/um, %.6g fF/um (set_wire_rc -signal of setRC.tcl), pi model a net" $wire_r $wire_c]
line "    derates      [join [lmap {kind value} $derates {set text "$kind $value"}] {, }] late, on the rebuilt part too"
line ""
set counted [llength [lsearch -all -index 0 $paths $count]]
line "Deepest path: $count added cells, the most on any timed path through them ($counted candidates with as many,"
line "the latest taken). The longest chain of added cells joined by their own nets has $deepest_chain."
line "    start     $startpoint"
line "    end       $endpoint"
line [format "    layout    arrival %.1f ps, required %.1f ps, slack %.1f ps" $arrival $required $slack_layout]
line ""
line [format "%3s  %-44s %-22s %-7s %8s  %s" "" instance master pins "arrival" "spare levels"]
set index 0
foreach stage $stages {
    set levels ""
    if {[dict get $stage added]} {
        set levels [join [lmap level [stage_levels $stage] {
            set text "[regsub {_ASAP7_75t_L$} [lindex $level 1] {}].[lindex $level 2]"
        }] " > "]
    } else {
        set levels "start"
    }
    set pins [expr {[dict get $stage out] eq "" ? [dict get $stage in] : "[dict get $stage in]>[dict get $stage out]"}]
    line [format "%3d  %-44s %-22s %-7s %8.1f  %s" [incr index] [dict get $stage instance] \
        [regsub {_ASAP7_75t_} [dict get $stage master] {_}] $pins [dict get $stage arrival] $levels]
}
line ""
line "Start part as measured on the layout"
set first [lindex $stages [dict get [lindex $runs 0] first]]
line [format "    arrival at %s/%s        %8.1f ps" [dict get $first instance] [dict get $first in] [dict get $first arrival]]
set index 0
foreach run $runs {
    incr index
    set after [expr {[dict get $run last] + 1}]
    if {$after < [llength $stages] && [dict get [lindex $stages $after] out] ne ""} {
        set upto [expr {$index < [llength $runs]
            ? [dict get [lindex $stages [dict get [lindex $runs $index] first]] arrival]
            : [dict get [lindex $stages end] arrival]}]
        line [format "    start cells after run %d        %8.1f ps" $index [expr {$upto - [dict get [lindex $stages $after] arrival]}]]
    }
}
line [format "    clock period                   %8.1f ps" $period]
line [format "    capture clock latency          %8.1f ps" $capture_delay]
line [format "    uncertainty                    %8.1f ps" -$uncertainty]
line [format "    clock reconvergence            %8.1f ps" $pessimism]
line [format "    setup (layout)                 %8.1f ps" -$setup_layout]
line [format "    required time                  %8.1f ps" $required]
line ""
line "Rebuilt part: [llength $runs] run(s) of added cells"
dict for {tag entry} $chain_runs {
    set counts {}
    foreach run $runs {
        foreach level [dict get $run levels] {
            dict incr counts [lindex $level 1]
        }
    }
    line "    $tag: [dict get $entry nets] nets of wire, from [dict get $entry start] to [dict get $entry end]"
}
dict for {master number} $counts {
    line [format "    %-26s %3d" $master $number]
}
line ""
line "Slack of the path with every net of the rebuilt part carrying the wire"
line [format "%10s %14s %14s %9s" "wire (um)" "arrival (ps)" "required (ps)" "slack"]
foreach length $lengths {
    lassign [dict get $table $length] arrival_rebuilt limit slack
    line [format "%10.1f %14.1f %14.1f %9.1f%s" $length $arrival_rebuilt $limit $slack \
        [expr {$length == $reach ? "   reach" : ""}]]
}
line ""
line [format "Reach %.1f um: the largest wire a net, in steps of 0.5 um, with slack of 0 or more." $reach]
line ""

lassign [dict get $table $reach] arrival_rebuilt limit slack
set summary [format "SPARE REACH TIMING: reach %.1f um, slack %.1f ps at the reach, %.1f ps at 30 um, %.1f ps at 50 um" \
    $reach $slack [lindex [dict get $table 30] 2] [lindex [dict get $table 50] 2]]
set handle [open $report w]
puts $handle [join $lines \n]
puts $handle ""
puts $handle $checks
puts $handle $summary
close $handle
puts [join $lines \n]
puts $summary

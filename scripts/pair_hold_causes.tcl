# ==============================================================================
# pair_hold_causes.tcl: hold buffers of the pair tile by cause
# ==============================================================================

foreach name {HOLD_LAYOUT HOLD_CORNER HOLD_SDC HOLD_BLOCKS HOLD_OUT} {
    if {![info exists ::env($name)]} {
        error "$name is not set"
    }
}
set layout $::env(HOLD_LAYOUT)
set corner $::env(HOLD_CORNER)
set top    packer_pair_tile

proc input_file {path} {
    if {![file isfile $path]} {
        error "missing input: $path"
    }
    return $path
}

# Blocks as INSTANCE=VIEW, the view without its corner and suffix
set blocks [dict create]
foreach entry $::env(HOLD_BLOCKS) {
    if {![regexp {^([^=]+)=([^=]+)$} $entry -> instance view]} {
        error "HOLD_BLOCKS entry '$entry' is not INSTANCE=VIEW"
    }
    dict set blocks $instance $view
}

# Stages in flow order, as LABEL=DEF name in the layout folder
set stages {cts=7_cts groute=8_groute eco=10_eco}
if {[info exists ::env(HOLD_STAGES)]} {
    set stages $::env(HOLD_STAGES)
}

# ------------------------------------------------------------------------------
# Timing session at one corner
# ------------------------------------------------------------------------------

set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz
                             SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty [input_file $kit_lib/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release]
    }
}
dict for {instance view} $blocks {
    read_liberty [input_file ${view}_[string tolower $corner].lib]
}

read_verilog [input_file $layout/$top.v]
link_design $top
dict for {instance view} $blocks {
    if {[get_cells -quiet $instance] eq ""} {
        error "no block instance $instance in $layout/$top.v"
    }
}

set ::clock_tree_built 1
read_sdc [input_file $::env(HOLD_SDC)]
read_spef [input_file $layout/$top.spef]

# ------------------------------------------------------------------------------
# Hold buffers and the stage that inserted each
# ------------------------------------------------------------------------------

# The hold repair names each buffer that it inserts hold<N>.
set buffers [lsort -dictionary [lmap cell [get_cells -quiet hold*] {
    set name [get_full_name $cell]
    if {![regexp {^hold\d+$} $name]} continue
    if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
        error "$name is named as a hold buffer but is a [get_property $cell ref_name]"
    }
    set name
}]]
if {![llength $buffers]} {
    error "no hold buffer in $layout/$top.v"
}

proc def_components {path} {
    set stream [open [input_file $path]]
    set names [dict create]
    set inside 0
    set closed 0
    while {[gets $stream line] >= 0} {
        if {[regexp {^COMPONENTS \d+ ;} $line]} {
            set inside 1
        } elseif {[regexp {^END COMPONENTS} $line]} {
            set closed $inside
            break
        } elseif {$inside && [regexp {^\s*-\s+(\S+)\s} $line -> name]} {
            dict set names $name 1
        }
    }
    close $stream
    if {!$closed} {
        error "$path has no whole COMPONENTS section"
    }
    return $names
}

# A buffer belongs to the first stage whose database holds it, and every
# later stage must still hold it, or its name was used twice.
set stage_labels {}
set present [dict create]
foreach entry $stages {
    lassign [split $entry =] label def
    lappend stage_labels $label
    dict set present $label [def_components $layout/$def.def]
}
set stage_of [dict create]
foreach buffer $buffers {
    set first {}
    foreach label $stage_labels {
        set held [dict exists [dict get $present $label] $buffer]
        if {$held && $first eq {}} {
            set first $label
        } elseif {!$held && $first ne {}} {
            error "$buffer is in stage $first but not in the later stage $label"
        }
    }
    if {$first eq {}} {
        error "$buffer is in no stage database of [join $stage_labels {, }]"
    }
    dict set stage_of $buffer $first
}

# ------------------------------------------------------------------------------
# Path kinds
# ------------------------------------------------------------------------------

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

# Port, block instance or tile register
proc pin_kind {pin} {
    if {[get_ports -quiet [get_full_name $pin]] ne ""} {
        return port
    }
    set instance [get_full_name [$pin instance]]
    if {[dict exists $::blocks $instance]} {
        return $instance
    }
    if {![dict exists $::registers $instance] && ![get_property [$pin instance] is_clock_gate]} {
        error "[get_full_name $pin] is neither a port, a block pin nor a register pin"
    }
    return tile
}

proc group_of {start_kind end_kind} {
    if {$start_kind eq "port"} {
        return [expr {$end_kind eq "port" ? "port_to_port" : "input_port"}]
    }
    if {$start_kind ne "tile"} {
        switch $end_kind {
            tile    { return from_$start_kind }
            port    { return to_output_port }
            default { return block_to_block }
        }
    }
    switch $end_kind {
        tile    { return tile_to_tile }
        port    { return to_output_port }
        default { return to_$end_kind }
    }
}

set groups [list input_port]
foreach instance [dict keys $blocks] {
    lappend groups from_$instance
}
foreach instance [dict keys $blocks] {
    lappend groups to_$instance
}
lappend groups tile_to_tile block_to_block to_output_port port_to_port

# A scan input of a tile register or of a block
proc is_scan_input {pin} {
    set name [get_full_name $pin]
    return [expr {[regexp {/SI$} $name] || [regexp {/scan_in\[\d+\]$} $name]}]
}

# Early arrival of the rising clock at a pin, in ps
proc clock_arrival {pin} {
    return [get_property $pin arrival_min_rise]
}

# ------------------------------------------------------------------------------
# Worst hold path through each buffer
# ------------------------------------------------------------------------------

# Each buffer is counted once, by the worst hold path through it at this
# corner. A buffer that serves several endpoints goes with the tightest.
set ps 1e12
set endpoint_figures [dict create]
set buffer_rows {}
foreach group $groups {
    foreach column [concat buffers scan $stage_labels] {
        set count($group,$column) 0
    }
    dict set endpoints $group {}
}
foreach buffer $buffers {
    set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
    set path_end [lindex [find_timing_paths -path_delay min -through $output -group_path_count 1] 0]
    if {$path_end eq "" || [$path_end check_role] ni {hold "output hold"}} {
        error "$buffer lies on no constrained hold path"
    }
    set path [$path_end path]
    set start_path [$path start_path]
    set start [$start_path pin]
    set end [$path_end pin]
    set pins [$path pins]
    set start_arrival [expr {[$start_path arrival] * $ps}]
    set capture_clock [expr {[[$path_end target_clk_path] arrival] * $ps}]
    set required [expr {[$path_end data_required_time] * $ps}]
    set slack [expr {[$path_end slack] * $ps}]

    # Launch clock: the register's or block's clock pin, which follows the
    # start pin on the path, or the input delay's reference register. The
    # timer frees the path when it is asked for an arrival, so this comes
    # last.
    set group [group_of [pin_kind $start] [pin_kind $end]]
    if {[pin_kind $start] eq "port"} {
        set launch_clock $start_arrival
    } else {
        set clock_pin [lindex $pins [lsearch -exact $pins $start]+1]
        if {$clock_pin eq ""} {
            error "$buffer: no clock pin behind the start [get_full_name $start]"
        }
        set launch_clock [clock_arrival $clock_pin]
    }

    set end_name [get_full_name $end]
    set figures [list skew [expr {$capture_clock - $launch_clock}] launch [expr {$start_arrival - $launch_clock}] \
        need [expr {$required - $start_arrival}] slack $slack]
    if {![dict exists $endpoint_figures $end_name] || $slack < [dict get $endpoint_figures $end_name slack]} {
        dict set endpoint_figures $end_name $figures
    }
    incr count($group,buffers)
    incr count($group,[dict get $stage_of $buffer])
    incr count($group,scan) [is_scan_input $end]
    dict set endpoints $group $end_name 1
    lappend buffer_rows [list $buffer [dict get $stage_of $buffer] $group [get_full_name $start] $end_name \
        [format %.1f $slack]]
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

proc figure {value} {
    return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set out [open $::env(HOLD_OUT) w]
puts $out [join [concat group buffers $stage_labels {scan endpoints skew_worst_ps skew_median_ps launch_median_ps
    need_median_ps slack_median_ps}] \t]
set total 0
foreach group $groups {
    foreach name {skew launch need slack} {
        set $name [lmap end [dict keys [dict get $endpoints $group]] {dict get $endpoint_figures $end $name}]
    }
    set worst [expr {[llength $skew] ? [tcl::mathfunc::max {*}$skew] : ""}]
    set row [list $group $count($group,buffers)]
    foreach label $stage_labels {
        lappend row $count($group,$label)
    }
    lappend row $count($group,scan) [dict size [dict get $endpoints $group]] [figure $worst]
    foreach values [list $skew $launch $need $slack] {
        lappend row [figure [expr {[llength $values] ? [median $values] : ""}]]
    }
    puts $out [join $row \t]
    incr total $count($group,buffers)
}
close $out

if {$total != [llength $buffers]} {
    error "counted $total of [llength $buffers] hold buffers"
}

# Buffer list for tracing
if {[info exists ::env(HOLD_BUFFERS)]} {
    set stream [open $::env(HOLD_BUFFERS) w]
    puts $stream [join {buffer stage group start end slack_ps} \t]
    foreach row $buffer_rows {
        puts $stream [join $row \t]
    }
    close $stream
}
puts "pair_hold_causes: [llength $buffers] hold buffers at $corner, written to $::env(HOLD_OUT)"

# ==============================================================================
# tile_flat_timing.tcl: tile timing with its blocks as models or flat
# ==============================================================================

set run     $::env(FLAT_RUN)
set grade   $::env(FLAT_GRADE)
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set out_dir $::env(FLAT_OUT)

if {$run ni {model flat}} {
    error "FLAT_RUN is '$run', not model or flat"
}

# A named input that is missing stops the run before any timing.
proc input_file {variable} {
    set path $::env($variable)
    if {![file isfile $path]} {
        error "$variable names '$path', which is not a file"
    }
    return $path
}

# One file a block, in the order of the blocks
proc block_files {variable} {
    set paths $::env($variable)
    if {[llength $paths] != [dict size $::blocks]} {
        error "$variable names [llength $paths] files for [dict size $::blocks] blocks"
    }
    foreach path $paths {
        if {![file isfile $path]} {
            error "$variable names '$path', which is not a file"
        }
    }
    return $paths
}

# Top and its hardened blocks, each as INSTANCE=MODULE. The packer tile
# with its one block is the default.
set top packer_tile
if {[info exists ::env(FLAT_TOP)]} {
    set top $::env(FLAT_TOP)
}
set block_list u_packer=huffman_packer
if {[info exists ::env(FLAT_BLOCKS)]} {
    set block_list $::env(FLAT_BLOCKS)
}
set blocks [dict create]
foreach entry $block_list {
    if {![regexp {^([^=]+)=([^=]+)$} $entry -> instance module] || [dict exists $blocks $instance]} {
        error "FLAT_BLOCKS entry '$entry' is not a new INSTANCE=MODULE"
    }
    dict set blocks $instance $module
}
if {![dict size $blocks]} {
    error "FLAT_BLOCKS names no block"
}

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

set kit_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach vt {RVT LVT SLVT} {
    read_liberty $kit_lib/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $kit_lib/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}

# The SRAMs have a typical view alone, which serves every corner.
if {$run eq "flat"} {
    read_liberty $kit_lib/fakeram7_256x32.lib
    read_liberty $kit_lib/fakeram_256x128.lib
} else {
    foreach path [block_files FLAT_BLOCK_LIB] {
        read_liberty $path
    }
}

# ------------------------------------------------------------------------------
# Netlists and parasitics
# ------------------------------------------------------------------------------

read_verilog [input_file FLAT_TILE_NETLIST]
if {$run eq "flat"} {
    foreach path [block_files FLAT_BLOCK_NETLIST] {
        read_verilog $path
    }
}
link_design $top

dict for {block module} $blocks {
    if {[get_property [get_cells $block] ref_name] ne $module} {
        error "$block is no instance of $module"
    }
}

# Whether a pin lies below the ports of a block
proc inside_block {name} {
    foreach instance [dict keys $::blocks] {
        if {[string match $instance/*/* $name]} {
            return 1
        }
    }
    return 0
}

# The timer joins a block's part of a net that crosses its edge to the
# driver only through the tile's part, and times the block's wire as none
# where the tile has no parasitics. The synthesized tile therefore gets a star
# of 1 mOhm resistors and no capacitance on each such net, which keeps its own
# wires ideal and joins the blocks'.
proc spef_node {pin} {
    set name [get_full_name $pin]
    set divider [string last / $name]
    set instance [regsub -all {[^A-Za-z0-9_]} [string range $name 0 $divider-1] {\\&}]
    string cat $instance : [string range $name $divider+1 end]
}

# Tile parasitics, or a join of its nets to the packer's
if {$::env(FLAT_TILE_SPEF) ne ""} {
    read_spef [input_file FLAT_TILE_SPEF]
} elseif {$run eq "flat"} {
    set nets {}
    dict for {block module} $blocks {
        foreach pin [get_pins $block/*] {
            foreach net [get_nets -of_objects $pin] {
                set name [get_full_name $net]
                if {![string match $block/* $name] && $name ni $nets} {
                    lappend nets $name
                }
            }
        }
    }

    set join_spef $out_dir/join.spef
    set file [open $join_spef w]
    puts $file "*SPEF \"ieee 1481-1999\"\n*DESIGN \"$top\"\n*DESIGN_FLOW \"NAME_SCOPE LOCAL\" \"PIN_CAP NONE\""
    puts $file "*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $file "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY"
    foreach name $nets {
        set net [get_nets $name]
        set nodes {}
        set connections {}
        foreach port [get_ports -quiet -of_objects $net] {
            lappend nodes [get_full_name $port]
            lappend connections "*P [get_full_name $port] [expr {[get_property $port direction] eq "input" ? "I" : "O"}]"
        }
        foreach pin [get_pins -of_objects $net] {
            if {[inside_block [get_full_name $pin]]} {
                continue
            }
            lappend nodes [spef_node $pin]
            lappend connections "*I [spef_node $pin] [expr {[get_property $pin direction] eq "input" ? "I" : "O"}]"
        }
        puts $file "\n*D_NET $name 0\n*CONN\n[join $connections \n]\n*CAP\n1 $name:0 0\n*RES"
        set index 0
        foreach node $nodes {
            puts $file "[incr index] $name:0 $node 0.001"
        }
        puts $file "*END"
    }
    close $file
    puts "joined [llength $nets] nets of the tile to the blocks'"
    read_spef $join_spef
}
if {$run eq "flat"} {
    foreach block [dict keys $blocks] path [block_files FLAT_BLOCK_SPEF] {
        read_spef -path $block $path
    }
}

# A net with some loads cut off from its driver would lose wire delay.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts -nonewline $annotation
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] || $partial != 0} {
    error "parasitics do not reach every load of their nets: [string trim $annotation]"
}

# ------------------------------------------------------------------------------
# Tile constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1

# The helper that the tile SDC sources picks each clock's reference register
# near the mean arrival of all registers. Flat, the blocks' registers would
# move that mean, so the flat run reuses the registers that the model run
# chose, and the model run records them.
set references [dict create]

# Reference registers of the model run
if {$run eq "flat"} {
    set file [open [input_file FLAT_REFERENCES]]
    foreach line [split [string trim [read $file]] \n] {
        if {[llength [split $line \t]] != 2} {
            error "unreadable line in $::env(FLAT_REFERENCES): '$line'"
        }
        dict set references {*}[split $line \t]
    }
    close $file
}

proc follow_helper {command code result operation} {
    if {[file tail [lindex $command end]] ne "sdc.tcl"} {
        return
    }
    if {$::run eq "model"} {
        rename ::at_mean_arrival ::helper_at_mean_arrival
        proc ::at_mean_arrival {clock} {
            set words [::helper_at_mean_arrival $clock]
            if {[lsearch -exact $words -reference_pin] < 0} {
                error "the helper found no reference register of $clock"
            }
            dict set ::references $clock [get_full_name [lindex $words end]]
            return $words
        }
    } else {
        proc ::at_mean_arrival {clock} {
            if {![dict exists $::references $clock]} {
                error "the model run recorded no reference register of $clock"
            }
            list -clock $clock -reference_pin [get_pins [dict get $::references $clock]]
        }
    }
}

trace add execution source leave follow_helper
source [input_file FLAT_TILE_SDC]
trace remove execution source leave follow_helper

if {![dict size $references]} {
    error "the tile SDC set no port delay from a reference register"
}
if {$run eq "model"} {
    set file [open $out_dir/references.tsv w]
    dict for {clock pin} $references {
        puts $file $clock\t$pin
    }
    close $file
}

# ------------------------------------------------------------------------------
# Own derates and exceptions of each block, flat
# ------------------------------------------------------------------------------

# The tile's derate of 1.00 on a block reaches every cell below it, so the
# block's own derates are set again on its cells and nets. Its crossing and
# reset exceptions are moved from its clocks and ports to its registers and
# pins. Every other command of its hand-off SDC is the tile's to set.
proc block_registers {clock} {
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        if {[string match $::block/* [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "no register of $::block is clocked by $clock"
    }
    return $found
}

proc block_objects {option query} {
    set names [lassign $query kind]
    switch -- $kind {
        get_clocks {
            return [list $option [block_registers $names]]
        }
        get_ports {
            return [list -through [get_pins [lmap name [join $names] { string cat $::block/ $name }]]]
        }
    }
    error "hand-off SDC: cannot move '$query' into $::block"
}

proc retarget {command arguments} {
    puts "moved into $::block: $command $arguments"
    set words {}
    while {[llength $arguments]} {
        set arguments [lassign $arguments word]
        if {$word in {-from -to -through}} {
            set arguments [lassign $arguments query]
            lappend words {*}[block_objects $word $query]
        } else {
            lappend words $word
        }
    }
    $command {*}$words
}

proc derate {arguments} {
    set options {}
    set value   {}
    set query   {}
    foreach word $arguments {
        if {[string match -* $word]} {
            lappend options $word
        } elseif {[string is double -strict $word]} {
            set value $word
        } else {
            set query $word
        }
    }
    if {$value eq {}} {
        error "hand-off SDC: no factor in set_timing_derate $arguments"
    }
    if {$query eq {}} {
        set objects [expr {"-net_delay" in $options ? [get_nets $::block/*] : [get_cells $::block/*]}]
    } elseif {[lindex $query 0] eq "get_lib_cells"} {
        set objects {}
        foreach pattern [join [lrange $query 1 end]] {
            set master [lindex [split $pattern /] end]
            lappend objects {*}[get_cells -quiet -filter "ref_name =~ $master" $::block/*]
        }
    } else {
        error "hand-off SDC: cannot derate '$query' in $::block"
    }
    if {![llength $objects]} {
        error "hand-off SDC: set_timing_derate $arguments reaches nothing in $::block"
    }
    puts "derated in $::block: $options $value on [llength $objects] objects"
    set_timing_derate {*}$options $value $objects
}

proc record_handoff {args} {
    lappend ::handoff $args
}

# Hand-off SDC of each block, read as a list of calls
if {$run eq "flat"} {
    foreach block [dict keys $blocks] path [block_files FLAT_BLOCK_SDC] {
        set handoff {}
        set block_exceptions 0
        set reader [interp create]
        foreach query {get_clocks get_ports get_pins get_cells get_lib_cells all_clocks all_inputs all_outputs} {
            interp alias $reader $query {} list $query
        }
        foreach command {set_units create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
                         set_driving_cell set_load set_input_delay set_output_delay set_timing_derate
                         set_max_delay set_false_path} {
            interp alias $reader $command {} record_handoff $command
        }
        $reader eval [list source $path]
        interp delete $reader

        foreach call $handoff {
            set arguments [lassign $call command]
            switch -- $command {
                set_units {
                    if {[dict get $arguments -time] ne "ps"} {
                        error "hand-off SDC $path is not in ps"
                    }
                }
                set_timing_derate {
                    derate $arguments
                }
                set_max_delay - set_false_path {
                    retarget $command $arguments
                    incr block_exceptions
                }
            }
        }
        if {!$block_exceptions} {
            error "hand-off SDC $path: no crossing or reset exception found"
        }
    }
}

# ------------------------------------------------------------------------------
# Pin groups of each block
# ------------------------------------------------------------------------------

set groups {
    lit_data  {lit_data*}
    lit_valid {lit_valid}
    lit_ready {lit_ready}
    tbl       {tbl_data* tbl_valid tbl_ready}
    pk_tdata  {pk_tdata* pk_tlast}
    pk_tvalid {pk_tvalid}
    pk_tready {pk_tready}
    ring      {ring_si ring_shift ring_update ring_so}
    scan      {scan_en scan_in* scan_out*}
    resets    {rst_n ring_rst_n}
}

# Every pin but the clocks must fall in exactly one group.
set grouped [dict create]
dict for {block module} $blocks {
    dict for {group patterns} $groups {
        foreach pattern $patterns {
            foreach pin [get_pins $block/$pattern] {
                set name [get_full_name $pin]
                if {[dict exists $grouped $name]} {
                    error "$name falls in two groups"
                }
                dict set grouped $name $group
            }
        }
    }
    foreach pin [get_pins $block/*] {
        set name [get_full_name $pin]
        if {![dict exists $grouped $name] && $name ni [list $block/clk $block/ring_clk]} {
            error "$name falls in no group"
        }
    }
}

# ------------------------------------------------------------------------------
# Worst path through each pin
# ------------------------------------------------------------------------------

# Session facts
set facts [open $out_dir/$run.tsv w]
puts $facts "run\t$run"
puts $facts "grade\t$grade"
puts $facts "mode\t$mode"
puts $facts "corner\t$corner"
foreach clock [all_clocks] {
    puts $facts "clock\t[get_name $clock]\t[get_property $clock period]"
}
dict for {clock pin} $references {
    puts $facts "reference\t$clock\t$pin"
}

set report $out_dir/$run.rpt
file delete $report
set pairs [dict create]

proc worst_through {pin side} {
    set worst {}
    foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq {} || [get_property $end slack] < [get_property $worst slack]} {
            set worst $end
        }
    }
    return $worst
}

proc clock_gate_pin {name} {
    set pin [get_pins -quiet $name]
    if {$pin eq {}} {
        return 0
    }
    string match ICG* [get_property [get_cells -of_objects $pin] ref_name]
}

# A clock gate's enable is no register of the boundary, so where the worst
# path through a pin ends at one, the skew is also measured on the worst
# path through it that runs between registers.
proc worst_register_through {pin side} {
    set worst {}
    foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 200 -endpoint_path_count 1] {
        set start  [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        if {[clock_gate_pin $start] || [clock_gate_pin $finish]} {
            continue
        }
        if {$worst eq {} || [get_property $end slack] < $worst_slack} {
            set worst [list $start $finish]
            set worst_slack [get_property $end slack]
        }
    }
    return $worst
}

proc measure {group pins} {
    foreach pin $pins {
        set name [get_full_name $pin]
        foreach {side check} {max setup min hold} {
            set end [worst_through $pin $side]
            if {$end eq {}} {
                puts $::facts "pin\t$group\t$name\t$check\tnone"
                continue
            }
            if {[$end is_path_delay]} {
                error "$name $check is bounded by a path delay"
            }
            set start  [get_full_name [get_property $end startpoint]]
            set finish [get_full_name [get_property $end endpoint]]
            set clock  [get_name [get_property $end endpoint_clock]]
            puts $::facts [format "pin\t%s\t%s\t%s\t%.3f\t%s\t%s\t%s" $group $name $check \
                [get_property $end slack] $clock $start $finish]
            dict set ::pairs $::block $group [list $start $finish] 1
            if {[clock_gate_pin $start] || [clock_gate_pin $finish]} {
                set registers [worst_register_through $pin $side]
                if {$registers ne {}} {
                    dict set ::pairs $::block $group $registers 1
                }
            }
        }
    }
    foreach side {max min} {
        report_checks -through $pins -path_delay $side -format full_clock_expanded -digits 2 >> $::report
    }
}

# Groups but the resets
dict for {block module} $blocks {
    dict for {group patterns} $groups {
        if {$group ne "resets"} {
            measure $group [get_pins [lmap pattern $patterns { string cat $block/ $pattern }]]
        }
    }
}

# ------------------------------------------------------------------------------
# Resets as setup to their clock
# ------------------------------------------------------------------------------

# The model's reset arcs are setup checks that count the block's clock
# latency, so both runs time the resets as setup, without the bounds that
# ignore latency. Their hold stays a false path.
foreach port {rst_n ring_rst_n} {
    unset_path_exceptions -setup -from [get_ports $port]
    if {$run eq "flat"} {
        foreach block [dict keys $blocks] {
            unset_path_exceptions -setup -through [get_pins $block/$port]
        }
    }
}
foreach block [dict keys $blocks] {
    measure resets [get_pins [list $block/rst_n $block/ring_rst_n]]
}

# ------------------------------------------------------------------------------
# Skew between each block's registers and those beyond its pins
# ------------------------------------------------------------------------------

# Clock arrival midway between early and late at the clock pin of a
# register, SRAM or clock gate
proc clock_arrival {pin} {
    set cell [get_cells -of_objects $pin]
    set clock_pins [get_pins -quiet -of_objects $cell -filter "direction == input && is_clock == 1"]
    if {[llength $clock_pins] != 1} {
        error "[get_full_name $cell] has [llength $clock_pins] clock pins"
    }
    set early [get_property $clock_pins arrival_min_rise]
    set late  [get_property $clock_pins arrival_max_rise]
    list [get_full_name $clock_pins] [expr {($early + $late) / 2}]
}

if {$run eq "flat"} {
    dict for {block by_group} $pairs {
        dict for {group found} $by_group {
            foreach pair [dict keys $found] {
                set inside  [lsearch -inline -glob $pair $block/*]
                set outside [lsearch -inline -not -glob $pair $block/*]
                if {$inside eq {} || $outside eq {} || [get_ports -quiet $outside] ne {}} {
                    continue
                }
                # A clock gate's enable check is timed against the gate's own
                # clock pin, one level above the registers that it gates, so it
                # is no register of the boundary and has no skew to judge.
                if {[string match ICG* [get_property [get_cells -of_objects [get_pins $outside]] ref_name]]} {
                    puts "skew: $group: [get_full_name [get_pins $outside]] is a clock gate, left out"
                    continue
                }
                lassign [clock_arrival [get_pins $outside]] outside_pin outside_time
                lassign [clock_arrival [get_pins $inside]] block_pin block_time
                puts $facts [format "skew\t%s\t%s\t%s\t%.3f" $group $outside_pin $block_pin \
                    [expr {$outside_time - $block_time}]]
            }
        }
    }
}

puts $facts end
close $facts

# ==============================================================================
# integration_figures.tcl: clock arrival and port slack of a sign-off run
# ==============================================================================
#
# FIGURES_RUN=build/signoff/NAME FIGURES_CORNER=SS FIGURES_SESSION=model \
#     FIGURES_OUT=TSV openroad -exit scripts/integration_figures.tcl
#
# Loads what the run's functional timing session at the corner loaded, whole
# (signoff) or without its set_driving_cell lines (model). Times are in ps.

proc fail {message} {
    puts "integration_figures: $message"
    exit 1
}

foreach name {FIGURES_RUN FIGURES_CORNER FIGURES_SESSION FIGURES_OUT} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}

# ------------------------------------------------------------------------------
# Timing session of the run
# ------------------------------------------------------------------------------

set run [file normalize $::env(FIGURES_RUN)]
set corner $::env(FIGURES_CORNER)
set session $::env(FIGURES_SESSION)
if {$session ni {signoff model}} {
    fail "FIGURES_SESSION is $session, not signoff or model"
}
source [file dirname [info script]]/signoff_session.tcl
set failure [load_signoff_session $run func $corner [expr {$session eq "signoff"}]]
if {$failure ne ""} {
    fail $failure
}
suppress_message STA 1010
set_cmd_units -time ps

set lines [list "item\tvalue" "run\t$run" "corner\t$corner" "session\t$session"]

proc figure {item value} {
    lappend ::lines "$item\t[format %.6f $value]"
}

# Midway between the early and late rising arrival, from the clock's rising edge
proc rising_arrival {pin clock} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    set head [string map {( \\( ) \\) ^ \\^} "($clock ^) r "]
    if {![regexp -line "^${head}(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        fail "no rising $clock arrival at [get_full_name $pin]: [string trim $text]"
    }
    set rise [expr {[lindex [[lindex [get_clocks $clock] 0] waveform] 0] * 1e12}]
    expr {($early + $late) / 2 - $rise}
}

# ------------------------------------------------------------------------------
# Register clock arrival
# ------------------------------------------------------------------------------

foreach clock {clk ring_clk} {
    set times {}
    set spares 0

    # Rising-edge registers, without macros and clock gates
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
        set gate 0
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            if {[sta::is_clock $output]} { set gate 1 }
        }
        if {$gate} continue
        lappend times [rising_arrival $pin $clock]
        if {[string match spare_* [get_full_name $cell]]} {
            incr spares
        }
    }
    if {![llength $times]} {
        fail "no register on $clock"
    }
    set mean($clock) [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend lines "$clock.count\t[llength $times]" "$clock.spares\t$spares"
    figure $clock.period [expr {[get_property [get_clocks $clock] period]}]
    figure $clock.mean $mean($clock)
    figure $clock.min [tcl::mathfunc::min {*}$times]
    figure $clock.max [tcl::mathfunc::max {*}$times]
}

# ------------------------------------------------------------------------------
# SRAM clock arrival
# ------------------------------------------------------------------------------

if {$session eq "model"} {
    set times {}
    foreach sram [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
        set pin [get_pins -of_objects $sram -filter "name == clk"]
        if {![llength $pin]} {
            fail "[get_full_name $sram] has no clk pin"
        }
        lappend times [rising_arrival $pin clk]
    }
    if {![llength $times]} {
        fail "no SRAM instance"
    }
    set leads [lmap time $times { expr {$mean(clk) - $time} }]
    lappend lines "sram.count\t[llength $times]"
    figure sram.min [tcl::mathfunc::min {*}$times]
    figure sram.max [tcl::mathfunc::max {*}$times]
    figure sram.lead_min [tcl::mathfunc::min {*}$leads]
    figure sram.lead_max [tcl::mathfunc::max {*}$leads]
    figure sram.lead_mean [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]

    set out [open $::env(FIGURES_OUT) w]
    puts $out [join $lines \n]
    close $out
    puts "integration_figures: $corner $session written to $::env(FIGURES_OUT)"
    exit 0
}

# ------------------------------------------------------------------------------
# Port budgets, as the timer holds them
# ------------------------------------------------------------------------------

# The timer has no query for a port's delay, so the delays are read back from
# the SDC that it writes.
set file [file tempfile written integration_figures.sdc]
close $file
write_sdc -no_timestamp -digits 6 $written
set stream [open $written]
set constraints [read $stream]
close $stream
file delete $written

foreach line [split $constraints \n] {
    if {[regexp {^set_(input|output)_delay (\S+) .*-max .*\[get_ports \{(.+)\}\]$} $line -> kind delay names]} {
        foreach port $names {
            set budget($port) $delay
        }
    }
}

# ------------------------------------------------------------------------------
# Port slack by interface
# ------------------------------------------------------------------------------

set scan_in {scan_en}
set scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_in "scan_in\[$chain\]"
    lappend scan_out "scan_out\[$chain\]"
}
set interfaces [list \
    literal {lit_data* lit_valid}               lit_ready \
    table   {tbl_data* tbl_valid}               tbl_ready \
    packed  pk_tready                           {pk_tdata* pk_tvalid pk_tlast} \
    ring    {ring_si ring_shift ring_update}    ring_so \
    scan    $scan_in                            $scan_out]

foreach {interface inputs outputs} $interfaces {
    foreach direction {in out} patterns [list $inputs $outputs] {
        set ports [get_ports $patterns]
        lappend lines "$interface.$direction.ports\t[llength $ports]"
        set delays [lsort -unique -real [lmap port $ports {
            set name [get_full_name $port]
            if {![info exists budget($name)]} {
                fail "$name has no maximum port delay"
            }
            set budget($name)
        }]]
        if {[llength $delays] != 1} {
            fail "$interface $direction ports have the delays $delays, not one"
        }
        figure $interface.$direction.delay [lindex $delays 0]

        set side [expr {$direction eq "in" ? "-from" : "-to"}]
        foreach {delay_type check} {max setup min hold} {
            set paths [find_timing_paths $side $ports -path_delay $delay_type \
                           -group_path_count 1 -endpoint_path_count 1]
            if {![llength $paths]} {
                fail "no $check path $side $interface $direction ports"
            }
            set slack [tcl::mathfunc::min {*}[lmap path $paths { $path slack }]]
            figure $interface.$direction.$check [expr {$slack * 1e12}]
        }
    }
}

set out [open $::env(FIGURES_OUT) w]
puts $out [join $lines \n]
close $out
puts "integration_figures: $corner $session written to $::env(FIGURES_OUT)"

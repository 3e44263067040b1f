# ==============================================================================
# signoff_session.tcl: load one timing session of a sign-off run
# ==============================================================================
#
# load_signoff_session RUN MODE CORNER reads what the run's timing session of
# that mode and corner read: its Liberty list and SDC (from the session's
# script), the run's layout and its extraction at the corner. It returns an
# error message, or "" once loaded.

proc load_signoff_session {run mode corner} {
    set session $run/timing/$mode/$corner/sta.tcl
    if {![file exists $session]} {
        return "no timing session $session"
    }
    set stream [open $session]
    set text [read $stream]
    close $stream
    foreach variable {libs sdc} {
        if {![regexp -line "^set ::so::$variable (\\\[list .*\\\])\$" $text -> value]} {
            return "$session does not set ::so::$variable"
        }
        set $variable [subst $value]
    }

    suppress_message STA 1212
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $run/layout/final.odb
    read_spef $run/parasitics/$corner.spef
    set ::clock_tree_built 1
    foreach file $sdc {
        read_sdc $file
    }
    return ""
}

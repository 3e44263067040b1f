# ==============================================================================
# no_gain_edits.tcl: spare-cell connections of the no-gain change
# ==============================================================================

# Nets are named by a pin of the frozen base (INSTANCE/PIN), by their name
# in the base, or by a new name starting with eco_. The length registers
# hold QN, so each decode reads the complement of the length, a0 to a15.

# ------------------------------------------------------------------------------
# No-gain decode of each header length
# ------------------------------------------------------------------------------

# no_gain = L15' & L[14:7] all 1 & L[6:0] not 0  |  L15 & L[14:7] all 0 & L[6:0] all 0
proc no_gain_decode {buffer near far {copied {}}} {
    for {set bit 0} {$bit < 16} {incr bit} {
        set a$bit "u_output.length${buffer}\[$bit\]\$_DFF_P_/QN"
    }
    set n eco_length${buffer}

    # Bits whose nets climb to M6 and M7 for the scan chain reach the far
    # cluster through a copy made beside them, so that their own nets gain
    # only a short branch.
    foreach {bit cells} $copied {
        set copy ${n}_bit${bit}
        if {[llength $cells] == 1} {
            eco_connect [lindex $cells 0] [list A [set a$bit] Y $copy]
        } else {
            eco_connect [lindex $cells 0] [list A [set a$bit] Y ${copy}_n]
            eco_connect [lindex $cells 1] [list A ${copy}_n Y $copy]
        }
        set far_a$bit $copy
    }
    for {set bit 7} {$bit < 16} {incr bit} {
        if {![info exists far_a$bit]} {
            set far_a$bit [set a$bit]
        }
    }

    # low bits all 0, and its complement
    eco_connect ${near}_and4_0  [list A $a6 B $a5 C $a4 D $a3 Y ${n}_low_high]
    eco_connect ${near}_and3_0  [list A $a0 B $a1 C $a2 Y ${n}_low_low]
    eco_connect ${near}_nand2_0 [list A ${n}_low_high B ${n}_low_low Y ${n}_low_nonzero]

    # bits 14 to 7 all 1, with bit 15 at 0
    eco_connect ${near}_or4_0   [list A $a11 B $a12 C $a13 D $a14 Y ${n}_upper_zero]
    eco_connect ${near}_or3_0   [list A $a8 B $a9 C $a10 Y ${n}_middle_zero]
    eco_connect ${near}_nor3_0  [list A ${n}_upper_zero B ${n}_middle_zero C $a7 Y ${n}_ones]
    eco_connect ${near}_nand3_0 [list A $a15 B ${n}_ones C ${n}_low_nonzero Y ${n}_below_n]

    # 32768 exactly
    eco_connect ${far}_and4_0   [list A $far_a11 B $far_a12 C $far_a13 D $far_a14 Y ${n}_upper_all]
    eco_connect ${far}_and3_0   [list A $far_a8 B $far_a9 C $far_a10 Y ${n}_middle_all]
    eco_connect ${far}_nand3_0  [list A ${n}_upper_all B ${n}_middle_all C $far_a7 Y ${n}_zeros_n]
    eco_connect ${far}_or3_0    [list A $far_a15 B ${n}_zeros_n C ${n}_low_nonzero Y ${n}_exact_n]

    eco_connect ${near}_nand2_1 [list A ${n}_below_n B ${n}_exact_n Y ${n}_no_gain]
}

no_gain_decode 0 spare_20 spare_02 {7 {spare_20_inv_0 spare_20_inv_1} 13 spare_20_buf_0}
no_gain_decode 1 spare_06 spare_00

# ------------------------------------------------------------------------------
# Raw and word count of the next packet
# ------------------------------------------------------------------------------

# The AO32 that gives the next packet's "not raw" feeds send_raw and every
# send_words bit. Its output moves to a new net, and a spare AND2 drives the
# old net with no_gain taken out.
set next_buffer   u_output.next_buffer\$_DFFE_PP_/QN
set next_buffer_1 _13788_/Y
eco_connect spare_20_aoi22_0 [list A1 $next_buffer_1 A2 eco_length1_no_gain B1 $next_buffer B2 eco_length0_no_gain \
    Y eco_next_no_gain_n]
eco_move_driver _13803_/Y eco_next_packed
eco_connect spare_20_and2_0 [list A eco_next_packed B eco_next_no_gain_n Y _05376_]

# ------------------------------------------------------------------------------
# Header bit 37
# ------------------------------------------------------------------------------

# The word that arrives at the output queue takes the flag of the buffer in
# flight while it is the header. The AO32 that gives bit 37 of an arriving
# payload word moves to a new net, and a spare OR2 beside the queue adds the
# flag.
set flight_buffer u_output.in_flight_buffer\$_DFF_P_/QN
set flight_header u_output.in_flight_header\$_DFF_P_/QN
eco_connect spare_06_inv_0   [list A $flight_buffer Y eco_flight_buffer]
eco_connect spare_06_aoi22_0 [list A1 eco_flight_buffer A2 eco_length1_no_gain B1 $flight_buffer \
    B2 eco_length0_no_gain Y eco_flight_no_gain_n]
eco_connect spare_06_nor2_0  [list A $flight_header B eco_flight_no_gain_n Y eco_header_no_gain]
eco_move_driver _13220_/Y eco_arriving_payload
eco_connect spare_03_or2_0   [list A eco_arriving_payload B eco_header_no_gain Y _04793_]

# TURNAROUND reads at word 0x00A, which read 0 before, so each read data bit takes the
# field's bit ORed in behind the released read multiplexer; ID bit 0 is ORed in at word 0.
proc word_qn {register bit} {
    set net [pin_net [released "u_regfile/$register\[$bit\]\$_DFF_P_"] QN]
    touch $net
    return $net
}

set read_at [corner_of [released {u_regfile/read_word[0]$_DFF_P_}]]
set read_zero_low [add_gate AND5x1_ASAP7_75t_R u_regfile/eco_read_zero_low $read_at \
    [list A [word_qn read_word 0] B [word_qn read_word 1] C [word_qn read_word 2] D [word_qn read_word 3] E [word_qn read_word 4]]]
set read_high_zero [add_gate AND5x1_ASAP7_75t_R u_regfile/eco_read_high_zero $read_at \
    [list A [word_qn read_word 5] B [word_qn read_word 6] C [word_qn read_word 7] D [word_qn read_word 8] E [word_qn read_word 9]]]
set read_zero [add_gate AND2x2_ASAP7_75t_R u_regfile/eco_read_zero $read_at [list A $read_zero_low B $read_high_zero]]
set read_one_three [add_gate NOR2x1_ASAP7_75t_R u_regfile/eco_read_one_three $read_at \
    [list A [word_qn read_word 1] B [word_qn read_word 3]]]
set read_low_turnaround [add_gate AND4x1_ASAP7_75t_R u_regfile/eco_read_low_turnaround $read_at \
    [list A [word_qn read_word 0] B [word_qn read_word 2] C [word_qn read_word 4] D $read_one_three]]
set read_turnaround [add_gate AND2x2_ASAP7_75t_R u_regfile/eco_read_turnaround $read_at \
    [list A $read_low_turnaround B $read_high_zero]]

for {set bit 0} {$bit < 32} {incr bit} {
    set flop [released "u_regfile/s_axil_rdata\[$bit\]\$_DFF_P_"]
    set data [pin_net $flop D]
    touch $data
    set field [expr {$bit < 16 ? "u_turnaround/last\[$bit\]" : "u_turnaround/largest\[[expr {$bit - 16}]\]"}]
    set field_net [[ord::get_db_block] findNet $field]
    if {$field_net eq "NULL"} { error "eco: no net $field" }
    set inputs [list A1 $read_turnaround A2 $field_net B $data]
    if {$bit == 0} {
        set read_data [add_gate AO211x2_ASAP7_75t_R u_regfile/eco_read_data_$bit [corner_of $flop] \
            [concat $inputs [list C $read_zero]]]
    } else {
        set read_data [add_gate AO21x1_ASAP7_75t_R u_regfile/eco_read_data_$bit [corner_of $flop] $inputs]
    }
    set input [$flop findITerm D]
    $input disconnect
    $input connect $read_data
}

# the clear register: a write to word 0x00A, as the register file decodes its other writes
set write_at [corner_of [released {u_regfile/count_clear$_DFF_P_}]]
set held_qn [list [pin_net [released {u_regfile/address_held$_DFF_P_}] QN] [pin_net [released {u_regfile/data_held$_DFF_P_}] QN]]
foreach net $held_qn { touch $net }
set write_now [add_gate NOR2x1_ASAP7_75t_R u_regfile/eco_write_now $write_at [list A [lindex $held_qn 0] B [lindex $held_qn 1]]]
set write_high_zero [add_gate AND5x1_ASAP7_75t_R u_regfile/eco_write_high_zero $write_at \
    [list A [word_qn write_word 5] B [word_qn write_word 6] C [word_qn write_word 7] D [word_qn write_word 8] E [word_qn write_word 9]]]
set write_one_three [add_gate NOR2x1_ASAP7_75t_R u_regfile/eco_write_one_three $write_at \
    [list A [word_qn write_word 1] B [word_qn write_word 3]]]
set write_low_turnaround [add_gate AND4x1_ASAP7_75t_R u_regfile/eco_write_low_turnaround $write_at \
    [list A [word_qn write_word 0] B [word_qn write_word 2] C [word_qn write_word 4] D $write_one_three]]
set clear_next [add_gate AND4x1_ASAP7_75t_R u_regfile/eco_clear_next $write_at \
    [list A $write_now B $write_high_zero C $write_low_turnaround D [dict get $boundary rst_n]]]
set clear_register [new_cell DFFHQNx1_ASAP7_75t_R {u_regfile/turnaround_clear$_DFF_P_} $write_at]
[$clear_register findITerm D] connect $clear_next
set clear_qn [new_net u_regfile/turnaround_clear_n]
[$clear_register findITerm QN] connect $clear_qn
set clear_cell [new_cell INVx1_ASAP7_75t_R u_regfile/eco_clear $write_at]
[$clear_cell findITerm A] connect $clear_qn
[$clear_cell findITerm Y] connect $clear_net

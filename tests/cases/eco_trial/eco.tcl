# ECO trial, gate-level patch

# Existing nets are reached through pins of named registers and gates, because the timing repair
# of the final database adds buffers and names new nets. Every register used here stores its RTL
# value, so its QN pin carries the inverse (checked against the reset values).

# Change A: lens table window after a protocol error (clk_pix)

set write_window {u_input.write_window$_SDFFE_PP1P_}
set protocol_abort {u_input.protocol_abort$_SDFF_PP0_}
set pipeline_enable {u_input.pipeline_enable$_SDFF_PP1_}
set frame_start {u_input.frame_start$_SDFF_PP0_}

# Check the gates of the write_window set term
# _100342_ (AO32) is frame_accept or (drain_count != 1 and not write_window), and _100343_
# (NAND2) gives the D input from it and the reset. A hold buffer may stand in front of D.
eco_expect_root [eco_pin_net $write_window D] _100343_/Y
eco_sink _100343_ _100342_/Y
eco_expect_root [eco_pin_net $write_window CLK] clk_pix
eco_expect_root [eco_pin_net $write_window SE] scan_en

# Check the pixel reset tap
# place16755 feeds the reset input of _100343_ and must carry the output of the reset mux
# _078760_, which is rst_pix inverted.
set pixel_reset_n [eco_source place16755 Y]
eco_expect_root $pixel_reset_n _078760_/Y

# Take the spares
set abort_flop [eco_take dff $write_window]
set abort_hold [eco_take oai21 $write_window]
set abort_hold_inverter [eco_take inv $write_window]
set abort_clear [eco_take nand $write_window]
set abort_next [eco_take nor $write_window]
set abort_inverter [eco_take inv $write_window]
set drain_inverter [eco_take xnor $write_window]
set window_term [eco_take aoi21 $write_window]
set pipeline_buffer [eco_take bufh $pipeline_enable]
set frame_buffer [eco_take bufh $frame_start]
set frame_repeater [eco_take bufh [eco_midpoint $frame_start $write_window]]

# Buffer the far taps at their registers
# pipeline_enable sits about 100 um and frame_start about 150 um from write_window. A spare
# buffer beside each register keeps the long wire off its QN net, which on pipeline_enable also
# drives the enables of the pixel path clock gates. The stronger of the two spare buffers
# (BUFx4f) drives the long wires: with BUFx2 their far ends slewed 0.37 to 0.42 ns at SS, over
# the 0.32 ns limit. The frame_start wire, about 175 um, still slewed 0.39 ns from one BUFx4f,
# so a second one halfway repeats it.
eco_wire $pipeline_buffer A [eco_source $pipeline_enable QN]
set pipeline_enable_n [eco_drive $pipeline_buffer Y eco_pipeline_enable_n]
eco_wire $frame_buffer A [eco_source $frame_start QN]
set frame_start_far [eco_drive $frame_buffer Y eco_frame_start_far]
eco_wire $frame_repeater A $frame_start_far
set frame_start_n [eco_drive $frame_repeater Y eco_frame_start_n]

# Connect the abort_wait register
# The spare is on no scan chain, so SI is tied low. SE follows scan enable, so that a shift
# leaves the register at 0.
eco_wire $abort_flop CLK [eco_pin_net $write_window CLK]
eco_wire $abort_flop SE [eco_pin_net $write_window SE]
eco_tie $abort_flop SI
set abort_wait_n [eco_drive $abort_flop QN eco_abort_wait_n]

# Build the hold term, protocol_abort or (abort_wait and pipeline_enable)
eco_wire $abort_hold A1 $abort_wait_n
eco_wire $abort_hold A2 $pipeline_enable_n
eco_wire $abort_hold B [eco_source $protocol_abort QN]
set abort_keep [eco_drive $abort_hold Y eco_abort_keep]
eco_wire $abort_hold_inverter A $abort_keep
set abort_keep_n [eco_drive $abort_hold_inverter Y eco_abort_keep_n]

# Clear on rst_pix or frame_start
eco_wire $abort_clear A $pixel_reset_n
eco_wire $abort_clear B $frame_start_n
set abort_clear_net [eco_drive $abort_clear Y eco_abort_clear]
eco_wire $abort_next A $abort_clear_net
eco_wire $abort_next B $abort_keep_n
eco_wire $abort_flop D [eco_drive $abort_next Y eco_abort_wait_d]

# Add the reopen term to the set term of write_window
# The new AOI21 gives (drain_count != 1) and not (abort_wait and not pipeline_enable), in place of
# (drain_count != 1) from _100341_ on the AO32. The XNOR2 with one input tied low is an inverter.
# It takes the net of the AO32 pin, behind the placement buffer there, which would otherwise be
# left without a load.
set window_pin [eco_sink _100342_ _100341_/Y]
set drain_other [eco_pin_net _100342_ $window_pin]
eco_wire $abort_inverter A $abort_wait_n
set abort_wait [eco_drive $abort_inverter Y eco_abort_wait]
eco_wire $drain_inverter A $drain_other
eco_tie $drain_inverter B
set drain_one [eco_drive $drain_inverter Y eco_drain_one]
eco_wire $window_term A1 $abort_wait
eco_wire $window_term A2 $pipeline_enable_n
eco_wire $window_term B $drain_one
eco_wire _100342_ $window_pin [eco_drive $window_term Y eco_window_set_n]

# Change B: dropped-request flag in CONTROL (clk_ring)

set consume_packet {u_ring.consume_packet$_DFFE_PP_}
set client_state {u_ring.client_state[2]$_SDFFE_PP0P_}
set reply_data {u_ring.reply_data[31]$_SDFFE_PP0P_}

# Check the header decode
# take_header is the AND of _075330_ (AND4, fed by the AND4 _075326_) and _075333_ (AND3), each
# mixing header and client terms, and _075334_ (NAND2) inverts it. Each XNOR2 moved below and
# _075326_ must feed one gate only, and every gate fed by _075330_ must also take _075333_, so that
# a clone left by the repair cannot keep the old grouping.
eco_sink _075334_ _075330_/Y
eco_sink _075334_ _075333_/Y
eco_expect_root [eco_pin_net $consume_packet CLK] clk_ring
eco_expect_root [eco_pin_net $consume_packet SE] scan_en
foreach {driver gate} {_075326_ _075330_ _075331_ _075333_ _075332_ _075333_} {
  set leaves [eco_leaves [eco_source $driver Y]]
  if {[llength $leaves] != 1 || ![string match $gate/* [lindex $leaves 0]]} {
    error "eco: $driver/Y reaches $leaves, expected $gate only"
  }
}
set pair {}
foreach gate {_075330_ _075333_} {
  lappend pair [lsort -unique [lmap leaf [eco_leaves [eco_source $gate Y]] {regsub {/[^/]+$} $leaf ""}]]
}
if {[lindex $pair 0] ne [lindex $pair 1]} {
  error "eco: the loads of _075330_ and _075333_ differ, [lindex $pair 0] against [lindex $pair 1]"
}
puts "eco: take_header is the AND of _075330_ and _075333_ at all [llength [lindex $pair 0]] of their loads"

# Regroup the header decode
# Swapping client_state[2] (on _075326_) with the node ID match of bit 3 (_075331_, on _075333_),
# and the idle term _075329_ (on _075330_) with the match of bit 1 (_075332_, on _075333_), makes
# _075330_ give header_for_node and _075333_ give client_free, and leaves take_header as it is.
set state_pin [eco_sink _075326_ $client_state/QN]
set idle_pin [eco_sink _075330_ _075329_/Y]
set match_3_pin [eco_sink _075333_ _075331_/Y]
set match_1_pin [eco_sink _075333_ _075332_/Y]
set state_2_n [eco_source $client_state QN]
set client_idle [eco_source _075329_ Y]
eco_wire _075326_ $state_pin [eco_source _075331_ Y]
eco_wire _075330_ $idle_pin [eco_source _075332_ Y]
eco_wire _075333_ $match_3_pin $state_2_n
eco_wire _075333_ $match_1_pin $client_idle

# Check the CONTROL write enable, the address decode and the ring reset
# _077928_ (OR2) is the inverted write enable of control[3:0], _077927_ (OR3) is
# request_address != CONTROL, and _076801_ (INV) gives rst_ring from the reset mux _075310_.
eco_sink _077937_ _077928_/Y
eco_sink _077928_ _077927_/Y
set ring_reset [eco_source _076801_ Y]
eco_expect_root $ring_reset _075310_/Y 1

# Check the gates of the reply_data[31] read term
# _077962_ (AND3) is the ID read term, an answered read of address 0. It also serves six other
# bits of reply_data, so only the input of _100154_ (AO21), the gate of bit 31, moves.
eco_expect_root [eco_pin_net $reply_data D] _100157_/Y
eco_sink _100157_ _100154_/Y
set reply_pin [eco_sink _100154_ _077962_/Y]

# Take the spares
set dropped_flop [eco_take dff $consume_packet]
set dropped_inverter [eco_take inv $consume_packet]
set dropped_keep [eco_take aoi22 $consume_packet]
set dropped_next [eco_take nor $consume_packet]
set read_term [eco_take nor $reply_data]
set read_or [eco_take aoi21 $reply_data]
set read_inverter [eco_take inv $reply_data]

# Connect the request_dropped register
eco_wire $dropped_flop CLK [eco_pin_net $consume_packet CLK]
eco_wire $dropped_flop SE [eco_pin_net $consume_packet SE]
eco_tie $dropped_flop SI
set dropped_n [eco_drive $dropped_flop QN eco_request_dropped_n]
eco_wire $dropped_inverter A $dropped_n
set dropped [eco_drive $dropped_inverter Y eco_request_dropped]

# Set on header_for_node and not take_header, keep unless CONTROL is written, clear on rst_ring
eco_wire $dropped_keep A1 [eco_source _075330_ Y]
eco_wire $dropped_keep A2 [eco_source _075334_ Y]
eco_wire $dropped_keep B1 [eco_source _077928_ Y]
eco_wire $dropped_keep B2 $dropped
set dropped_keep_n [eco_drive $dropped_keep Y eco_request_dropped_keep_n]
eco_wire $dropped_next A $dropped_keep_n
eco_wire $dropped_next B $ring_reset
eco_wire $dropped_flop D [eco_drive $dropped_next Y eco_request_dropped_d]

# Buffer the address decode at its gate
# _077927_ (OR3) sits about 140 um from reply_data[31], and the long wire to the spare NOR2 there
# slewed its five loads 0.46 ns at SS. A spare BUFx4f beside the OR3 drives the long wire.
set address_buffer [eco_take bufh _077927_]
eco_wire $address_buffer A [eco_source _077927_ Y]
set not_control [eco_drive $address_buffer Y eco_not_control]

# Add CONTROL bit 31 to the read term of reply_data[31]
# _077960_ (AND3) is an answered read of any register, so the term is the ID read term or
# (that and address CONTROL and request_dropped).
eco_wire $read_term A $not_control
eco_wire $read_term B $dropped_n
set control_dropped [eco_drive $read_term Y eco_control_dropped]
eco_wire $read_or A1 [eco_source _077960_ Y]
eco_wire $read_or A2 $control_dropped
eco_wire $read_or B [eco_source _077962_ Y]
set reply_31_n [eco_drive $read_or Y eco_reply_data_31_n]
eco_wire $read_inverter A $reply_31_n
eco_wire _100154_ $reply_pin [eco_drive $read_inverter Y eco_reply_data_31]

puts "eco: u_input.abort_wait is $abort_flop, u_ring.request_dropped is $dropped_flop"

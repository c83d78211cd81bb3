// Hop port partition

module hop_port
  import router_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [1:0]           scan_in,
  output logic [1:0]           scan_out,
  input  logic [1:0]           node_x,
  input  logic [1:0]           node_y,
  input  logic [WORD_BITS-1:0] link_rx_word,
  output logic [WORD_BITS-1:0] link_tx_word,
  output logic                 sw_notice_valid,
  output logic [2:0]           sw_notice_vc,
  output logic                 sw_notice_head,
  output logic                 sw_notice_tail,
  output logic [2:0]           sw_notice_route,
  input  logic                 sw_grant_valid,
  input  logic [2:0]           sw_grant_vc,
  output logic                 sw_in_valid,
  output logic [127:0]         sw_in_flit,
  input  logic                 sw_out_valid,
  input  logic [127:0]         sw_out_flit,
  input  logic                 sw_out_drop,
  input  logic                 sw_out_epoch,
  output logic                 sw_skid_credit,
  output logic                 sw_credit_valid,
  output logic [2:0]           sw_credit_vc,
  output logic                 sw_restart,
  output logic                 stat_link_up,
  output logic                 stat_crc_error,
  output logic                 stat_replay
);

  logic [1:0]                       link_state;
  logic                             buffer_valid;
  logic                             buffer_inserted;
  logic [FLIT_BITS-1:0]             buffer_flit;
  logic [2:0]                       buffer_route;
  logic                             ack_valid;
  logic [5:0]                       ack_number;
  logic                             ack_nack;
  logic                             nack_request;
  logic [5:0]                       last_accepted;
  logic                             pop_valid;
  logic [VC_BITS-1:0]               pop_vc;
  logic [NUM_VCS-1:0][OCC_BITS-1:0] occupancy;
  logic                             offer_valid;
  logic [VC_BITS-1:0]               offer_vc;
  logic                             credit_sent;
  logic [NUM_VCS-1:0]               has_credit;
  logic                             flit_sent;
  logic [VC_BITS-1:0]               flit_vc;
  logic                             head_valid;
  logic [FLIT_BITS-1:0]             head_flit;
  logic                             head_discard;
  logic                             skid_pop;
  logic [5:0]                       next_seq;
  logic                             window_room;
  logic                             replaying;
  logic                             replay_read;
  logic [5:0]                       replay_address;
  logic                             replay_valid;
  logic [5:0]                       replay_seq;
  logic [FLIT_BITS-1:0]             replay_flit;
  logic [2:0]                       replay_credit;
  logic                             word_sent;
  logic [FLIT_BITS-1:0]             word_flit;
  logic [2:0]                       word_credit;
  logic [CREDIT_HI:0]               tx_word;
  logic                             tx_zero;

  // Scan chains are stitched at layout
  assign scan_out = '0;

  // Receive path
  link_rx u_link_rx (
    .clk           (clk),
    .rst_n         (rst_n),
    .node_x        (node_x),
    .node_y        (node_y),
    .link_rx_word  (link_rx_word),
    .link_state    (link_state),
    .link_up       (stat_link_up),
    .restart       (sw_restart),
    .crc_error     (stat_crc_error),
    .buffer_valid  (buffer_valid),
    .buffer_inserted (buffer_inserted),
    .buffer_flit   (buffer_flit),
    .buffer_route  (buffer_route),
    .credit_valid  (sw_credit_valid),
    .credit_vc     (sw_credit_vc),
    .ack_valid     (ack_valid),
    .ack_number    (ack_number),
    .ack_nack      (ack_nack),
    .nack_request  (nack_request),
    .last_accepted (last_accepted)
  );

  vc_input_buffer u_vc_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (buffer_valid),
    .in_flit      (buffer_flit),
    .in_route     (buffer_route),
    .notice_valid (sw_notice_valid),
    .notice_vc    (sw_notice_vc),
    .notice_head  (sw_notice_head),
    .notice_tail  (sw_notice_tail),
    .notice_route (sw_notice_route),
    .grant_valid  (sw_grant_valid),
    .grant_vc     (sw_grant_vc),
    .out_valid    (sw_in_valid),
    .out_flit     (sw_in_flit),
    .pop_valid    (pop_valid),
    .pop_vc       (pop_vc),
    .occupancy    (occupancy)
  );

  credit_return u_credit_return (
    .clk         (clk),
    .rst_n       (rst_n),
    .link_state  (link_state),
    .occupancy   (occupancy),
    .insert_valid (buffer_inserted),
    .insert_vc   (buffer_flit[HDR_VC_HI:HDR_VC_LO]),
    .pop_valid   (pop_valid),
    .pop_vc      (pop_vc),
    .credit_sent (credit_sent),
    .offer_valid (offer_valid),
    .offer_vc    (offer_vc)
  );

  // Transmit path
  downstream_credits u_downstream_credits (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (sw_restart),
    .credit_valid (sw_credit_valid),
    .credit_vc    (sw_credit_vc),
    .flit_sent    (flit_sent),
    .flit_vc      (flit_vc),
    .has_credit   (has_credit)
  );

  tx_skid_buffer u_skid (
    .clk          (clk),
    .rst_n        (rst_n),
    .restart      (sw_restart),
    .in_valid     (sw_out_valid),
    .in_flit      (sw_out_flit),
    .in_drop      (sw_out_drop),
    .in_epoch     (sw_out_epoch),
    .head_valid   (head_valid),
    .head_flit    (head_flit),
    .head_discard (head_discard),
    .pop          (skid_pop),
    .skid_credit  (sw_skid_credit)
  );

  retry_engine u_retry (
    .clk            (clk),
    .rst_n          (rst_n),
    .restart        (sw_restart),
    .ack_valid      (ack_valid),
    .ack_number     (ack_number),
    .ack_nack       (ack_nack),
    .word_sent      (word_sent),
    .next_seq       (next_seq),
    .window_room    (window_room),
    .replaying      (replaying),
    .read_enable    (replay_read),
    .read_address   (replay_address),
    .replay_valid   (replay_valid),
    .replay_seq     (replay_seq),
    .replay_started (stat_replay)
  );

  replay_buffer u_replay_buffer (
    .clk           (clk),
    .write_enable  (word_sent),
    .write_address (next_seq),
    .write_flit    (word_flit),
    .write_credit  (word_credit),
    .read_enable   (replay_read),
    .read_address  (replay_address),
    .read_flit     (replay_flit),
    .read_credit   (replay_credit)
  );

  tx_choice u_tx_choice (
    .clk           (clk),
    .rst_n         (rst_n),
    .link_state    (link_state),
    .last_accepted (last_accepted),
    .nack_request  (nack_request),
    .head_valid    (head_valid),
    .head_flit     (head_flit),
    .head_discard  (head_discard),
    .skid_pop      (skid_pop),
    .has_credit    (has_credit),
    .flit_sent     (flit_sent),
    .flit_vc       (flit_vc),
    .offer_valid   (offer_valid),
    .offer_vc      (offer_vc),
    .credit_sent   (credit_sent),
    .next_seq      (next_seq),
    .window_room   (window_room),
    .replaying     (replaying),
    .replay_valid  (replay_valid),
    .replay_seq    (replay_seq),
    .replay_flit   (replay_flit),
    .replay_credit (replay_credit),
    .word_sent     (word_sent),
    .word_flit     (word_flit),
    .word_credit   (word_credit),
    .tx_word       (tx_word),
    .tx_zero       (tx_zero)
  );

  tx_stamp u_tx_stamp (
    .clk          (clk),
    .rst_n        (rst_n),
    .tx_word      (tx_word),
    .tx_zero      (tx_zero),
    .link_tx_word (link_tx_word)
  );

endmodule

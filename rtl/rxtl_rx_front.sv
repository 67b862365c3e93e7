// Receive path front

module rxtl_rx_front (
  input  logic          clk,
  input  logic          rst,

  // beats
  input  logic          beat_valid,
  input  logic [511:0]  beat_data,
  input  logic [63:0]   beat_mark,
  input  logic          beat_flush,

  // results
  output logic [3:0]    res_valid,
  output logic [511:0]  res_hdr,
  output logic [7:0]    res_class,
  output logic [3:0]    res_drop,
  output logic [15:0]   res_err,
  output logic [35:0]   res_quads,

  // payload streams
  output logic [2:0]    pay_rollback,
  output logic [11:0]   pay_count,
  output logic [3071:0] pay_data,
  output logic [2:0]    pay_commit,
  output logic [11:0]   pay_commit_count
);

  logic [15:0]  crc_start;
  logic         crc_valid1;
  logic         crc_carried1;
  logic         crc_nostart1;
  logic         crc_open1;
  logic [15:0]  crc_end0_1;
  logic [15:0]  crc_pos_ok;
  logic         crc_carried_ok;
  logic [639:0] slot_hdr;
  logic [39:0]  slot_count;
  logic [4:0]   slot_gap;
  logic [4:0]   slot_parity;
  logic [4:0]   slot_cut;
  logic [4:0]   slot_flush;
  logic [4:0]   slot_ecrc_ok;
  logic [9:0]   dec_class;
  logic [4:0]   dec_drop;
  logic [19:0]  dec_err;
  logic [44:0]  dec_quads;

  rxtl_aligner u_aligner (
    .clk              (clk),
    .rst              (rst),
    .beat_valid       (beat_valid),
    .beat_data        (beat_data),
    .beat_mark        (beat_mark),
    .beat_flush       (beat_flush),
    .crc_start        (crc_start),
    .crc_valid1       (crc_valid1),
    .crc_carried1     (crc_carried1),
    .crc_nostart1     (crc_nostart1),
    .crc_open1        (crc_open1),
    .crc_end0_1       (crc_end0_1),
    .crc_pos_ok       (crc_pos_ok),
    .crc_carried_ok   (crc_carried_ok),
    .slot_hdr         (slot_hdr),
    .slot_count       (slot_count),
    .slot_gap         (slot_gap),
    .slot_parity      (slot_parity),
    .slot_cut         (slot_cut),
    .slot_flush       (slot_flush),
    .slot_ecrc_ok     (slot_ecrc_ok),
    .dec_class        (dec_class),
    .dec_drop         (dec_drop),
    .dec_err          (dec_err),
    .dec_quads        (dec_quads),
    .res_valid        (res_valid),
    .res_hdr          (res_hdr),
    .res_class        (res_class),
    .res_drop         (res_drop),
    .res_err          (res_err),
    .res_quads        (res_quads),
    .pay_rollback     (pay_rollback),
    .pay_count        (pay_count),
    .pay_data         (pay_data),
    .pay_commit       (pay_commit),
    .pay_commit_count (pay_commit_count)
  );

  rxtl_ecrc u_ecrc (
    .clk        (clk),
    .rst        (rst),
    .data       (beat_data),
    .start      (crc_start),
    .valid1     (crc_valid1),
    .carried1   (crc_carried1),
    .nostart1   (crc_nostart1),
    .open1      (crc_open1),
    .end0_1     (crc_end0_1),
    .pos_ok     (crc_pos_ok),
    .carried_ok (crc_carried_ok)
  );

  // one decoder per piece, piece 0 carried in
  for (genvar r = 0; r < 5; r++) begin : g_dec
    rxtl_hdr_decoder u_dec (
      .dword0    (slot_hdr[128 * r + 96 +: 32]),
      .count     (slot_count[8 * r +: 8]),
      .gap       (slot_gap[r]),
      .parity    (slot_parity[r]),
      .cut       (slot_cut[r]),
      .flush     (slot_flush[r]),
      .ecrc_ok   (slot_ecrc_ok[r]),
      .tlp_class (dec_class[2 * r +: 2]),
      .drop      (dec_drop[r]),
      .err       (dec_err[4 * r +: 4]),
      .quads     (dec_quads[9 * r +: 9])
    );
  end

endmodule

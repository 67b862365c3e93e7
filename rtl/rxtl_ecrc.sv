// ECRC checker

module rxtl_ecrc (
  input  logic         clk,
  input  logic         rst,

  // beat, cycle 0
  input  logic [511:0] data,
  input  logic [15:0]  start,

  // beat framing, cycle 1
  input  logic         valid1,
  input  logic         carried1,
  input  logic         nostart1,
  input  logic         open1,
  input  logic [15:0]  end0_1,

  // checks, cycle 3
  output logic [15:0]  pos_ok,
  output logic         carried_ok
);

  localparam logic [31:0] POLY = 32'h04C1_1DB7;

  // Column j of block n is F^(n+1) applied to unit vector j, where F advances
  // the remainder over one zero dword. One call builds every power to stay
  // well inside the elaboration step limits.
  function automatic logic [16383:0] crc_powers();
    logic [16383:0] cols;
    logic [31:0] r;
    for (int j = 0; j < 32; j++) begin
      r = 32'd1 << j;
      for (int n = 0; n < 16; n++) begin
        for (int b = 0; b < 32; b++) begin
          r = {r[30:0], 1'b0} ^ (r[31] ? POLY : 32'd0);
        end
        cols[1024 * n + 32 * j +: 32] = r;
      end
    end
    return cols;
  endfunction

  localparam logic [16383:0] POWERS = crc_powers();

  // multiply by F^n, n from 1 to 16
  function automatic logic [31:0] crc_shift(logic [31:0] v, int n);
    logic [31:0] r;
    r = '0;
    for (int j = 0; j < 32; j++) begin
      if (v[j]) begin
        r = r ^ POWERS[1024 * (n - 1) + 32 * j +: 32];
      end
    end
    return r;
  endfunction

  // Each row is a constant mask, so synthesis sees plain XOR trees.
  function automatic logic [31:0] crc_row(int n, int i);
    logic [31:0] m;
    for (int j = 0; j < 32; j++) begin
      m[j] = POWERS[1024 * (n - 1) + 32 * j + i];
    end
    return m;
  endfunction

  // Check value at position p: the residue F*ones carried on to dword 15.
  function automatic logic [31:0] crc_residue(int p);
    logic [31:0] r;
    r = '0;
    for (int j = 0; j < 32; j++) begin
      r = r ^ POWERS[1024 * (15 - p) + 32 * j +: 32];
    end
    return r;
  endfunction

  logic [31:0] word    [16];
  logic [31:0] term    [16];
  logic [31:0] local_sum [16];
  logic [15:0] local_cut;
  logic [31:0] local1  [16];
  logic [15:0] cut1;
  logic [31:0] sum     [16];
  logic [31:0] diff    [16];
  logic [15:0] zero;
  logic [31:0] diff0;
  logic        valid2;
  logic        carried2;
  logic        nostart2;
  logic        open2;
  logic [15:0] zero2;
  logic [31:0] diff0_2;
  logic [31:0] last2;
  logic [31:0] remainder;
  logic [31:0] carry_term;

  // mirror the bits of each byte
  // The ECRC takes bit 0 of each byte first and the fold takes bit 31 first,
  // so every dword is mirrored, the digest included, which keeps the residue
  // check as it is. This costs wiring only.
  logic [31:0] mirrored [16];

  always_comb begin
    for (int p = 0; p < 16; p++) begin
      for (int b = 0; b < 32; b++) begin
        mirrored[p][b] = data[32 * p + 8 * (b / 8) + 7 - b % 8];
      end
    end
  end

  // fold each dword onto position 15
  // A start dword is complemented, which merges the initial remainder, and
  // Type[0] and EP (bits 31 and 9 once mirrored) are cleared because they
  // count as 1.
  always_comb begin
    for (int p = 0; p < 16; p++) begin
      if (start[p]) begin
        word[p] = ~mirrored[p] & ~32'h8000_0200;
      end else begin
        word[p] = mirrored[p];
      end
    end
  end

  for (genvar p = 0; p < 16; p++) begin : g_term
    for (genvar i = 0; i < 32; i++) begin : g_bit
      localparam logic [31:0] ROW = crc_row(16 - p, i);
      assign term[p][i] = ^(word[p] & ROW);
    end
  end

  // sum each TLP piece inside its quad
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      logic [31:0] upper;
      upper = start[4 * q + 3] ? term[4 * q + 3] : term[4 * q + 2] ^ term[4 * q + 3];
      local_sum[4 * q] = term[4 * q];
      local_sum[4 * q + 1] = start[4 * q + 1] ? term[4 * q + 1] : term[4 * q] ^ term[4 * q + 1];
      local_sum[4 * q + 2] = start[4 * q + 2] ? term[4 * q + 2] : local_sum[4 * q + 1] ^ term[4 * q + 2];
      local_sum[4 * q + 3] = start[4 * q + 2] || start[4 * q + 3] ? upper : local_sum[4 * q + 1] ^ upper;
      local_cut[4 * q] = start[4 * q];
      local_cut[4 * q + 1] = start[4 * q] || start[4 * q + 1];
      local_cut[4 * q + 2] = local_cut[4 * q + 1] || start[4 * q + 2];
      local_cut[4 * q + 3] = local_cut[4 * q + 2] || start[4 * q + 3];
    end
  end

  always_ff @(posedge clk) begin
    local1 <= local_sum;
    cut1 <= local_cut;
  end

  // add the sums of earlier quads
  always_comb begin
    logic [31:0] enter [4];
    enter[0] = '0;
    enter[1] = local1[3];
    enter[2] = cut1[7] ? local1[7] : local1[3] ^ local1[7];
    enter[3] = cut1[11] ? local1[11] : enter[2] ^ local1[11];
    for (int p = 0; p < 16; p++) begin
      sum[p] = cut1[p] ? local1[p] : enter[p / 4] ^ local1[p];
    end
  end

  // compare against the residue at every position
  always_comb begin
    diff0 = '0;
    for (int p = 0; p < 16; p++) begin
      diff[p] = sum[p] ^ crc_residue(p);
      zero[p] = diff[p] == 32'd0;
      if (end0_1[p]) begin
        diff0 = diff0 | diff[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid2 <= 1'b0;
    end else begin
      valid2 <= valid1;
    end
  end

  always_ff @(posedge clk) begin
    carried2 <= carried1;
    nostart2 <= nostart1;
    open2 <= open1;
    zero2 <= zero;
    diff0_2 <= diff0;
    last2 <= sum[15];
  end

  // add the remainder carried from earlier beats
  assign carry_term = crc_shift(remainder, 16);

  always_ff @(posedge clk) begin
    if (valid2 && open2) begin
      if (nostart2 && carried2) begin
        remainder <= last2 ^ carry_term;
      end else begin
        remainder <= last2;
      end
    end
  end

  always_ff @(posedge clk) begin
    pos_ok <= zero2;
    carried_ok <= diff0_2 == carry_term;
  end

endmodule

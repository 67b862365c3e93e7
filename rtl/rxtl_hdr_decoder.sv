// Header decoder

module rxtl_hdr_decoder (
  // TLP as received
  input  logic [31:0] dword0,
  input  logic [7:0]  count,
  input  logic        gap,
  input  logic        parity,
  input  logic        cut,
  input  logic        flush,
  input  logic        ecrc_ok,

  // verdict
  output logic [1:0]  tlp_class,
  output logic        drop,
  output logic [3:0]  err,
  output logic [8:0]  quads
);

  logic [2:0] fmt;
  logic [4:0] kind;
  logic       td;
  logic       ep;
  logic [9:0] length;
  logic       known;
  logic       one_dword;
  logic       length_ok;
  logic [7:0] size;
  logic       malformed;
  logic       ecrc_bad;

  assign fmt = dword0[31:29];
  assign kind = dword0[28:24];
  assign td = dword0[15];
  assign ep = dword0[14];
  assign length = dword0[9:0];

  // class from Fmt and Type
  always_comb begin
    if (kind[4:1] == 4'b0101) begin
      tlp_class = 2'd2;
    end else if (kind[4:3] == 2'b10 || (kind == 5'b00000 && fmt[1])) begin
      tlp_class = 2'd0;
    end else begin
      tlp_class = 2'd1;
    end
  end

  // accepted Fmt and Type codes
  always_comb begin
    known = 1'b0;
    one_dword = 1'b0;
    case (kind)
      5'b00000: known = !fmt[2];
      5'b00010: begin
        known = fmt == 3'b000 || fmt == 3'b010;
        one_dword = 1'b1;
      end
      5'b00100, 5'b00101: begin
        known = fmt == 3'b000 || fmt == 3'b010;
        one_dword = 1'b1;
      end
      5'b01010: known = fmt == 3'b000 || fmt == 3'b010;
      default: known = kind[4:3] == 2'b10 && (fmt == 3'b001 || fmt == 3'b011);
    endcase
  end

  // payload length and size
  // Length 0 stands for 1024 dwords and is out of range, so eight bits of
  // Length give the size of every TLP that can pass.
  always_comb begin
    if (one_dword) begin
      length_ok = length == 10'd1;
    end else begin
      length_ok = length != 10'd0 && length <= 10'd128;
    end
    size = 8'd3 + {7'd0, fmt[0]} + {7'd0, td};
    if (fmt[1]) begin
      size = size + length[7:0];
    end
  end

  assign malformed = !known || (fmt[1] && !length_ok) || count != size || gap || cut;
  assign ecrc_bad = td && !ecrc_ok;

  // verdict in priority order
  always_comb begin
    err = 4'b0000;
    if (flush) begin
      err = 4'b0000;
    end else if (parity) begin
      err = 4'b0100;
    end else if (malformed) begin
      err = 4'b0001;
    end else if (ecrc_bad) begin
      err = 4'b0010;
    end else if (ep) begin
      err = 4'b1000;
    end
  end

  assign drop = flush || err != 4'b0000;

  // data credits
  always_comb begin
    if (!fmt[1]) begin
      quads = 9'd0;
    end else if (length == 10'd0) begin
      quads = 9'd256;
    end else begin
      quads = {1'b0, length[9:2]} + {8'd0, length[1:0] != 2'b00};
    end
  end

endmodule

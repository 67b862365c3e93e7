// RXTL testbench package

`timescale 1ns/1ps

package rxtl_tb_pkg;

  // traffic classes
  localparam int CLS_P   = 0;
  localparam int CLS_NP  = 1;
  localparam int CLS_CPL = 2;

  // one-hot verdicts, as in LOG_STATUS and the reference cases
  localparam int ERR_NONE = 0;
  localparam int ERR_MALF = 1;
  localparam int ERR_ECRC = 2;
  localparam int ERR_PAR  = 4;
  localparam int ERR_POIS = 8;

  typedef enum int {
    K_MRD3, K_MRD4, K_MWR3, K_MWR4, K_IORD, K_IOWR, K_CFGRD0, K_CFGRD1,
    K_CFGWR0, K_CFGWR1, K_MSG, K_MSGD, K_CPL, K_CPLD, K_COUNT
  } kind_e;

  // scoreboard states
  localparam int ST_PENDING = 0;
  localparam int ST_LEFT    = 1;
  localparam int ST_LOST    = 2;

  // one dword of the link stream
  typedef struct packed {
    logic [31:0] data;
    logic        par;
    logic        stop;
    logic        start;
    logic        valid;
  } sdw_t;

  // one lane word as driven on the pins
  typedef struct {
    logic [127:0] data;
    logic [15:0]  mark;
    logic         valid;
    int           beat;
  } lane_word_t;

  // xorshift64* so that runs repeat on any simulator
  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rnd32();
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    return 32'((rng_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic void rng_seed(int unsigned seed);
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ ({32'h0, seed} * 64'hBF58_476D_1CE4_E5B9);
    if (rng_state == 0) rng_state = 1;
    void'(rnd32());
  endfunction

  function automatic int rnd(int lo, int hi);
    if (hi <= lo) return lo;
    return lo + int'(rnd32() % 32'(hi - lo + 1));
  endfunction

  function automatic bit chance(int pct);
    return rnd(0, 99) < pct;
  endfunction

  function automatic bit [8:0] gray_to_bin9(bit [8:0] g);
    bit [8:0] b;
    b[8] = g[8];
    for (int i = 7; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  function automatic bit [9:0] gray_to_bin10(bit [9:0] g);
    bit [9:0] b;
    b[9] = g[9];
    for (int i = 8; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  function automatic bit [3:0] id_hash(bit [15:0] id);
    return id[15:12] ^ id[11:8] ^ id[7:4] ^ id[3:0];
  endfunction

  // ECRC: reflected CRC-32 over the TLP bytes, Type[0] and EP taken as 1.
  // The complement goes into the digest with byte 0 of the result first.
  function automatic bit [31:0] ecrc_of(bit [31:0] dws[$], int count);
    bit [31:0] crc = 32'hFFFF_FFFF;
    for (int i = 0; i < count; i++) begin
      bit [31:0] d = dws[i];
      if (i == 0) begin
        d[24] = 1'b1;
        d[14] = 1'b1;
      end
      for (int k = 3; k >= 0; k--) begin
        bit [7:0] octet = d[8*k +: 8];
        for (int b = 0; b < 8; b++) begin
          bit fb = crc[0] ^ octet[b];
          crc = crc >> 1;
          if (fb) crc = crc ^ 32'hEDB8_8320;
        end
      end
    end
    crc = ~crc;
    return {crc[7:0], crc[15:8], crc[23:16], crc[31:24]};
  endfunction

  // class from Fmt and Type alone
  function automatic int class_of(bit [31:0] dw0);
    bit [2:0] fmt = dw0[31:29];
    bit [4:0] typ = dw0[28:24];
    if (typ == 5'b01010 || typ == 5'b01011) return CLS_CPL;
    if (typ[4:3] == 2'b10) return CLS_P;
    if (typ == 5'b00000 && fmt[1]) return CLS_P;
    return CLS_NP;
  endfunction

  function automatic int data_credits_of(bit [31:0] dw0);
    int len = (dw0[9:0] == 0) ? 1024 : int'(dw0[9:0]);
    if (!dw0[30]) return 0;
    return (len + 3) / 4;
  endfunction

  function automatic string kind_name(kind_e k);
    case (k)
      K_MRD3:   return "MRd3";
      K_MRD4:   return "MRd4";
      K_MWR3:   return "MWr3";
      K_MWR4:   return "MWr4";
      K_IORD:   return "IORd";
      K_IOWR:   return "IOWr";
      K_CFGRD0: return "CfgRd0";
      K_CFGRD1: return "CfgRd1";
      K_CFGWR0: return "CfgWr0";
      K_CFGWR1: return "CfgWr1";
      K_MSG:    return "Msg";
      K_MSGD:   return "MsgD";
      K_CPL:    return "Cpl";
      K_CPLD:   return "CplD";
      default:  return "raw";
    endcase
  endfunction

  function automatic bit has_data(kind_e k);
    return k inside {K_MWR3, K_MWR4, K_IOWR, K_CFGWR0, K_CFGWR1, K_MSGD, K_CPLD};
  endfunction

  // a run or a barrier group of NP or Cpl TLPs
  class tlp_group;
    int barrier;
    int members;
    int last_seq;
  endclass

  class tlp_c;
    int unsigned seq;
    tlp_group    grp;
    tlp_group    run;
    kind_e       kind = K_COUNT;
    bit [31:0]   dw[$];
    bit          bad_par[$];
    int          gap_after = -1;
    bit          no_end;
    int          err;
    int          cls;
    int          hdr_dws;
    bit [127:0]  hdr;
    bit [31:0]   payload[$];
    int          dcred;
    bit [15:0]   id;
    bit          ido;
    bit          ro;
    int          state;
    bit          optional;
    int          last_beat = -1;
    int          start_dword = -1;
    longint      cycle0 = -1;
    longint      sure_edge = -1;
    longint      left_edge = -1;
    realtime     sent_time;

    function string describe();
      return $sformatf("#%0d %s cls %0d len %0d dws %0d err %0d hdr %032h",
                       seq, kind_name(kind), cls, dw[0][9:0], dw.size(), err, hdr);
    endfunction

    // derive the expectations from the dwords
    function void finish(int verdict);
      err   = verdict;
      cls   = class_of(dw[0]);
      dcred = data_credits_of(dw[0]);
      id    = (dw.size() > 1) ? dw[1][31:16] : 16'h0;
      ido   = dw[0][18];
      ro    = dw[0][13];
      hdr_dws = dw[0][29] ? 4 : 3;
      hdr = '0;
      for (int i = 0; i < hdr_dws && i < dw.size(); i++) hdr[127-32*i -: 32] = dw[i];
      payload.delete();
      if (verdict == ERR_NONE && dw[0][30]) begin
        int len = (dw[0][9:0] == 0) ? 1024 : int'(dw[0][9:0]);
        for (int i = 0; i < len; i++) payload.push_back(dw[hdr_dws + i]);
      end
      while (bad_par.size() < dw.size()) bad_par.push_back(1'b0);
    endfunction

    function void flip_last(bit [31:0] mask);
      dw[dw.size() - 1] = dw[dw.size() - 1] ^ mask;
    endfunction

    function void add_ecrc();
      dw[0][15] = 1'b1;
      dw.push_back(ecrc_of(dw, dw.size()));
    endfunction
  endclass

  // Wrap each queue in an object. The simulator loses pushes made through a variable
  // index into an array of queues.
  class tlp_list;
    tlp_c items[$];
    function void push(tlp_c t); items.push_back(t); endfunction
    function int size(); return items.size(); endfunction
    function tlp_c at(int i); return items[i]; endfunction
    function tlp_c pop(); return items.pop_front(); endfunction
    function void remove(int i); items.delete(i); endfunction
    function void clear(); items.delete(); endfunction
  endclass

  class lane_fifo;
    lane_word_t words[$];
    function void push(lane_word_t w); words.push_back(w); endfunction
    function int size(); return words.size(); endfunction
    function lane_word_t pop(); return words.pop_front(); endfunction
    function void clear(); words.delete(); endfunction
  endclass

  function automatic int default_len(kind_e k);
    case (k)
      K_IOWR, K_CFGWR0, K_CFGWR1: return 1;
      K_MWR3, K_MWR4, K_MSGD, K_CPLD: return rnd(1, 128);
      default: return rnd(0, 1023);
    endcase
  endfunction

  // a well-formed TLP with random fields; len < 0 picks one
  function automatic tlp_c make_tlp(kind_e k, int len = -1, int td = -1, int ido = -1, int ro = -1,
                                    int id = -1);
    tlp_c t = new();
    bit [2:0] fmt;
    bit [4:0] typ;
    bit [31:0] d0;
    int hdws;
    int plen;
    t.kind = k;
    case (k)
      K_MRD3:   begin fmt = 3'b000; typ = 5'b00000; end
      K_MRD4:   begin fmt = 3'b001; typ = 5'b00000; end
      K_MWR3:   begin fmt = 3'b010; typ = 5'b00000; end
      K_MWR4:   begin fmt = 3'b011; typ = 5'b00000; end
      K_IORD:   begin fmt = 3'b000; typ = 5'b00010; end
      K_IOWR:   begin fmt = 3'b010; typ = 5'b00010; end
      K_CFGRD0: begin fmt = 3'b000; typ = 5'b00100; end
      K_CFGRD1: begin fmt = 3'b000; typ = 5'b00101; end
      K_CFGWR0: begin fmt = 3'b010; typ = 5'b00100; end
      K_CFGWR1: begin fmt = 3'b010; typ = 5'b00101; end
      K_MSG:    begin fmt = 3'b001; typ = {2'b10, 3'(rnd(0, 7))}; end
      K_MSGD:   begin fmt = 3'b011; typ = {2'b10, 3'(rnd(0, 7))}; end
      K_CPL:    begin fmt = 3'b000; typ = 5'b01010; end
      default:  begin fmt = 3'b010; typ = 5'b01010; end
    endcase
    if (len < 0) len = default_len(k);
    if (k inside {K_IOWR, K_CFGWR0, K_CFGWR1}) len = 1;
    d0 = rnd32();
    d0[31:29] = fmt;
    d0[28:24] = typ;
    d0[15] = 1'b0;
    d0[14] = 1'b0;
    d0[9:0] = 10'(len);
    if (ido >= 0) d0[18] = ido[0];
    if (ro >= 0) d0[13] = ro[0];
    t.dw.push_back(d0);
    hdws = fmt[0] ? 4 : 3;
    for (int i = 1; i < hdws; i++) t.dw.push_back(rnd32());
    if (id >= 0) t.dw[1][31:16] = 16'(id);
    plen = fmt[1] ? ((len == 0) ? 1024 : len) : 0;
    for (int i = 0; i < plen; i++) t.dw.push_back(rnd32());
    if (td < 0) td = chance(25);
    if (td != 0) t.add_ecrc();
    t.finish(ERR_NONE);
    return t;
  endfunction

  // a TLP built from given dwords, verdict given
  function automatic tlp_c make_raw(bit [31:0] dws[$], int verdict);
    tlp_c t = new();
    t.dw = dws;
    t.finish(verdict);
    return t;
  endfunction

  function automatic kind_e random_kind();
    return kind_e'(rnd(0, int'(K_COUNT) - 1));
  endfunction

  function automatic kind_e kind_of_class(int c);
    case (c)
      CLS_P: begin
        int r = rnd(0, 5);
        return (r < 2) ? K_MWR3 : (r < 4) ? K_MWR4 : (r == 4) ? K_MSG : K_MSGD;
      end
      CLS_NP: begin
        kind_e ks[8] = '{K_MRD3, K_MRD4, K_IORD, K_IOWR, K_CFGRD0, K_CFGRD1, K_CFGWR0, K_CFGWR1};
        return ks[rnd(0, 7)];
      end
      default: return chance(50) ? K_CPL : K_CPLD;
    endcase
  endfunction

endpackage

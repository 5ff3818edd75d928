`timescale 1ns / 1ps

module cdfa_rates_tb;

  localparam logic [11:0] REG_LOAD = 12'h010;
  localparam logic [11:0] REG_STATUS = 12'h014;
  localparam logic [11:0] REG_DECISION = 12'h018;
  localparam logic [11:0] REG_IRQ_STATUS = 12'h020;
  localparam logic [11:0] REG_MAP = 12'h040;
  localparam logic [11:0] REG_TOTAL = 12'h080;
  localparam int DEPTH = 16384;
  localparam int WARM_BEATS = 256;

  // clocks and resets
  real period_ns = 0.952;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(period_ns / 2.0) clk = ~clk;

  initial begin
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  // ports
  logic         tok_tvalid = 1'b0;
  logic         tok_tready;
  logic [63:0]  tok_tdata = '0;
  logic [7:0]   tok_tkeep = '0;
  logic         tok_tlast = 1'b0;
  logic         tok_tuser = 1'b0;
  logic         rpl_tvalid = 1'b0;
  logic         rpl_tready;
  logic [63:0]  rpl_tdata = '0;
  logic [7:0]   rpl_tkeep = '0;
  logic         rpl_tlast = 1'b0;
  logic         byt_tvalid;
  logic [63:0]  byt_tdata;
  logic [7:0]   byt_tkeep;
  logic         byt_tlast;
  logic         byt_tdest;
  logic [7:0]   byt_tuser;
  logic         axi_arvalid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_rvalid = 1'b0;
  logic         axi_rready;
  logic [255:0] axi_rdata = '0;
  logic         axi_rlast = 1'b0;
  logic         axi_awvalid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_wvalid;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bready;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [3:0]   apb_pstrb = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         apb_irq;
  logic [15:0]  scan_out;

  cdfa dut (
    .clk(clk), .pclk(pclk), .rst_n(rst_n), .presetn(presetn),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(16'h0), .scan_out(scan_out),
    .tok_tvalid(tok_tvalid), .tok_tready(tok_tready), .tok_tdata(tok_tdata), .tok_tkeep(tok_tkeep),
    .tok_tlast(tok_tlast), .tok_tuser(tok_tuser),
    .rpl_tvalid(rpl_tvalid), .rpl_tready(rpl_tready), .rpl_tdata(rpl_tdata), .rpl_tkeep(rpl_tkeep),
    .rpl_tlast(rpl_tlast),
    .byt_tvalid(byt_tvalid), .byt_tready(1'b1), .byt_tdata(byt_tdata), .byt_tkeep(byt_tkeep),
    .byt_tlast(byt_tlast), .byt_tdest(byt_tdest), .byt_tuser(byt_tuser),
    .axi_arvalid(axi_arvalid), .axi_arready(1'b1), .axi_araddr(axi_araddr), .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize), .axi_arburst(axi_arburst),
    .axi_rvalid(axi_rvalid), .axi_rready(axi_rready), .axi_rdata(axi_rdata), .axi_rresp(2'b00),
    .axi_rlast(axi_rlast),
    .axi_awvalid(axi_awvalid), .axi_awready(1'b0), .axi_awaddr(axi_awaddr), .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize), .axi_awburst(axi_awburst),
    .axi_wvalid(axi_wvalid), .axi_wready(1'b0), .axi_wdata(axi_wdata), .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_bvalid(1'b0), .axi_bready(axi_bready), .axi_bresp(2'b00),
    .apb_psel(apb_psel), .apb_penable(apb_penable), .apb_pwrite(apb_pwrite), .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata), .apb_pstrb(apb_pstrb), .apb_prdata(apb_prdata), .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr), .apb_irq(apb_irq)
  );

  int errors = 0;
  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20)
      $display("%t RATES ERROR: %s", $realtime, text);
  endtask

  // APB manager, one access at a time, driving 1 ns after a pclk edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int waits;
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'hF : 4'h0;
    @(posedge pclk);
    #1.0;
    apb_penable = 1'b1;
    waits = 0;
    rdata = '0;
    forever begin
      @(negedge pclk);
      if (apb_pready) begin
        rdata = apb_prdata;
        if (apb_pslverr)
          fail($sformatf("access to 0x%03h ended with pslverr", address));
        break;
      end
      waits++;
      if (waits > 10000) begin
        fail($sformatf("access to 0x%03h not completed", address));
        break;
      end
    end
    @(posedge pclk);
    #1.0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'h0, data);
  endtask

  // context memory: set 0 at address 0, read bursts answered back to back, no writes expected
  logic [255:0] memory [768];
  logic [31:0]  read_address [$];
  logic [7:0]   read_length [$];
  int           read_beat = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
      read_address.delete();
      read_length.delete();
      read_beat = 0;
    end else begin
      if (axi_arvalid) begin
        if (axi_araddr >= 32'(768 * 32) || axi_arsize != 3'd5 || axi_arburst != 2'b01)
          fail($sformatf("read burst at 0x%08h, size %0d, burst %0d", axi_araddr, axi_arsize, axi_arburst));
        read_address.push_back(axi_araddr);
        read_length.push_back(axi_arlen);
      end
      if (axi_awvalid || axi_wvalid)
        fail("write burst, though no frame refreshes");
      if (!axi_rvalid || axi_rready) begin
        if (read_address.size() != 0) begin
          int row;
          row = int'(read_address[0] >> 5) + read_beat;
          axi_rvalid <= 1'b1;
          axi_rdata <= (row < 768) ? memory[row] : '0;
          axi_rlast <= (read_beat == int'(read_length[0]));
          if (read_beat == int'(read_length[0])) begin
            read_beat = 0;
            void'(read_address.pop_front());
            void'(read_length.pop_front());
          end else begin
            read_beat++;
          end
        end else begin
          axi_rvalid <= 1'b0;
        end
      end
    end
  end

  // streams: {tuser, tlast, tkeep, tdata} a beat, and whether the beat is in the window
  logic [73:0] token_beats [DEPTH];
  bit          token_measured [DEPTH];
  int          token_length = 0;
  int          token_position = 0;
  bit          token_enable = 1'b0;
  longint      token_offered = 0;
  longint      token_taken = 0;

  logic [73:0] replay_beats [DEPTH];
  bit          replay_measured [DEPTH];
  int          replay_length = 0;
  int          replay_position = 0;
  bit          replay_enable = 1'b0;
  bit          replay_started = 1'b0;
  longint      replay_offered = 0;
  longint      replay_taken = 0;

  // tok_tready and rpl_tready are sampled at the edge, and a valid beat is held until taken
  always @(posedge clk) begin
    if (tok_tvalid && token_measured[token_position]) begin
      token_offered++;
      if (tok_tready)
        token_taken++;
    end
    if (tok_tvalid && tok_tready)
      token_position++;
    if (!tok_tvalid || tok_tready) begin
      if (token_enable && token_position < token_length) begin
        tok_tvalid <= 1'b1;
        {tok_tuser, tok_tlast, tok_tkeep, tok_tdata} <= token_beats[token_position];
      end else begin
        tok_tvalid <= 1'b0;
      end
    end
  end

  // the wait of the first beat for the encode to start is not counted
  always @(posedge clk) begin
    if (rpl_tvalid && replay_measured[replay_position] && (replay_started || rpl_tready)) begin
      replay_offered++;
      if (rpl_tready)
        replay_taken++;
    end
    if (rpl_tvalid && rpl_tready) begin
      replay_position++;
      replay_started = 1'b1;
    end
    if (!rpl_tvalid || rpl_tready) begin
      if (replay_enable && replay_position < replay_length) begin
        rpl_tvalid <= 1'b1;
        rpl_tlast <= replay_beats[replay_position][72];
        rpl_tkeep <= replay_beats[replay_position][71:64];
        rpl_tdata <= replay_beats[replay_position][63:0];
      end else begin
        rpl_tvalid <= 1'b0;
      end
    end
  end

  // byte sink, each lane's tiles against the reference in order
  typedef byte unsigned byte_list_t [$];
  byte_list_t expect_bytes [2][$];
  int         expect_tiles [2][$];
  byte_list_t got [2];
  int         tiles_checked = 0;

  always @(posedge clk) begin
    if (rst_n && byt_tvalid) begin
      int lane;
      lane = int'(byt_tdest);
      for (int i = 0; i < 8; i++)
        if (byt_tkeep[i])
          got[lane].push_back(byt_tdata[8*i +: 8]);
      if (byt_tlast) begin
        if (expect_bytes[lane].size() == 0) begin
          fail($sformatf("lane %0d: unexpected tile %0d", lane, byt_tuser));
        end else begin
          byte_list_t want;
          int tile;
          want = expect_bytes[lane].pop_front();
          tile = expect_tiles[lane].pop_front();
          if (int'(byt_tuser) != tile)
            fail($sformatf("lane %0d: tile %0d, expected %0d", lane, byt_tuser, tile));
          if (want.size() != got[lane].size()) begin
            fail($sformatf("lane %0d tile %0d: %0d bytes, expected %0d", lane, tile, got[lane].size(), want.size()));
          end else begin
            for (int i = 0; i < want.size(); i++)
              if (want[i] != got[lane][i]) begin
                fail($sformatf("lane %0d tile %0d byte %0d: %02x, expected %02x", lane, tile, i, got[lane][i],
                               want[i]));
                break;
              end
          end
          tiles_checked++;
        end
        got[lane] = {};
      end
    end
  end

  // context map and primary rows
  int map_base [16];
  int map_count [16];
  int map_nsyms [16];
  int nsyms_of [768];

  task automatic set_map(input int t, input int base, input int count, input int nsyms);
    map_base[t] = base;
    map_count[t] = count;
    map_nsyms[t] = nsyms;
  endtask

  function automatic void make_primary();
    for (int r = 0; r < 768; r++) begin
      int n;
      int level;
      logic [255:0] word;
      n = nsyms_of[r];
      word = '0;
      level = 32768;
      for (int i = 0; i < n - 1; i++) begin
        level = level - 1 - $urandom_range((level - 1) / (n - i));
        if (level < 0)
          level = 0;
        word[16*i +: 16] = 16'(level);
      end
      word[255:240] = 16'($urandom_range(65535));
      memory[r] = word;
    end
  endfunction

  function automatic logic [31:0] make_token(input int t, input int index, input int symbol, input int tile = 0,
                                             input bit start = 1'b0, input bit last = 1'b0);
    return {6'd0, last, start, 8'(tile), 4'(t), 8'(index), 4'(symbol)};
  endfunction

  // reference counts and the C0 total of the sweep
  int unsigned counts [768][16];
  bit          bad_reference = 1'b0;

  function automatic void count_token(input logic [31:0] token);
    int t;
    int row;
    t = int'(token[15:12]);
    row = map_base[t] + int'(token[11:4]);
    if (int'(token[11:4]) >= map_count[t] || row > 767 || int'(token[3:0]) >= map_nsyms[t])
      $fatal(1, "token 0x%08h is in error under the map", token);
    if (counts[row][token[3:0]] < 65535)
      counts[row][token[3:0]]++;
  endfunction

  function automatic int symbol_cost(input int diff);
    int m;
    int f;
    int table_value [16] = '{0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15};
    if (diff <= 0)
      return 255;
    if (diff >= 32768)
      return 0;
    m = 0;
    while ((diff >> (m + 1)) != 0)
      m++;
    f = ((diff << 4) >> m) & 15;
    return 16 * (15 - m) - table_value[f];
  endfunction

  function automatic longint c0_total();
    longint total;
    total = 0;
    for (int r = 0; r < 768; r++)
      for (int s = 0; s < 16; s++)
        if (counts[r][s] != 0) begin
          int fl;
          int fh;
          fl = (s == 0) ? 32768 : int'(memory[r][16*(s-1) +: 16]);
          fh = (s == 15) ? 0 : int'(memory[r][16*s +: 16]);
          total += longint'(counts[r][s]) * longint'(symbol_cost(fl - fh));
        end
    return total;
  endfunction

  // reference coder and adaptation
  typedef int row_t [16];

  longint ref_low;
  longint ref_rng;
  int     ref_cnt;
  int     ref_values [$];

  function automatic row_t row_of(input logic [255:0] data);
    row_t r;
    for (int i = 0; i < 16; i++)
      r[i] = int'(data[16*i +: 16]);
    return r;
  endfunction

  function automatic void adapt(ref row_t r, input int s, input int n);
    int count;
    int rate;
    count = r[15];
    rate = 3 + ((count > 15) ? 1 : 0) + ((count > 31) ? 1 : 0) + ((n >= 4) ? 2 : 1);
    for (int i = 0; i < n - 1; i++) begin
      if (i < s)
        r[i] = r[i] + ((32768 - r[i]) >> rate);
      else
        r[i] = r[i] - (r[i] >> rate);
    end
    if (count < 32)
      r[15] = count + 1;
  endfunction

  function automatic int bit_length(input longint v);
    int b = 0;
    while (v != 0) begin
      b++;
      v = v >> 1;
    end
    return b;
  endfunction

  function automatic void ref_encode(input int fl, input int fh, input int s, input int n);
    longint a;
    longint u;
    longint v;
    longint m;
    int d;
    int c;
    int t;
    a = ref_rng >> 8;
    v = ((a * (fh >> 6)) >> 1) + 4 * (n - 1 - s);
    if (s == 0)
      u = ref_rng;
    else
      u = ((a * (fl >> 6)) >> 1) + 4 * (n - s);
    ref_low = ref_low + (ref_rng - u);
    ref_rng = u - v;
    d = 16 - bit_length(ref_rng);
    c = ref_cnt;
    t = c + d;
    if (t >= 0) begin
      c = c + 16;
      m = (longint'(1) << c) - 1;
      if (t >= 8) begin
        ref_values.push_back(int'(ref_low >> c));
        ref_low = ref_low & m;
        c = c - 8;
        m = m >> 8;
      end
      ref_values.push_back(int'(ref_low >> c));
      t = c + d - 24;
      ref_low = ref_low & m;
    end
    ref_low = ref_low << d;
    ref_rng = ref_rng << d;
    ref_cnt = t;
  endfunction

  function automatic void ref_flush();
    longint e;
    longint m;
    longint nmask;
    int c;
    int t;
    c = ref_cnt;
    t = c + 10;
    m = 'h3FFF;
    e = ((ref_low + m) & ~m) | (m + 1);
    if (t > 0) begin
      nmask = (longint'(1) << (c + 16)) - 1;
      do begin
        ref_values.push_back(int'(e >> (c + 16)));
        e = e & nmask;
        t = t - 8;
        c = c - 8;
        nmask = nmask >> 8;
      end while (t > 0);
    end
  endfunction

  // one lane's tiles as tokens, coded by the reference as they are made
  logic [31:0] lane_tokens [2][$];
  int          lane_open_at [2];

  function automatic int row_of_token(input logic [31:0] token);
    return map_base[token[15:12]] + int'(token[11:4]);
  endfunction

  task automatic add_tile(input int lane, input int tile, input int rows [$], input int length, input int repeat_pct,
                          input bit rotate);
    row_t state [int];
    byte_list_t out;
    int row;
    int carry;
    ref_low = 0;
    ref_rng = 32768;
    ref_cnt = -9;
    ref_values.delete();
    row = rows[$urandom_range(rows.size() - 1)];
    for (int k = 0; k < length; k++) begin
      int s;
      int n;
      int fl;
      int fh;
      row_t r;
      logic [31:0] token;
      if (k != 0 && $urandom_range(99) >= repeat_pct)
        row = rows[$urandom_range(rows.size() - 1)];
      if (rotate)
        row = rows[k % rows.size()];
      n = nsyms_of[row];
      if ($urandom_range(3) == 0)
        s = $urandom_range(n - 1);
      else
        s = $urandom_range(n > 2 ? 1 : 0);
      if (!state.exists(row)) begin
        r = row_of(memory[row]);
        r[15] = 0;
        state[row] = r;
      end
      r = state[row];
      fl = (s == 0) ? 32768 : r[s - 1];
      fh = (s == 15) ? 0 : r[s];
      ref_encode(fl, fh, s, n);
      adapt(r, s, n);
      state[row] = r;
      token = token_for_row(row, s);
      token[23:16] = 8'(tile);
      token[24] = (k == 0);
      token[25] = (k == length - 1);
      lane_tokens[lane].push_back(token);
    end
    ref_flush();
    out = {};
    foreach (ref_values[i])
      out.push_back(8'(ref_values[i]));
    carry = 0;
    for (int i = ref_values.size() - 1; i >= 0; i--) begin
      carry = ref_values[i] + carry;
      out[i] = 8'(carry);
      carry = carry >> 8;
    end
    expect_bytes[lane].push_back(out);
    expect_tiles[lane].push_back(tile);
  endtask

  // a row's type: its own entry where the class gives each row one, else the third of the table
  bit row_types = 1'b0;
  int type_of_row [768];

  function automatic logic [31:0] token_for_row(input int row, input int s);
    int t;
    t = row_types ? type_of_row[row] : row / 256;
    return make_token(t, row - map_base[t], s);
  endfunction

  function automatic void rows_in(ref int list [$], input int bank_mask, input int count, input int start);
    list = {};
    for (int r = start; list.size() < count; r = (r + 37) % 768)
      if (bank_mask[r % 3])
        list.push_back(r);
  endfunction

  // the window opens once every row of the lane's tile has been touched, as in the lane's unit testbench
  function automatic int window_start(input int lane);
    int seen [int];
    int open_at;
    open_at = 0;
    foreach (lane_tokens[lane][k])
      if (!seen.exists(row_of_token(lane_tokens[lane][k]))) begin
        seen[row_of_token(lane_tokens[lane][k])] = 1;
        open_at = k;
      end
    return (open_at + 16 > 64) ? open_at + 16 : 64;
  endfunction

  // token classes of the histogram's unit testbench
  function automatic logic [31:0] class_token(input string kind, input int position);
    case (kind)
      "coefficient": begin
        int pick;
        pick = $urandom_range(11);
        if (pick < 6) return make_token(3, pick, $urandom_range(3));
        else if (pick < 10) return make_token(7, pick - 6, $urandom_range(1));
        else return make_token(8, pick - 10, $urandom_range(2));
      end
      "one_word": return make_token(0, 200, $urandom_range(7));
      "one_count": return make_token(0, 57, 5);
      "bank_16_words": return make_token(0, 3 * $urandom_range(15), $urandom_range(7));
      "bank_32_words": return make_token(0, 3 * (position % 32), $urandom_range(7));
      default: return make_token($urandom_range(2), $urandom_range(255), $urandom_range(15));
    endcase
  endfunction

  function automatic bit token_class(input string kind);
    return kind == "coefficient" || kind == "one_word" || kind == "one_count" || kind == "bank_16_words"
      || kind == "bank_32_words" || kind == "uniform";
  endfunction

  function automatic void push_token_beat(input logic [31:0] token0, input logic [31:0] token1, input bit last,
                                          input bit measured);
    count_token(token0);
    count_token(token1);
    token_beats[token_length] = {1'b0, last, 8'h11, token1, token0};
    token_measured[token_length] = measured;
    token_length++;
  endfunction

  function automatic void push_header();
    token_beats[token_length] = {1'b1, 1'b0, 8'h00, 64'h0};
    token_measured[token_length] = 1'b0;
    token_length++;
  endfunction

  // traffic of a token class: one frame of 4,000 beats, counted from beat 256
  task automatic make_token_frame(input string kind);
    for (int r = 0; r < 768; r++)
      nsyms_of[r] = 2 + (r * 7) % 15;
    set_map(0, 0, 256, 16);
    set_map(1, 256, 256, 16);
    set_map(2, 512, 256, 16);
    set_map(3, 100, 6, 4);
    set_map(7, 106, 4, 2);
    set_map(8, 110, 2, 3);
    make_primary();
    push_header();
    for (int b = 0; b < 4000; b++)
      push_token_beat(class_token(kind, 2 * b), class_token(kind, 2 * b + 1), b == 3999, b >= WARM_BEATS);
  endtask

  // traffic of a lane class: each lane codes the class on its own draw, and the replay carries a
  // token for each lane on every beat
  task automatic make_lane_frame(input string kind);
    int list [$];
    int length;
    int repeat_pct;
    bit rotate;
    bit first_touches;
    first_touches = 1'b0;
    rotate = 1'b0;
    repeat_pct = 0;
    length = 2000;
    case (kind)
      "lane_eight_rows": begin
        rows_in(list, 7, 8, 200);
        length = 4000;
        repeat_pct = 50;
      end
      "lane_one_bank": rows_in(list, 1, 12, 0);
      "lane_sixteen_rows": rows_in(list, 7, 16, 300);
      "lane_rotation": begin
        rows_in(list, 7, 16, 300);
        rotate = 1'b1;
      end
      "lane_first_touch": first_touches = 1'b1;
      default: $fatal(1, "unknown class %s", kind);
    endcase

    // rows of the small classes get an entry each, so that their alphabets are those of the lane's
    // unit testbench; the first-touch tiles reach rows all over the table, which three entries of
    // sixteen symbols cover
    if (first_touches) begin
      for (int r = 0; r < 768; r++)
        nsyms_of[r] = 16;
      set_map(0, 0, 256, 16);
      set_map(1, 256, 256, 16);
      set_map(2, 512, 256, 16);
    end else begin
      row_types = 1'b1;
      for (int r = 0; r < 768; r++)
        nsyms_of[r] = 2 + (r * 7) % 15;
      foreach (list[i]) begin
        set_map(i, list[i], 1, nsyms_of[list[i]]);
        type_of_row[list[i]] = i;
      end
    end
    make_primary();

    if (first_touches) begin
      for (int t = 0; t < 40; t++)
        for (int lane = 0; lane < 2; lane++) begin
          rows_in(list, 7, 6, $urandom_range(767));
          add_tile(lane, 2 * t + lane, list, 40, 50, 1'b0);
        end
    end else begin
      for (int lane = 0; lane < 2; lane++)
        add_tile(lane, lane, list, length, repeat_pct, rotate);
    end

    push_header();
    for (int k = 0; k < lane_tokens[0].size(); k++)
      push_token_beat(lane_tokens[0][k], lane_tokens[1][k], k == lane_tokens[0].size() - 1, 1'b0);
    begin
      int first;
      first = first_touches ? 0 : ((window_start(0) > window_start(1)) ? window_start(0) : window_start(1));
      for (int k = 0; k < lane_tokens[0].size(); k++) begin
        replay_beats[k] = {1'b0, k == lane_tokens[0].size() - 1, 8'h11, lane_tokens[1][k], lane_tokens[0][k]};
        replay_measured[k] = (k >= first);
      end
      replay_length = lane_tokens[0].size();
    end
  endtask

  // configuration, a load of C0, and the frame's decision against the reference total
  task automatic configure();
    for (int t = 0; t < 16; t++)
      write_register(REG_MAP + 12'(4 * t), 32'(map_base[t] & 10'h3FF) | (32'(map_count[t] & 9'h1FF) << 12)
                                           | (32'(map_nsyms[t] & 5'h1F) << 24));
  endtask

  task automatic wait_status(input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] status;
    for (int poll = 0; poll < 4000; poll++) begin
      read_register(REG_STATUS, status);
      if ((status & mask) == value)
        return;
    end
    fail($sformatf("%s: STATUS 0x%08h", what, status));
  endtask

  task automatic check_decision();
    logic [31:0] data;
    logic [31:0] low;
    logic [31:0] high;
    longint expected;
    longint total;
    bit seen;
    seen = 1'b0;
    for (int poll = 0; poll < 20000 && !seen; poll++) begin
      read_register(REG_IRQ_STATUS, data);
      seen = data[0];
    end
    if (!seen) begin
      fail("no decision");
      return;
    end
    write_register(REG_IRQ_STATUS, 32'h1);
    expected = c0_total() + (bad_reference ? 1 : 0);
    for (int attempt = 0; attempt < 20; attempt++) begin
      read_register(REG_DECISION, data);
      read_register(REG_TOTAL, low);
      read_register(REG_TOTAL + 12'h4, high);
      total = {24'd0, high[7:0], low};
      if (total == expected && data[31:16] == 16'd0)
        break;
    end
    if (data[31:16] != 16'd0 || data[1:0] != 2'd0 || data[6] || data[7])
      fail($sformatf("DECISION 0x%08h, expected frame 0 on C0 without errors", data));
    if (total != expected)
      fail($sformatf("total of C0 %0d, expected %0d", total, expected));
    else
      $display("%t decision of frame 0: C0 total %0d as the reference", $realtime, total);
  endtask

  string kind;
  int seed;

  initial begin
    real period_arg;
    longint start;
    if ($value$plusargs("period_ns=%f", period_arg))
      period_ns = period_arg;
    if (!$value$plusargs("class=%s", kind))
      kind = "coefficient";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    bad_reference = $test$plusargs("bad_reference");

    for (int t = 0; t < 16; t++)
      set_map(t, 0, 0, 0);
    for (int r = 0; r < 768; r++)
      for (int s = 0; s < 16; s++)
        counts[r][s] = 0;
    if (token_class(kind))
      make_token_frame(kind);
    else
      make_lane_frame(kind);
    if (bad_reference && expect_bytes[0].size() != 0)
      expect_bytes[0][0][0] = expect_bytes[0][0][0] ^ 8'h01;

    // both resets, then the map, a load of C0 and the image in the core before the frame
    repeat (8) @(posedge pclk);
    @(negedge clk);
    rst_n = 1'b1;
    presetn = 1'b1;
    configure();
    write_register(REG_LOAD, 32'h0);
    wait_status(32'h0000_00B1, 32'h0000_0001, "load of C0");

    start = cycle;
    token_enable = 1'b1;
    while (token_position < token_length && cycle - start < 400000)
      @(posedge clk);
    if (token_position < token_length)
      fail($sformatf("token stream stopped at beat %0d of %0d", token_position, token_length));
    check_decision();

    if (token_class(kind)) begin
      $display("FIGURE token_rate %0.4f (%0d beats taken in %0d cycles from beat %0d)",
               2.0 * real'(token_taken) / real'(token_offered), token_taken, token_offered, WARM_BEATS);
    end else begin
      start = cycle;
      replay_enable = 1'b1;
      while ((replay_position < replay_length || expect_bytes[0].size() != 0 || expect_bytes[1].size() != 0)
             && cycle - start < 400000)
        @(posedge clk);
      if (replay_position < replay_length || expect_bytes[0].size() != 0 || expect_bytes[1].size() != 0)
        fail($sformatf("replay stopped at beat %0d of %0d with %0d and %0d tiles left", replay_position,
                       replay_length, expect_bytes[0].size(), expect_bytes[1].size()));
      wait_status(32'h0000_0100, 32'h0, "end of the encode");
      $display("FIGURE lane_rate %0.4f (%0d beats of two tokens taken in %0d cycles, %0d tiles checked)",
               real'(replay_taken) / real'(replay_offered), replay_taken, replay_offered, tiles_checked);
    end
    $display("FIGURE cycles %0d", cycle);
    $display("RATES %s class %s seed %0d", (errors == 0) ? "PASS" : "FAIL", kind, seed);
    $finish;
  end

  initial begin
    #(1000000.0);
    $display("RATES FAIL watchdog");
    $finish;
  end

endmodule

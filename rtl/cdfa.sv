module cdfa #(
  parameter int SCORE_SLICES = 8
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         tok_tvalid,
  output logic         tok_tready,
  input  logic [63:0]  tok_tdata,
  input  logic [7:0]   tok_tkeep,
  input  logic         tok_tlast,
  input  logic         tok_tuser,

  input  logic         rpl_tvalid,
  output logic         rpl_tready,
  input  logic [63:0]  rpl_tdata,
  input  logic [7:0]   rpl_tkeep,
  input  logic         rpl_tlast,

  output logic         byt_tvalid,
  input  logic         byt_tready,
  output logic [63:0]  byt_tdata,
  output logic [7:0]   byt_tkeep,
  output logic         byt_tlast,
  output logic         byt_tdest,
  output logic [7:0]   byt_tuser,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [31:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [31:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq
);

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // resets
  logic rst;
  logic prst;

  cdfa_reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .rst   (rst)
  );

  cdfa_reset_sync u_apb_reset (
    .clk   (pclk),
    .rst_n (presetn),
    .rst   (prst)
  );

  // configuration image and register crossing
  logic [15:0][31:0] cfg_map;
  logic [3:0][31:0]  cfg_set_base;
  logic              cfg_valid;
  logic              load_valid;
  logic [1:0]        load_set;
  logic              load_ready;
  logic [3:0]        loaded;
  logic              load_active;
  logic              load_held;
  logic              load_done;
  logic              load_error;
  logic              save_done;
  logic              save_error;
  logic              encode_busy;
  logic              status_decision;
  logic [1:0]        status_primary;
  logic              status_refresh;
  logic [1:0]        status_target;
  logic              status_token_error;
  logic              status_header_error;
  logic [15:0]       status_frame;
  logic [3:0][39:0]  totals;
  logic [15:0]       sweep_cycles;
  logic [15:0]       sweep_latency;
  logic [7:0]        decision_cycles;
  logic [1:0]        token_error_inc;
  logic [1:0]        replay_error;

  cdfa_apb_regs #(
    .SCORE_SLICES (SCORE_SLICES)
  ) u_apb_regs (
    .pclk                  (pclk),
    .prst                  (prst),
    .clk                   (clk),
    .rst                   (rst),
    .apb_psel              (apb_psel),
    .apb_penable           (apb_penable),
    .apb_pwrite            (apb_pwrite),
    .apb_paddr             (apb_paddr),
    .apb_pwdata            (apb_pwdata),
    .apb_pstrb             (apb_pstrb),
    .apb_prdata            (apb_prdata),
    .apb_pready            (apb_pready),
    .apb_pslverr           (apb_pslverr),
    .apb_irq               (apb_irq),
    .cfg_map               (cfg_map),
    .cfg_set_base          (cfg_set_base),
    .cfg_valid             (cfg_valid),
    .load_valid            (load_valid),
    .load_set              (load_set),
    .load_ready            (load_ready),
    .loaded                (loaded),
    .load_active           (load_active),
    .load_held             (load_held),
    .load_done             (load_done),
    .load_error            (load_error),
    .save_done             (save_done),
    .save_error            (save_error),
    .encode_busy           (encode_busy),
    .decision_event        (status_decision),
    .decision_primary      (status_primary),
    .decision_refresh      (status_refresh),
    .decision_target       (status_target),
    .decision_token_error  (status_token_error),
    .decision_header_error (status_header_error),
    .decision_frame        (status_frame),
    .totals                (totals),
    .sweep_cycles          (sweep_cycles),
    .sweep_latency         (sweep_latency),
    .decision_cycles       (decision_cycles),
    .token_error_inc       (token_error_inc),
    .replay_error          (replay_error)
  );

  // token intake
  logic        accept_enable;
  logic        beat_valid;
  logic        beat_ready;
  logic        beat_header;
  logic [63:0] beat_data;
  logic [1:0]  beat_keep;
  logic        beat_last;

  cdfa_token_in u_token_in (
    .clk           (clk),
    .rst           (rst),
    .accept_enable (accept_enable),
    .tok_tvalid    (tok_tvalid),
    .tok_tready    (tok_tready),
    .tok_tdata     (tok_tdata),
    .tok_tkeep     (tok_tkeep),
    .tok_tlast     (tok_tlast),
    .tok_tuser     (tok_tuser),
    .out_valid     (beat_valid),
    .out_ready     (beat_ready),
    .out_header    (beat_header),
    .out_data      (beat_data),
    .out_keep      (beat_keep),
    .out_last      (beat_last)
  );

  logic           mapped_valid;
  logic           mapped_ready;
  logic           mapped_header;
  logic           mapped_last;
  logic [1:0]     mapped_token;
  logic [1:0][9:0] mapped_row;
  logic [1:0][3:0] mapped_sym;
  logic [1:0]     mapped_error;
  logic [2:0]     header_mask;
  logic           header_refresh_allowed;
  logic [1:0]     header_target;
  logic [7:0]     header_update_tile;
  logic           header_error;

  cdfa_context_map u_token_map (
    .clk             (clk),
    .rst             (rst),
    .cfg_map         (cfg_map),
    .in_valid        (beat_valid),
    .in_ready        (beat_ready),
    .in_header       (beat_header),
    .in_data         (beat_data),
    .in_keep         (beat_keep),
    .in_last         (beat_last),
    .out_valid       (mapped_valid),
    .out_ready       (mapped_ready),
    .out_header      (mapped_header),
    .out_last        (mapped_last),
    .tok_valid       (mapped_token),
    .row             (mapped_row),
    .sym             (mapped_sym),
    .nsyms           (),
    .error           (mapped_error),
    .tile            (),
    .tile_start      (),
    .tile_end        (),
    .mask            (header_mask),
    .refresh_allowed (header_refresh_allowed),
    .target          (header_target),
    .update_tile     (header_update_tile),
    .header_error    (header_error)
  );

  // histogram and its two sets
  logic [1:0]        set_clear;
  logic              frame_open;
  logic              open_set;
  logic [2:0]        open_mask;
  logic              open_refresh_allowed;
  logic [1:0]        open_target;
  logic [7:0]        open_update_tile;
  logic              open_header_error;
  logic              frame_close;
  logic              close_set;
  logic              token_error;
  logic              frame_settled;
  logic              settled_set;
  logic              init_valid;
  logic [7:0]        init_word;

  logic [1:0][1:0]       hist_req_valid;
  logic [1:0][1:0][9:0]  hist_req_row;
  logic [1:0][1:0][1:0]  hist_req_halves;
  logic [1:0][1:0]       hist_req_write;
  logic [1:0][1:0][255:0] hist_req_wdata;
  logic [1:0][1:0]       hist_req_grant;
  logic [1:0]            hist_rsp_valid;
  logic [1:0][255:0]     hist_rsp_data;

  cdfa_histogram u_histogram (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .in_valid             (mapped_valid),
    .in_ready             (mapped_ready),
    .in_header            (mapped_header),
    .in_last              (mapped_last),
    .tok_valid            (mapped_token),
    .row                  (mapped_row),
    .sym                  (mapped_sym),
    .error                (mapped_error),
    .mask                 (header_mask),
    .refresh_allowed      (header_refresh_allowed),
    .target               (header_target),
    .update_tile          (header_update_tile),
    .header_error         (header_error),
    .set_clear            (set_clear),
    .frame_open           (frame_open),
    .open_set             (open_set),
    .open_mask            (open_mask),
    .open_refresh_allowed (open_refresh_allowed),
    .open_target          (open_target),
    .open_update_tile     (open_update_tile),
    .open_header_error    (open_header_error),
    .frame_close          (frame_close),
    .close_set            (close_set),
    .token_error          (token_error),
    .token_count          (),
    .frame_settled        (frame_settled),
    .settled_set          (settled_set),
    .error_count_inc      (token_error_inc),
    .h0_req_valid         (hist_req_valid[0]),
    .h0_req_row           (hist_req_row[0]),
    .h0_req_halves        (hist_req_halves[0]),
    .h0_req_write         (hist_req_write[0]),
    .h0_req_wdata         (hist_req_wdata[0]),
    .h0_req_grant         (hist_req_grant[0]),
    .h0_rsp_valid         (hist_rsp_valid[0]),
    .h0_rsp_data          (hist_rsp_data[0]),
    .h1_req_valid         (hist_req_valid[1]),
    .h1_req_row           (hist_req_row[1]),
    .h1_req_halves        (hist_req_halves[1]),
    .h1_req_write         (hist_req_write[1]),
    .h1_req_wdata         (hist_req_wdata[1]),
    .h1_req_grant         (hist_req_grant[1]),
    .h1_rsp_valid         (hist_rsp_valid[1]),
    .h1_rsp_data          (hist_rsp_data[1])
  );

  // sweep ports of the histogram sets: port 2 reads, port 3 clears
  logic [1:0]          sweep_read_valid;
  logic [9:0]          sweep_read_row;
  logic [1:0]          sweep_read_halves;
  logic [1:0]          sweep_read_grant;
  logic [1:0][127:0]   sweep_read_data;
  logic [1:0]          sweep_clear_valid;
  logic [9:0]          sweep_clear_row;
  logic [1:0]          sweep_clear_halves;
  logic [1:0]          sweep_clear_grant;

  logic [1:0][3:0]        hstore_req_valid;
  logic [1:0][3:0][9:0]   hstore_req_row;
  logic [1:0][3:0][1:0]   hstore_req_halves;
  logic [1:0][3:0]        hstore_req_write;
  logic [1:0][3:0][255:0] hstore_req_wdata;
  logic [1:0][3:0]        hstore_req_grant;
  logic [1:0][3:0]        hstore_rsp_valid;
  logic [1:0][3:0][255:0] hstore_rsp_data;

  for (genvar k = 0; k < 2; k++) begin : g_hstore_ports
    assign hstore_req_valid[k] = {sweep_clear_valid[k], sweep_read_valid[k], hist_req_valid[k][1], hist_req_valid[k][0]};
    assign hstore_req_row[k] = {sweep_clear_row, sweep_read_row, hist_req_row[k][1], hist_req_row[k][0]};
    assign hstore_req_halves[k] = {sweep_clear_halves, sweep_read_halves, hist_req_halves[k][1], hist_req_halves[k][0]};
    assign hstore_req_write[k] = {1'b1, 1'b0, hist_req_write[k][1], hist_req_write[k][0]};
    assign hstore_req_wdata[k] = {256'd0, 256'd0, hist_req_wdata[k][1], hist_req_wdata[k][0]};
    assign hist_req_grant[k] = hstore_req_grant[k][1:0];
    assign sweep_read_grant[k] = hstore_req_grant[k][2];
    assign sweep_clear_grant[k] = hstore_req_grant[k][3];
    assign hist_rsp_valid[k] = hstore_rsp_valid[k][1];
    assign hist_rsp_data[k] = hstore_rsp_data[k][1];
    assign sweep_read_data[k] = hstore_rsp_data[k][2][127:0];
  end

  cdfa_store #(
    .NPORTS (4),
    .WIDE   (4'b0000)
  ) u_store_h0 (
    .clk        (clk),
    .rst        (rst),
    .init_valid (init_valid),
    .init_word  (init_word),
    .req_valid  (hstore_req_valid[0]),
    .req_row    (hstore_req_row[0]),
    .req_halves (hstore_req_halves[0]),
    .req_write  (hstore_req_write[0]),
    .req_wdata  (hstore_req_wdata[0]),
    .req_grant  (hstore_req_grant[0]),
    .rsp_valid  (hstore_rsp_valid[0]),
    .rsp_data   (hstore_rsp_data[0])
  );

  cdfa_store #(
    .NPORTS (4),
    .WIDE   (4'b0000)
  ) u_store_h1 (
    .clk        (clk),
    .rst        (rst),
    .init_valid (init_valid),
    .init_word  (init_word),
    .req_valid  (hstore_req_valid[1]),
    .req_row    (hstore_req_row[1]),
    .req_halves (hstore_req_halves[1]),
    .req_write  (hstore_req_write[1]),
    .req_wdata  (hstore_req_wdata[1]),
    .req_grant  (hstore_req_grant[1]),
    .rsp_valid  (hstore_rsp_valid[1]),
    .rsp_data   (hstore_rsp_data[1])
  );

  // candidate sets: port 0 context store, port 1 sweep
  logic [3:0]        cand_req_valid;
  logic [3:0][9:0]   cand_req_row;
  logic [3:0][1:0]   cand_req_halves;
  logic [3:0]        cand_req_write;
  logic [3:0][255:0] cand_req_wdata;
  logic [3:0]        cand_req_grant;
  logic [3:0]        cand_rsp_valid;
  logic [3:0][255:0] cand_rsp_data;
  logic [3:0]        cand_read_valid;
  logic [9:0]        cand_read_row;
  logic [1:0]        cand_read_halves;
  logic [3:0]        cand_read_grant;
  logic [3:0][127:0] cand_read_data;

  logic [3:0][1:0]        cstore_req_valid;
  logic [3:0][1:0][9:0]   cstore_req_row;
  logic [3:0][1:0][1:0]   cstore_req_halves;
  logic [3:0][1:0]        cstore_req_write;
  logic [3:0][1:0][255:0] cstore_req_wdata;
  logic [3:0][1:0]        cstore_req_grant;
  logic [3:0][1:0]        cstore_rsp_valid;
  logic [3:0][1:0][255:0] cstore_rsp_data;

  for (genvar k = 0; k < 4; k++) begin : g_cstore_ports
    assign cstore_req_valid[k] = {cand_read_valid[k], cand_req_valid[k]};
    assign cstore_req_row[k] = {cand_read_row, cand_req_row[k]};
    assign cstore_req_halves[k] = {cand_read_halves, cand_req_halves[k]};
    assign cstore_req_write[k] = {1'b0, cand_req_write[k]};
    assign cstore_req_wdata[k] = {256'd0, cand_req_wdata[k]};
    assign cand_req_grant[k] = cstore_req_grant[k][0];
    assign cand_read_grant[k] = cstore_req_grant[k][1];
    assign cand_rsp_valid[k] = cstore_rsp_valid[k][0];
    assign cand_rsp_data[k] = cstore_rsp_data[k][0];
    assign cand_read_data[k] = cstore_rsp_data[k][1][127:0];
  end

  cdfa_store #(
    .NPORTS (2),
    .WIDE   (2'b01)
  ) u_store_c0 (
    .clk        (clk),
    .rst        (rst),
    .init_valid (1'b0),
    .init_word  (8'd0),
    .req_valid  (cstore_req_valid[0]),
    .req_row    (cstore_req_row[0]),
    .req_halves (cstore_req_halves[0]),
    .req_write  (cstore_req_write[0]),
    .req_wdata  (cstore_req_wdata[0]),
    .req_grant  (cstore_req_grant[0]),
    .rsp_valid  (cstore_rsp_valid[0]),
    .rsp_data   (cstore_rsp_data[0])
  );

  cdfa_store #(
    .NPORTS (2),
    .WIDE   (2'b01)
  ) u_store_c1 (
    .clk        (clk),
    .rst        (rst),
    .init_valid (1'b0),
    .init_word  (8'd0),
    .req_valid  (cstore_req_valid[1]),
    .req_row    (cstore_req_row[1]),
    .req_halves (cstore_req_halves[1]),
    .req_write  (cstore_req_write[1]),
    .req_wdata  (cstore_req_wdata[1]),
    .req_grant  (cstore_req_grant[1]),
    .rsp_valid  (cstore_rsp_valid[1]),
    .rsp_data   (cstore_rsp_data[1])
  );

  cdfa_store #(
    .NPORTS (2),
    .WIDE   (2'b01)
  ) u_store_c2 (
    .clk        (clk),
    .rst        (rst),
    .init_valid (1'b0),
    .init_word  (8'd0),
    .req_valid  (cstore_req_valid[2]),
    .req_row    (cstore_req_row[2]),
    .req_halves (cstore_req_halves[2]),
    .req_write  (cstore_req_write[2]),
    .req_wdata  (cstore_req_wdata[2]),
    .req_grant  (cstore_req_grant[2]),
    .rsp_valid  (cstore_rsp_valid[2]),
    .rsp_data   (cstore_rsp_data[2])
  );

  cdfa_store #(
    .NPORTS (2),
    .WIDE   (2'b01)
  ) u_store_c3 (
    .clk        (clk),
    .rst        (rst),
    .init_valid (1'b0),
    .init_word  (8'd0),
    .req_valid  (cstore_req_valid[3]),
    .req_row    (cstore_req_row[3]),
    .req_halves (cstore_req_halves[3]),
    .req_write  (cstore_req_write[3]),
    .req_wdata  (cstore_req_wdata[3]),
    .req_grant  (cstore_req_grant[3]),
    .rsp_valid  (cstore_rsp_valid[3]),
    .rsp_data   (cstore_rsp_data[3])
  );

  // cost engine
  logic       sweep_start;
  logic       sweep_set;
  logic [3:0] sweep_allowed;
  logic       decision_valid;
  logic [1:0] decision_primary;
  logic       sweep_done;

  cdfa_cost_engine #(
    .SCORE_SLICES (SCORE_SLICES)
  ) u_cost_engine (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .sweep_start         (sweep_start),
    .sweep_set           (sweep_set),
    .sweep_allowed       (sweep_allowed),
    .hist_read_valid     (sweep_read_valid),
    .hist_read_row       (sweep_read_row),
    .hist_read_halves    (sweep_read_halves),
    .hist_read_grant     (sweep_read_grant),
    .hist_read_data      (sweep_read_data),
    .hist_clear_valid    (sweep_clear_valid),
    .hist_clear_row      (sweep_clear_row),
    .hist_clear_halves   (sweep_clear_halves),
    .hist_clear_grant    (sweep_clear_grant),
    .cand_read_valid     (cand_read_valid),
    .cand_read_row       (cand_read_row),
    .cand_read_halves    (cand_read_halves),
    .cand_read_grant     (cand_read_grant),
    .cand_read_data      (cand_read_data),
    .decision_valid      (decision_valid),
    .decision_primary    (decision_primary),
    .totals              (totals),
    .sweep_done          (sweep_done),
    .sweep_cycles        (sweep_cycles),
    .sweep_latency       (sweep_latency),
    .decision_cycles     (decision_cycles)
  );

  // frame control
  logic        target_invalidate;
  logic [1:0]  target_invalidate_set;
  logic [3:0]  load_hold;
  logic        enc_start;
  logic [1:0]  enc_primary;
  logic        enc_refresh;
  logic [1:0]  enc_target;
  logic [7:0]  enc_update_tile;
  logic        enc_accept;
  logic        replay_end;
  logic        refresh_start;
  logic        refresh_done;
  logic [1:0]  lane_valid;
  logic [1:0]  lane_ready;
  logic [1:0]  lane_idle;

  cdfa_frame_ctrl u_frame_ctrl (
    .clk                   (clk),
    .rst                   (rst),
    .cfg_valid             (cfg_valid),
    .init_valid            (init_valid),
    .init_word             (init_word),
    .accept_enable         (accept_enable),
    .set_clear             (set_clear),
    .frame_open            (frame_open),
    .open_set              (open_set),
    .open_mask             (open_mask),
    .open_refresh_allowed  (open_refresh_allowed),
    .open_target           (open_target),
    .open_update_tile      (open_update_tile),
    .open_header_error     (open_header_error),
    .frame_close           (frame_close),
    .close_set             (close_set),
    .token_error           (token_error),
    .frame_settled         (frame_settled),
    .settled_set           (settled_set),
    .sweep_start           (sweep_start),
    .sweep_set             (sweep_set),
    .sweep_allowed         (sweep_allowed),
    .decision_valid        (decision_valid),
    .decision_primary      (decision_primary),
    .sweep_done            (sweep_done),
    .loaded                (loaded),
    .load_active           (load_active),
    .load_hold             (load_hold),
    .target_invalidate     (target_invalidate),
    .target_invalidate_set (target_invalidate_set),
    .enc_start             (enc_start),
    .enc_primary           (enc_primary),
    .enc_refresh           (enc_refresh),
    .enc_target            (enc_target),
    .enc_update_tile       (enc_update_tile),
    .enc_accept            (enc_accept),
    .replay_end            (replay_end),
    .lane_valid            (lane_valid),
    .lane_idle             (lane_idle),
    .refresh_start         (refresh_start),
    .refresh_done          (refresh_done),
    .encode_busy           (encode_busy),
    .status_decision       (status_decision),
    .status_primary        (status_primary),
    .status_refresh        (status_refresh),
    .status_target         (status_target),
    .status_token_error    (status_token_error),
    .status_header_error   (status_header_error),
    .status_frame          (status_frame)
  );

  // replay intake
  logic [1:0][9:0] lane_row;
  logic [1:0][3:0] lane_sym;
  logic [1:0][4:0] lane_nsyms;
  logic [1:0]      lane_start;
  logic [1:0]      lane_end;
  logic [1:0][7:0] lane_tile;

  cdfa_replay_in u_replay_in (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .cfg_map         (cfg_map),
    .enc_start       (enc_start),
    .enc_accept      (enc_accept),
    .rpl_tvalid      (rpl_tvalid),
    .rpl_tready      (rpl_tready),
    .rpl_tdata       (rpl_tdata),
    .rpl_tkeep       (rpl_tkeep),
    .rpl_tlast       (rpl_tlast),
    .lane_valid      (lane_valid),
    .lane_ready      (lane_ready),
    .lane_row        (lane_row),
    .lane_sym        (lane_sym),
    .lane_nsyms      (lane_nsyms),
    .lane_start      (lane_start),
    .lane_end        (lane_end),
    .lane_tile       (lane_tile),
    .error_count_inc (replay_error),
    .replay_end      (replay_end)
  );

  // lanes and their stores
  logic [1:0]        cs_req_valid;
  logic [1:0][9:0]   cs_req_row;
  logic [1:0]        cs_req_target;
  logic [1:0]        cs_req_write;
  logic [1:0][255:0] cs_req_wdata;
  logic [1:0]        cs_req_grant;
  logic [1:0]        cs_rsp_valid;
  logic [1:0][255:0] cs_rsp_data;

  logic [1:0]        byte_valid;
  logic [1:0]        byte_ready;
  logic [1:0][63:0]  byte_data;
  logic [1:0][7:0]   byte_keep;
  logic [1:0]        byte_last;
  logic [1:0][7:0]   byte_tile;

  logic [1:0]        lstore_wr_valid;
  logic [1:0][9:0]   lstore_wr_row;
  logic [1:0][1:0]   lstore_wr_halves;
  logic [1:0][255:0] lstore_wr_data;
  logic [1:0]        lstore_rd_valid;
  logic [1:0][9:0]   lstore_rd_row;
  logic [1:0][1:0]   lstore_rd_halves;

  logic [1:0][1:0]        lstore_req_grant;
  logic [1:0][1:0]        lstore_rsp_valid;
  logic [1:0][1:0][255:0] lstore_rsp_data;

  cdfa_lane u_lane0 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tok_valid       (lane_valid[0]),
    .tok_ready       (lane_ready[0]),
    .tok_row         (lane_row[0]),
    .tok_sym         (lane_sym[0]),
    .tok_nsyms       (lane_nsyms[0]),
    .tok_start       (lane_start[0]),
    .tok_end         (lane_end[0]),
    .tok_tile        (lane_tile[0]),
    .enc_start       (enc_start),
    .enc_primary     (enc_primary),
    .enc_refresh     (enc_refresh),
    .enc_target      (enc_target),
    .enc_update_tile (enc_update_tile),
    .idle            (lane_idle[0]),
    .l_wr_valid      (lstore_wr_valid[0]),
    .l_wr_row        (lstore_wr_row[0]),
    .l_wr_halves     (lstore_wr_halves[0]),
    .l_wr_data       (lstore_wr_data[0]),
    .l_wr_grant      (lstore_req_grant[0][0]),
    .l_rd_valid      (lstore_rd_valid[0]),
    .l_rd_row        (lstore_rd_row[0]),
    .l_rd_halves     (lstore_rd_halves[0]),
    .l_rd_grant      (lstore_req_grant[0][1]),
    .l_rd_rsp_valid  (lstore_rsp_valid[0][1]),
    .l_rd_rsp_data   (lstore_rsp_data[0][1]),
    .cs_req_valid    (cs_req_valid[0]),
    .cs_req_row      (cs_req_row[0]),
    .cs_req_target   (cs_req_target[0]),
    .cs_req_write    (cs_req_write[0]),
    .cs_req_wdata    (cs_req_wdata[0]),
    .cs_req_grant    (cs_req_grant[0]),
    .cs_rsp_valid    (cs_rsp_valid[0]),
    .cs_rsp_data     (cs_rsp_data[0]),
    .byte_valid      (byte_valid[0]),
    .byte_ready      (byte_ready[0]),
    .byte_data       (byte_data[0]),
    .byte_keep       (byte_keep[0]),
    .byte_last       (byte_last[0]),
    .byte_tile       (byte_tile[0])
  );

  cdfa_lane u_lane1 (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .tok_valid       (lane_valid[1]),
    .tok_ready       (lane_ready[1]),
    .tok_row         (lane_row[1]),
    .tok_sym         (lane_sym[1]),
    .tok_nsyms       (lane_nsyms[1]),
    .tok_start       (lane_start[1]),
    .tok_end         (lane_end[1]),
    .tok_tile        (lane_tile[1]),
    .enc_start       (enc_start),
    .enc_primary     (enc_primary),
    .enc_refresh     (enc_refresh),
    .enc_target      (enc_target),
    .enc_update_tile (enc_update_tile),
    .idle            (lane_idle[1]),
    .l_wr_valid      (lstore_wr_valid[1]),
    .l_wr_row        (lstore_wr_row[1]),
    .l_wr_halves     (lstore_wr_halves[1]),
    .l_wr_data       (lstore_wr_data[1]),
    .l_wr_grant      (lstore_req_grant[1][0]),
    .l_rd_valid      (lstore_rd_valid[1]),
    .l_rd_row        (lstore_rd_row[1]),
    .l_rd_halves     (lstore_rd_halves[1]),
    .l_rd_grant      (lstore_req_grant[1][1]),
    .l_rd_rsp_valid  (lstore_rsp_valid[1][1]),
    .l_rd_rsp_data   (lstore_rsp_data[1][1]),
    .cs_req_valid    (cs_req_valid[1]),
    .cs_req_row      (cs_req_row[1]),
    .cs_req_target   (cs_req_target[1]),
    .cs_req_write    (cs_req_write[1]),
    .cs_req_wdata    (cs_req_wdata[1]),
    .cs_req_grant    (cs_req_grant[1]),
    .cs_rsp_valid    (cs_rsp_valid[1]),
    .cs_rsp_data     (cs_rsp_data[1]),
    .byte_valid      (byte_valid[1]),
    .byte_ready      (byte_ready[1]),
    .byte_data       (byte_data[1]),
    .byte_keep       (byte_keep[1]),
    .byte_last       (byte_last[1]),
    .byte_tile       (byte_tile[1])
  );

  cdfa_store #(
    .NPORTS (2),
    .WIDE   (2'b11)
  ) u_store_l0 (
    .clk        (clk),
    .rst        (rst),
    .init_valid (1'b0),
    .init_word  (8'd0),
    .req_valid  ({lstore_rd_valid[0], lstore_wr_valid[0]}),
    .req_row    ({lstore_rd_row[0], lstore_wr_row[0]}),
    .req_halves ({lstore_rd_halves[0], lstore_wr_halves[0]}),
    .req_write  (2'b01),
    .req_wdata  ({256'd0, lstore_wr_data[0]}),
    .req_grant  (lstore_req_grant[0]),
    .rsp_valid  (lstore_rsp_valid[0]),
    .rsp_data   (lstore_rsp_data[0])
  );

  cdfa_store #(
    .NPORTS (2),
    .WIDE   (2'b11)
  ) u_store_l1 (
    .clk        (clk),
    .rst        (rst),
    .init_valid (1'b0),
    .init_word  (8'd0),
    .req_valid  ({lstore_rd_valid[1], lstore_wr_valid[1]}),
    .req_row    ({lstore_rd_row[1], lstore_wr_row[1]}),
    .req_halves ({lstore_rd_halves[1], lstore_wr_halves[1]}),
    .req_write  (2'b01),
    .req_wdata  ({256'd0, lstore_wr_data[1]}),
    .req_grant  (lstore_req_grant[1]),
    .rsp_valid  (lstore_rsp_valid[1]),
    .rsp_data   (lstore_rsp_data[1])
  );

  // context store and memory port
  logic         ld_start;
  logic [31:0]  ld_base;
  logic         ld_valid;
  logic         ld_ready;
  logic [255:0] ld_data;
  logic         ld_done;
  logic         ld_error;
  logic         sv_start;
  logic [31:0]  sv_base;
  logic         sv_valid;
  logic         sv_ready;
  logic [255:0] sv_data;
  logic         sv_done;
  logic         sv_error;

  cdfa_context_store u_context_store (
    .clk                   (clk),
    .rst                   (rst),
    .scan_en               (scan_en),
    .cfg_set_base          (cfg_set_base),
    .load_valid            (load_valid),
    .load_set              (load_set),
    .load_ready            (load_ready),
    .load_hold             (load_hold),
    .loaded                (loaded),
    .load_active           (load_active),
    .load_held             (load_held),
    .load_done             (load_done),
    .load_error            (load_error),
    .save_done             (save_done),
    .save_error            (save_error),
    .enc_start             (enc_start),
    .enc_primary           (enc_primary),
    .enc_refresh           (enc_refresh),
    .enc_target            (enc_target),
    .target_invalidate     (target_invalidate),
    .target_invalidate_set (target_invalidate_set),
    .refresh_start         (refresh_start),
    .refresh_done          (refresh_done),
    .cs_req_valid          (cs_req_valid),
    .cs_req_row            (cs_req_row),
    .cs_req_target         (cs_req_target),
    .cs_req_write          (cs_req_write),
    .cs_req_wdata          (cs_req_wdata),
    .cs_req_grant          (cs_req_grant),
    .cs_rsp_valid          (cs_rsp_valid),
    .cs_rsp_data           (cs_rsp_data),
    .c_req_valid           (cand_req_valid),
    .c_req_row             (cand_req_row),
    .c_req_halves          (cand_req_halves),
    .c_req_write           (cand_req_write),
    .c_req_wdata           (cand_req_wdata),
    .c_req_grant           (cand_req_grant),
    .c_rsp_valid           (cand_rsp_valid),
    .c_rsp_data            (cand_rsp_data),
    .ld_start              (ld_start),
    .ld_base               (ld_base),
    .ld_valid              (ld_valid),
    .ld_ready              (ld_ready),
    .ld_data               (ld_data),
    .ld_done               (ld_done),
    .ld_error              (ld_error),
    .sv_start              (sv_start),
    .sv_base               (sv_base),
    .sv_valid              (sv_valid),
    .sv_ready              (sv_ready),
    .sv_data               (sv_data),
    .sv_done               (sv_done),
    .sv_error              (sv_error)
  );

  cdfa_axi_manager u_axi_manager (
    .clk         (clk),
    .rst         (rst),
    .ld_start    (ld_start),
    .ld_base     (ld_base),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data),
    .ld_done     (ld_done),
    .ld_error    (ld_error),
    .sv_start    (sv_start),
    .sv_base     (sv_base),
    .sv_valid    (sv_valid),
    .sv_ready    (sv_ready),
    .sv_data     (sv_data),
    .sv_done     (sv_done),
    .sv_error    (sv_error),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp)
  );

  // byte stream
  cdfa_byte_out u_byte_out (
    .clk        (clk),
    .rst        (rst),
    .byte_valid (byte_valid),
    .byte_ready (byte_ready),
    .byte_data  (byte_data),
    .byte_keep  (byte_keep),
    .byte_last  (byte_last),
    .byte_tile  (byte_tile),
    .byt_tvalid (byt_tvalid),
    .byt_tready (byt_tready),
    .byt_tdata  (byt_tdata),
    .byt_tkeep  (byt_tkeep),
    .byt_tlast  (byt_tlast),
    .byt_tdest  (byt_tdest),
    .byt_tuser  (byt_tuser)
  );

endmodule

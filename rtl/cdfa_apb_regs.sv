module cdfa_apb_regs #(
  parameter int SCORE_SLICES = 32
) (
  input  logic              pclk,
  input  logic              prst,
  input  logic              clk,
  input  logic              rst,

  input  logic              apb_psel,
  input  logic              apb_penable,
  input  logic              apb_pwrite,
  input  logic [11:0]       apb_paddr,
  input  logic [31:0]       apb_pwdata,
  input  logic [3:0]        apb_pstrb,
  output logic [31:0]       apb_prdata,
  output logic              apb_pready,
  output logic              apb_pslverr,
  output logic              apb_irq,

  output logic [15:0][31:0] cfg_map,
  output logic [3:0][31:0]  cfg_set_base,
  output logic              cfg_valid,

  output logic              load_valid,
  output logic [1:0]        load_set,
  input  logic              load_ready,

  input  logic [3:0]        loaded,
  input  logic              load_active,
  input  logic              load_held,
  input  logic              load_done,
  input  logic              load_error,
  input  logic              save_done,
  input  logic              save_error,
  input  logic              encode_busy,
  input  logic              decision_event,
  input  logic [1:0]        decision_primary,
  input  logic              decision_refresh,
  input  logic [1:0]        decision_target,
  input  logic              decision_token_error,
  input  logic              decision_header_error,
  input  logic [15:0]       decision_frame,
  input  logic [3:0][39:0]  totals,
  input  logic [15:0]       sweep_cycles,
  input  logic [15:0]       sweep_latency,
  input  logic [7:0]        decision_cycles,
  input  logic [1:0]        token_error_inc,
  input  logic [1:0]        replay_error
);

  localparam logic [31:0] ID_VALUE = 32'h4344_4641;

  localparam logic [9:0] ADDR_ID              = 10'h000;
  localparam logic [9:0] ADDR_PARAMS          = 10'h001;
  localparam logic [9:0] ADDR_LOAD            = 10'h004;
  localparam logic [9:0] ADDR_STATUS          = 10'h005;
  localparam logic [9:0] ADDR_DECISION        = 10'h006;
  localparam logic [9:0] ADDR_ERRORS          = 10'h007;
  localparam logic [9:0] ADDR_IRQ_STATUS      = 10'h008;
  localparam logic [9:0] ADDR_IRQ_ENABLE      = 10'h009;
  localparam logic [9:0] ADDR_SWEEP_CYCLES    = 10'h028;
  localparam logic [9:0] ADDR_SWEEP_LATENCY   = 10'h029;
  localparam logic [9:0] ADDR_DECISION_CYCLES = 10'h02A;

  // status and record layouts carried by the status crossing
  localparam int STATUS_BITS = 7;
  localparam int EVENT_BITS = 6;
  localparam int EVENT_DECISION = 0;
  localparam int EVENT_LOAD_DONE = 1;
  localparam int EVENT_SAVE_DONE = 2;
  localparam int EVENT_READ_ERROR = 3;
  localparam int EVENT_WRITE_ERROR = 4;
  localparam int EVENT_HEADER_ERROR = 5;

  // reset crossings

  logic core_reset_p;
  logic apb_reset_c;
  logic idle_p;
  logic idle_c;

  cdfa_sync u_core_reset_sync (
    .clk (pclk),
    .d   (rst),
    .q   (core_reset_p)
  );

  cdfa_sync u_apb_reset_sync (
    .clk (clk),
    .d   (prst),
    .q   (apb_reset_c)
  );

  // either reset returns every handshake to idle on both sides
  assign idle_p = prst | core_reset_p;
  assign idle_c = rst | apb_reset_c;

  // apb pin registers

  logic        psel_q;
  logic        penable_q;
  logic        pwrite_q;
  logic [9:0]  paddr_q;
  logic [31:0] pwdata_q;
  logic [3:0]  pstrb_q;
  logic        answered;
  logic        pending;
  logic        respond;
  logic        respond_error;
  logic [31:0] read_data;

  always_ff @(posedge pclk) begin
    if (prst) begin
      psel_q <= 1'b0;
      penable_q <= 1'b0;
    end else begin
      psel_q <= apb_psel;
      penable_q <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    pwrite_q <= apb_pwrite;
    paddr_q <= apb_paddr[11:2];
    pwdata_q <= apb_pwdata;
    pstrb_q <= apb_pstrb;
  end

  // The pin registers still show an answered access for one cycle after apb_pready,
  // so the access is marked answered until penable is seen low.
  always_ff @(posedge pclk) begin
    if (prst) begin
      answered <= 1'b0;
    end else if (apb_pready) begin
      answered <= 1'b1;
    end else if (!penable_q) begin
      answered <= 1'b0;
    end
  end

  assign pending = psel_q & penable_q & ~answered & ~apb_pready;

  // access decode

  logic write_access;
  logic read_access;
  logic hit_load;
  logic hit_errors;
  logic hit_irq_status;
  logic hit_irq_enable;
  logic hit_set_base;
  logic hit_map;
  logic hit_config;
  logic [1:0] base_index;
  logic [3:0] map_index;
  logic [31:0] byte_mask;

  assign write_access = pending & pwrite_q;
  assign read_access = pending & ~pwrite_q;
  assign hit_load = paddr_q == ADDR_LOAD;
  assign hit_errors = paddr_q == ADDR_ERRORS;
  assign hit_irq_status = paddr_q == ADDR_IRQ_STATUS;
  assign hit_irq_enable = paddr_q == ADDR_IRQ_ENABLE;
  assign hit_set_base = paddr_q[9:2] == 8'h03;
  assign hit_map = paddr_q[9:4] == 6'h01;
  assign hit_config = hit_set_base | hit_map;
  assign base_index = paddr_q[1:0];
  assign map_index = paddr_q[3:0];
  assign byte_mask = {{8{pstrb_q[3]}}, {8{pstrb_q[2]}}, {8{pstrb_q[1]}}, {8{pstrb_q[0]}}};

  // configuration registers and image transfer, apb side

  logic [15:0][23:0] map_field;
  logic [3:0][22:0]  base_field;
  logic [31:0]       map_merged;
  logic [31:0]       base_merged;
  logic [31:0]       map_read;
  logic [31:0]       base_read;
  logic              image_pending;
  logic              cfg_valid_p;
  logic              image_req;
  logic              image_ack_p;
  logic              image_busy;
  logic              config_write;
  logic              image_start;

  assign map_read = {3'b000, map_field[map_index][23:19], 3'b000, map_field[map_index][18:10], 2'b00, map_field[map_index][9:0]};
  assign base_read = {base_field[base_index], 9'h000};
  assign map_merged = (map_read & ~byte_mask) | (pwdata_q & byte_mask);
  assign base_merged = (base_read & ~byte_mask) | (pwdata_q & byte_mask);

  // a configuration write waits while the core takes the image
  assign image_busy = image_req | image_ack_p;
  assign config_write = write_access & hit_config & ~image_busy;
  assign image_start = (image_pending | ~cfg_valid_p) & ~image_busy & ~idle_p & ~config_write;

  always_ff @(posedge pclk) begin
    if (prst) begin
      map_field <= '0;
      base_field <= '0;
    end else if (config_write) begin
      if (hit_map) begin
        map_field[map_index] <= {map_merged[28:24], map_merged[20:12], map_merged[9:0]};
      end
      if (hit_set_base) begin
        base_field[base_index] <= base_merged[31:9];
      end
    end
  end

  // A configuration write leaves an image to send, which an apb reset cancels, since the
  // core keeps its image until the next configuration write. A core without an image is
  // sent one whatever reset cleared it or cut short the last transfer, because the owed
  // image follows the core's own cfg_valid.
  always_ff @(posedge pclk) begin
    if (prst) begin
      image_pending <= 1'b0;
    end else if (config_write) begin
      image_pending <= 1'b1;
    end else if (image_start) begin
      image_pending <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (idle_p) begin
      image_req <= 1'b0;
    end else if (image_start) begin
      image_req <= 1'b1;
    end else if (image_ack_p) begin
      image_req <= 1'b0;
    end
  end

  // load command, apb side

  logic       load_req;
  logic [1:0] load_set_p;
  logic       load_ack_p;
  logic       load_write;
  logic       load_refused;
  logic       load_taken;

  assign load_write = write_access & hit_load & pstrb_q[0];
  assign load_refused = load_write & core_reset_p;
  assign load_taken = load_write & load_req & load_ack_p & ~core_reset_p;

  always_ff @(posedge pclk) begin
    if (idle_p) begin
      load_req <= 1'b0;
    end else if (load_write & ~load_req & ~load_ack_p) begin
      load_req <= 1'b1;
    end else if (load_taken) begin
      load_req <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      load_set_p <= '0;
    end else if (load_write & ~load_req & ~load_ack_p) begin
      load_set_p <= pwdata_q[1:0];
    end
  end

  // status registers, apb side

  logic                   status_req_p;
  logic                   status_ack_p;
  logic                   status_take;
  logic                   status_new;
  logic [STATUS_BITS-1:0] snap_status;
  logic [EVENT_BITS-1:0]  snap_events;
  logic [15:0]            snap_errors;
  logic [STATUS_BITS-1:0] in_status;
  logic [EVENT_BITS-1:0]  in_events;
  logic [15:0]            in_errors;
  logic [1:0]             snap_primary;
  logic                   snap_refresh;
  logic [1:0]             snap_target;
  logic                   snap_token_error;
  logic                   snap_header_error;
  logic [15:0]            snap_frame;
  logic [3:0][39:0]       snap_totals;
  logic [15:0]            snap_sweep_cycles;
  logic [15:0]            snap_sweep_latency;
  logic [7:0]             snap_decision_cycles;
  logic [1:0]             reg_primary;
  logic                   reg_refresh;
  logic [1:0]             reg_target;
  logic                   reg_token_error;
  logic                   reg_header_error;
  logic [15:0]            reg_frame;
  logic [3:0][39:0]       reg_totals;
  logic [15:0]            reg_sweep_cycles;
  logic [15:0]            reg_sweep_latency;
  logic [7:0]             reg_decision_cycles;
  logic [15:0]            error_count;
  logic [16:0]            error_sum;
  logic                   read_error;
  logic                   write_error;
  logic                   header_error;
  logic [3:0]             irq_status;
  logic [3:0]             irq_enable;
  logic [3:0]             irq_set;
  logic                   errors_clear_count;
  logic                   errors_clear_flags;
  logic                   irq_clear;

  assign status_take = status_req_p & ~status_ack_p & ~idle_p;

  always_ff @(posedge pclk) begin
    if (idle_p) begin
      status_ack_p <= 1'b0;
    end else if (status_take) begin
      status_ack_p <= 1'b1;
    end else if (!status_req_p) begin
      status_ack_p <= 1'b0;
    end
  end

  // held data, taken in the cycle after the synchronized request
  always_ff @(posedge pclk) begin
    if (prst) begin
      in_status <= '0;
      in_events <= '0;
      in_errors <= '0;
      reg_primary <= '0;
      reg_refresh <= 1'b0;
      reg_target <= '0;
      reg_token_error <= 1'b0;
      reg_header_error <= 1'b0;
      reg_frame <= '0;
      reg_totals <= '0;
      reg_sweep_cycles <= '0;
      reg_sweep_latency <= '0;
      reg_decision_cycles <= '0;
    end else if (status_take) begin
      in_status <= snap_status;
      in_events <= snap_events;
      in_errors <= snap_errors;
      reg_primary <= snap_primary;
      reg_refresh <= snap_refresh;
      reg_target <= snap_target;
      reg_token_error <= snap_token_error;
      reg_header_error <= snap_header_error;
      reg_frame <= snap_frame;
      reg_totals <= snap_totals;
      reg_sweep_cycles <= snap_sweep_cycles;
      reg_sweep_latency <= snap_sweep_latency;
      reg_decision_cycles <= snap_decision_cycles;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      status_new <= 1'b0;
    end else begin
      status_new <= status_take;
    end
  end

  // errors and interrupt events
  assign errors_clear_count = write_access & hit_errors & (pstrb_q[0] | pstrb_q[1]);
  assign errors_clear_flags = write_access & hit_errors & pstrb_q[2];
  assign irq_clear = write_access & hit_irq_status & pstrb_q[0];
  assign error_sum = {1'b0, error_count} + {1'b0, in_errors};

  assign irq_set[0] = status_new & in_events[EVENT_DECISION];
  assign irq_set[1] = status_new & in_events[EVENT_LOAD_DONE];
  assign irq_set[2] = status_new & in_events[EVENT_SAVE_DONE];
  assign irq_set[3] = status_new & ((in_errors != '0) | in_events[EVENT_READ_ERROR] | in_events[EVENT_WRITE_ERROR] | in_events[EVENT_HEADER_ERROR]);

  // an event in the cycle of a clearing write is kept
  always_ff @(posedge pclk) begin
    if (prst) begin
      error_count <= '0;
    end else if (status_new) begin
      if (errors_clear_count) begin
        error_count <= in_errors;
      end else if (error_sum[16]) begin
        error_count <= 16'hFFFF;
      end else begin
        error_count <= error_sum[15:0];
      end
    end else if (errors_clear_count) begin
      error_count <= '0;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      read_error <= 1'b0;
      write_error <= 1'b0;
      header_error <= 1'b0;
    end else begin
      read_error <= (read_error & ~errors_clear_flags) | (status_new & in_events[EVENT_READ_ERROR]);
      write_error <= (write_error & ~errors_clear_flags) | (status_new & in_events[EVENT_WRITE_ERROR]);
      header_error <= (header_error & ~errors_clear_flags) | (status_new & in_events[EVENT_HEADER_ERROR]);
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~(irq_clear ? pwdata_q[3:0] : 4'b0000)) | irq_set;
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      irq_enable <= '0;
    end else if (write_access & hit_irq_enable & pstrb_q[0]) begin
      irq_enable <= pwdata_q[3:0];
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= (irq_status & irq_enable) != '0;
    end
  end

  // read data and answer

  logic [31:0] status_word;
  logic [31:0] decision_word;
  logic [31:0] errors_word;
  logic [2:0]  total_index;

  assign status_word = {23'd0, in_status[6], image_busy, core_reset_p, in_status[5:0]};
  assign decision_word = {reg_frame, 8'd0, reg_header_error, reg_token_error, reg_target, 1'b0, reg_refresh, reg_primary};
  assign errors_word = {13'd0, header_error, write_error, read_error, error_count};
  assign total_index = paddr_q[2:0];

  always_comb begin
    read_data = '0;
    if (paddr_q[9:3] == 7'h04) begin
      if (total_index[0]) begin
        read_data = {24'd0, reg_totals[total_index[2:1]][39:32]};
      end else begin
        read_data = reg_totals[total_index[2:1]][31:0];
      end
    end else if (hit_map) begin
      read_data = map_read;
    end else if (hit_set_base) begin
      read_data = base_read;
    end else begin
      case (paddr_q)
        ADDR_ID: read_data = ID_VALUE;
        ADDR_PARAMS: read_data = 32'(SCORE_SLICES);
        ADDR_STATUS: read_data = status_word;
        ADDR_DECISION: read_data = decision_word;
        ADDR_ERRORS: read_data = errors_word;
        ADDR_IRQ_STATUS: read_data = {28'd0, irq_status};
        ADDR_IRQ_ENABLE: read_data = {28'd0, irq_enable};
        ADDR_SWEEP_CYCLES: read_data = {16'd0, reg_sweep_cycles};
        ADDR_SWEEP_LATENCY: read_data = {16'd0, reg_sweep_latency};
        ADDR_DECISION_CYCLES: read_data = {24'd0, reg_decision_cycles};
        default: read_data = '0;
      endcase
    end
  end

  // Configuration writes wait for the image transfer and load writes for the core's answer.
  // Every other access is answered in the cycle after it reaches the pin registers.
  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    if (read_access) begin
      respond = 1'b1;
    end else if (write_access) begin
      if (hit_config) begin
        respond = config_write;
      end else if (hit_load & pstrb_q[0]) begin
        respond = load_refused | load_taken;
        respond_error = load_refused | (load_taken & load_reject_c);
      end else begin
        respond = 1'b1;
      end
    end
  end

  always_ff @(posedge pclk) begin
    if (prst) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond_error;
      apb_prdata <= read_access ? read_data : '0;
    end
  end

  // handshake synchronizers

  logic image_req_c;
  logic image_ack_c;
  logic load_req_c;
  logic load_ack_c;
  logic load_reject_c;
  logic status_req_c;
  logic status_ack_c;

  cdfa_sync u_image_req_sync (
    .clk (clk),
    .d   (image_req),
    .q   (image_req_c)
  );

  cdfa_sync u_image_ack_sync (
    .clk (pclk),
    .d   (image_ack_c),
    .q   (image_ack_p)
  );

  cdfa_sync u_cfg_valid_sync (
    .clk (pclk),
    .d   (cfg_valid),
    .q   (cfg_valid_p)
  );

  cdfa_sync u_load_req_sync (
    .clk (clk),
    .d   (load_req),
    .q   (load_req_c)
  );

  cdfa_sync u_load_ack_sync (
    .clk (pclk),
    .d   (load_ack_c),
    .q   (load_ack_p)
  );

  cdfa_sync u_status_req_sync (
    .clk (pclk),
    .d   (status_req_c),
    .q   (status_req_p)
  );

  cdfa_sync u_status_ack_sync (
    .clk (clk),
    .d   (status_ack_p),
    .q   (status_ack_c)
  );

  // configuration image, core side

  logic image_take;

  assign image_take = image_req_c & ~image_ack_c & ~idle_c;

  always_ff @(posedge clk) begin
    if (idle_c) begin
      image_ack_c <= 1'b0;
    end else if (image_take) begin
      image_ack_c <= 1'b1;
    end else if (!image_req_c) begin
      image_ack_c <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else if (image_take) begin
      cfg_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_map <= '0;
      cfg_set_base <= '0;
    end else if (image_take) begin
      for (int t = 0; t < 16; t++) begin
        cfg_map[t] <= {3'b000, map_field[t][23:19], 3'b000, map_field[t][18:10], 2'b00, map_field[t][9:0]};
      end
      for (int k = 0; k < 4; k++) begin
        cfg_set_base[k] <= {base_field[k], 9'h000};
      end
    end
  end

  // load command, core side

  logic load_arrive;
  logic load_accept;

  assign load_arrive = load_req_c & ~load_ack_c & ~idle_c;
  assign load_accept = load_arrive & ~load_valid;

  // A command enters load_valid only when it is empty, waits there for its hold to clear,
  // and is kept through an apb reset. A request cannot be answered twice, because the
  // reset holds idle_c high until the request has been seen low.
  always_ff @(posedge clk) begin
    if (rst) begin
      load_valid <= 1'b0;
    end else if (load_accept) begin
      load_valid <= 1'b1;
    end else if (load_ready) begin
      load_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_set <= '0;
    end else if (load_accept) begin
      load_set <= load_set_p;
    end
  end

  // a command that finds the previous one still waiting is acknowledged as rejected
  always_ff @(posedge clk) begin
    if (idle_c) begin
      load_ack_c <= 1'b0;
    end else if (load_arrive) begin
      load_ack_c <= 1'b1;
    end else if (!load_req_c) begin
      load_ack_c <= 1'b0;
    end
  end

  // The reject flag has no reset. The apb side reads it while its copy of the acknowledge
  // is high, which lasts up to two pclk cycles after a core reset has cleared load_ack_c.
  always_ff @(posedge clk) begin
    if (load_arrive) begin
      load_reject_c <= load_valid;
    end
  end

  // core status, core side

  logic [STATUS_BITS-1:0] status_now;
  logic [EVENT_BITS-1:0]  event_now;
  logic [EVENT_BITS-1:0]  event_held;
  logic [15:0]            error_held;
  logic [2:0]             error_inc;
  logic [16:0]            error_next;
  logic                   resend;
  logic                   status_snap;
  logic                   status_changed;
  logic [1:0]             record_primary;
  logic                   record_refresh;
  logic [1:0]             record_target;
  logic                   record_token_error;
  logic                   record_header_error;
  logic [15:0]            record_frame;
  logic [3:0][39:0]       record_totals;
  logic [15:0]            record_sweep_cycles;
  logic [15:0]            record_sweep_latency;
  logic [7:0]             record_decision_cycles;

  assign status_now = {encode_busy, load_held, load_active, loaded};
  assign event_now[EVENT_DECISION] = decision_event;
  assign event_now[EVENT_LOAD_DONE] = load_done;
  assign event_now[EVENT_SAVE_DONE] = save_done;
  assign event_now[EVENT_READ_ERROR] = load_done & load_error;
  assign event_now[EVENT_WRITE_ERROR] = save_done & save_error;
  assign event_now[EVENT_HEADER_ERROR] = decision_event & decision_header_error;
  assign error_inc = {1'b0, token_error_inc} + {2'b00, replay_error[0]} + {2'b00, replay_error[1]};

  assign status_changed = (status_now != snap_status) | (event_held != '0) | (error_held != '0) | resend;
  assign status_snap = status_changed & ~status_req_c & ~status_ack_c & ~idle_c;

  always_ff @(posedge clk) begin
    if (idle_c) begin
      status_req_c <= 1'b0;
    end else if (status_snap) begin
      status_req_c <= 1'b1;
    end else if (status_ack_c) begin
      status_req_c <= 1'b0;
    end
  end

  // the apb side has lost its copy, or the core's status was cleared
  always_ff @(posedge clk) begin
    if (idle_c) begin
      resend <= 1'b1;
    end else if (status_snap) begin
      resend <= 1'b0;
    end
  end

  // events and error counts gather until the next snapshot
  always_ff @(posedge clk) begin
    if (rst) begin
      event_held <= '0;
    end else if (status_snap) begin
      event_held <= event_now;
    end else begin
      event_held <= event_held | event_now;
    end
  end

  assign error_next = (status_snap ? 17'd0 : {1'b0, error_held}) + 17'(error_inc);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_held <= '0;
    end else if (error_next[16]) begin
      error_held <= 16'hFFFF;
    end else begin
      error_held <= error_next[15:0];
    end
  end

  // decision and sweep results as they stood at the decision
  always_ff @(posedge clk) begin
    if (rst) begin
      record_primary <= '0;
      record_refresh <= 1'b0;
      record_target <= '0;
      record_token_error <= 1'b0;
      record_header_error <= 1'b0;
      record_frame <= '0;
      record_totals <= '0;
      record_sweep_cycles <= '0;
      record_sweep_latency <= '0;
      record_decision_cycles <= '0;
    end else if (decision_event) begin
      record_primary <= decision_primary;
      record_refresh <= decision_refresh;
      record_target <= decision_target;
      record_token_error <= decision_token_error;
      record_header_error <= decision_header_error;
      record_frame <= decision_frame;
      record_totals <= totals;
      record_sweep_cycles <= sweep_cycles;
      record_sweep_latency <= sweep_latency;
      record_decision_cycles <= decision_cycles;
    end
  end

  // Held data for the apb side, stable from the request until the acknowledge. They have
  // no reset: the apb side can still take them for up to two pclk cycles after a core
  // reset has cleared status_req_c, and the first snapshot after the reset carries the
  // cleared status.
  always_ff @(posedge clk) begin
    if (status_snap) begin
      snap_status <= status_now;
      snap_events <= event_held;
      snap_errors <= error_held;
      snap_primary <= record_primary;
      snap_refresh <= record_refresh;
      snap_target <= record_target;
      snap_token_error <= record_token_error;
      snap_header_error <= record_header_error;
      snap_frame <= record_frame;
      snap_totals <= record_totals;
      snap_sweep_cycles <= record_sweep_cycles;
      snap_sweep_latency <= record_sweep_latency;
      snap_decision_cycles <= record_decision_cycles;
    end
  end

endmodule

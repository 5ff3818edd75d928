module cdfa_frame_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        cfg_valid,

  output logic        init_valid,
  output logic [7:0]  init_word,
  output logic        accept_enable,

  output logic [1:0]  set_clear,
  input  logic        frame_open,
  input  logic        open_set,
  input  logic [2:0]  open_mask,
  input  logic        open_refresh_allowed,
  input  logic [1:0]  open_target,
  input  logic [7:0]  open_update_tile,
  input  logic        open_header_error,
  input  logic        frame_close,
  input  logic        close_set,
  input  logic        token_error,
  input  logic        frame_settled,
  input  logic        settled_set,

  output logic        sweep_start,
  output logic        sweep_set,
  output logic [3:0]  sweep_allowed,
  input  logic        decision_valid,
  input  logic [1:0]  decision_primary,
  input  logic        sweep_done,

  input  logic [3:0]  loaded,
  input  logic        load_active,
  output logic [3:0]  load_hold,
  output logic        target_invalidate,
  output logic [1:0]  target_invalidate_set,

  output logic        enc_start,
  output logic [1:0]  enc_primary,
  output logic        enc_refresh,
  output logic [1:0]  enc_target,
  output logic [7:0]  enc_update_tile,
  output logic        enc_accept,
  input  logic        replay_end,
  input  logic [1:0]  lane_valid,
  input  logic [1:0]  lane_idle,
  output logic        refresh_start,
  input  logic        refresh_done,

  output logic        encode_busy,
  output logic        status_decision,
  output logic [1:0]  status_primary,
  output logic        status_refresh,
  output logic [1:0]  status_target,
  output logic        status_token_error,
  output logic        status_header_error,
  output logic [15:0] status_frame
);

  typedef enum logic [1:0] {
    SET_CLEAR,
    SET_FILLING,
    SET_COUNTED,
    SET_SWEEPING
  } set_state_t;

  typedef enum logic [2:0] {
    PHASE_WAIT,
    PHASE_ARM,
    PHASE_SWEEP,
    PHASE_ENCODE,
    PHASE_DRAIN,
    PHASE_REFRESH
  } phase_t;

  // tokens still in the south band stages after the replay queues ran empty
  localparam int DRAIN_CYCLES = 4;

  // histogram clear after reset
  logic [8:0] init_count;
  logic       init_done;

  assign init_done = init_count[8];

  always_ff @(posedge clk) begin
    if (rst) begin
      init_count <= '0;
    end else if (!init_done) begin
      init_count <= init_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      init_valid <= 1'b0;
      init_word <= '0;
      accept_enable <= 1'b0;
    end else begin
      init_valid <= ~init_done;
      init_word <= init_count[7:0];
      accept_enable <= init_done & cfg_valid;
    end
  end

  // frame information by set
  set_state_t [1:0] set_state;
  logic [1:0]       set_closed;
  logic [1:0]       set_settled;
  logic [1:0][2:0]  frame_mask;
  logic [1:0]       frame_refresh_allowed;
  logic [1:0][1:0]  frame_target;
  logic [1:0][7:0]  frame_update_tile;
  logic [1:0]       frame_header_error;
  logic [1:0]       frame_token_error;
  logic [1:0][15:0] frame_number;
  logic [15:0]      next_frame;
  logic             next_sweep_set;
  phase_t           phase;

  for (genvar k = 0; k < 2; k++) begin : g_set
    logic opened;
    logic closed;
    logic settled;
    logic swept;

    assign opened = frame_open & (open_set == k[0]);
    assign closed = frame_close & (close_set == k[0]);
    assign settled = frame_settled & (settled_set == k[0]);
    assign swept = sweep_done & (sweep_set == k[0]) & (set_state[k] == SET_SWEEPING);
    assign set_clear[k] = init_done & (set_state[k] == SET_CLEAR);

    always_ff @(posedge clk) begin
      if (rst) begin
        set_state[k] <= SET_CLEAR;
        set_closed[k] <= 1'b0;
        set_settled[k] <= 1'b0;
      end else begin
        case (set_state[k])
          SET_CLEAR: begin
            // a frame of one header beat with tlast opens and closes in one cycle
            if (opened) begin
              set_state[k] <= SET_FILLING;
              set_closed[k] <= closed;
              set_settled[k] <= settled;
            end
          end
          SET_FILLING: begin
            if ((set_closed[k] | closed) & (set_settled[k] | settled)) begin
              set_state[k] <= SET_COUNTED;
            end
            if (closed) begin
              set_closed[k] <= 1'b1;
            end
            if (settled) begin
              set_settled[k] <= 1'b1;
            end
          end
          SET_COUNTED: begin
            if (sweep_start & (sweep_set == k[0])) begin
              set_state[k] <= SET_SWEEPING;
            end
          end
          default: begin
            if (swept) begin
              set_state[k] <= SET_CLEAR;
            end
          end
        endcase
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        frame_mask[k] <= '0;
        frame_refresh_allowed[k] <= 1'b0;
        frame_target[k] <= '0;
        frame_update_tile[k] <= '0;
        frame_header_error[k] <= 1'b0;
        frame_number[k] <= '0;
      end else if (opened & (set_state[k] == SET_CLEAR)) begin
        frame_mask[k] <= open_mask;
        frame_refresh_allowed[k] <= open_refresh_allowed;
        frame_target[k] <= open_target;
        frame_update_tile[k] <= open_update_tile;
        frame_header_error[k] <= open_header_error;
        frame_number[k] <= next_frame;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        frame_token_error[k] <= 1'b0;
      end else if (opened & (set_state[k] == SET_CLEAR)) begin
        frame_token_error[k] <= open_header_error | (closed & token_error);
      end else if (closed) begin
        frame_token_error[k] <= frame_token_error[k] | token_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_frame <= '0;
    end else if (frame_open) begin
      next_frame <= next_frame + 1'b1;
    end
  end

  // sweep start
  // Every set is held for one cycle before the sweep starts, so that a load that the
  // context store starts in the cycle of the check shows up in load_active first.
  logic       sweep_ready;
  logic [3:0] allowed_next;
  logic [3:0] target_mask;
  logic       sweep_busy;

  assign sweep_busy = (set_state[0] == SET_SWEEPING) | (set_state[1] == SET_SWEEPING);
  assign sweep_ready = (set_state[next_sweep_set] == SET_COUNTED) & ~sweep_busy & loaded[0] & ~load_active;

  always_comb begin
    target_mask = 4'b0000;
    if (frame_refresh_allowed[next_sweep_set]) begin
      target_mask[frame_target[next_sweep_set]] = 1'b1;
    end
  end

  assign allowed_next = {frame_mask[next_sweep_set] & loaded[3:1] & ~target_mask[3:1], 1'b1};

  // frame being swept and decided
  logic        sweep_refresh_allowed;
  logic [1:0]  sweep_target;
  logic [7:0]  sweep_update_tile;
  logic        sweep_header_error;
  logic        sweep_token_error;
  logic [15:0] sweep_frame;
  logic        refresh_decided;
  logic        target_valid;
  logic [2:0]  drain_count;

  assign target_valid = sweep_target != 2'd0;
  assign refresh_decided = sweep_refresh_allowed & target_valid & ~sweep_token_error;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_WAIT;
      next_sweep_set <= 1'b0;
      sweep_start <= 1'b0;
      sweep_set <= 1'b0;
      sweep_allowed <= 4'b0001;
      enc_start <= 1'b0;
      refresh_start <= 1'b0;
      target_invalidate <= 1'b0;
      status_decision <= 1'b0;
      drain_count <= '0;
    end else begin
      sweep_start <= 1'b0;
      enc_start <= 1'b0;
      refresh_start <= 1'b0;
      target_invalidate <= 1'b0;
      status_decision <= 1'b0;
      case (phase)
        PHASE_WAIT: begin
          if (sweep_ready) begin
            phase <= PHASE_ARM;
          end
        end
        PHASE_ARM: begin
          if (!sweep_ready) begin
            phase <= PHASE_WAIT;
          end else begin
            phase <= PHASE_SWEEP;
            sweep_start <= 1'b1;
            sweep_set <= next_sweep_set;
            sweep_allowed <= allowed_next;
            next_sweep_set <= ~next_sweep_set;
          end
        end
        PHASE_SWEEP: begin
          if (decision_valid) begin
            phase <= PHASE_ENCODE;
            enc_start <= 1'b1;
            status_decision <= 1'b1;
            target_invalidate <= sweep_refresh_allowed & target_valid & ~refresh_decided;
          end
        end
        PHASE_ENCODE: begin
          if (replay_end) begin
            phase <= PHASE_DRAIN;
            drain_count <= 3'(DRAIN_CYCLES);
          end
        end
        PHASE_DRAIN: begin
          if (drain_count != '0) begin
            drain_count <= drain_count - 1'b1;
          end else if ((lane_valid == 2'b00) & (&lane_idle)) begin
            if (enc_refresh) begin
              phase <= PHASE_REFRESH;
              refresh_start <= 1'b1;
            end else begin
              phase <= PHASE_WAIT;
            end
          end
        end
        PHASE_REFRESH: begin
          if (refresh_done) begin
            phase <= PHASE_WAIT;
          end
        end
        default: begin
          phase <= PHASE_WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_refresh_allowed <= 1'b0;
      sweep_target <= '0;
      sweep_update_tile <= '0;
      sweep_header_error <= 1'b0;
      sweep_token_error <= 1'b0;
      sweep_frame <= '0;
    end else if ((phase == PHASE_ARM) & sweep_ready) begin
      sweep_refresh_allowed <= frame_refresh_allowed[next_sweep_set];
      sweep_target <= frame_target[next_sweep_set];
      sweep_update_tile <= frame_update_tile[next_sweep_set];
      sweep_header_error <= frame_header_error[next_sweep_set];
      sweep_token_error <= frame_token_error[next_sweep_set];
      sweep_frame <= frame_number[next_sweep_set];
    end
  end

  // encode controls and status, held until the next decision
  always_ff @(posedge clk) begin
    if (rst) begin
      enc_primary <= '0;
      enc_refresh <= 1'b0;
      enc_target <= '0;
      enc_update_tile <= '0;
      target_invalidate_set <= '0;
      status_primary <= '0;
      status_refresh <= 1'b0;
      status_target <= '0;
      status_token_error <= 1'b0;
      status_header_error <= 1'b0;
      status_frame <= '0;
    end else if ((phase == PHASE_SWEEP) & decision_valid) begin
      enc_primary <= decision_primary;
      enc_refresh <= refresh_decided;
      enc_target <= sweep_target;
      enc_update_tile <= sweep_update_tile;
      target_invalidate_set <= sweep_target;
      status_primary <= decision_primary;
      status_refresh <= refresh_decided;
      status_target <= (sweep_refresh_allowed & ~sweep_header_error) ? sweep_target : 2'd0;
      status_token_error <= sweep_token_error;
      status_header_error <= sweep_header_error;
      status_frame <= sweep_frame;
    end
  end

  // load holds and phase outputs
  logic [3:0] primary_hold;
  logic [3:0] target_hold;
  logic       encoding;

  assign encoding = (phase == PHASE_ENCODE) | (phase == PHASE_DRAIN) | (phase == PHASE_REFRESH);

  always_comb begin
    primary_hold = 4'b0000;
    target_hold = 4'b0000;
    primary_hold[enc_primary] = 1'b1;
    target_hold[enc_target] = enc_refresh;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_hold <= '0;
      enc_accept <= 1'b0;
      encode_busy <= 1'b0;
    end else begin
      if ((phase == PHASE_ARM) | (phase == PHASE_SWEEP)) begin
        load_hold <= 4'b1111;
      end else if (encoding) begin
        load_hold <= primary_hold | target_hold;
      end else begin
        load_hold <= (sweep_ready & (phase == PHASE_WAIT)) ? 4'b1111 : 4'b0000;
      end
      enc_accept <= (phase == PHASE_ENCODE) & ~replay_end;
      encode_busy <= encoding;
    end
  end

endmodule

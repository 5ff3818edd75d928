module cdfa_cost_engine
  import cdfa_pkg::*;
#(
  parameter int SCORE_SLICES = 32
) (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             scan_en,

  input  logic                             sweep_start,
  input  logic                             sweep_set,
  input  logic [3:0]                       sweep_allowed,

  output logic [1:0]                       hist_read_valid,
  output logic [ROW_BITS-1:0]              hist_read_row,
  output logic [1:0]                       hist_read_halves,
  input  logic [1:0]                       hist_read_grant,
  input  logic [1:0][HALF_BITS-1:0]        hist_read_data,

  output logic [1:0]                       hist_clear_valid,
  output logic [ROW_BITS-1:0]              hist_clear_row,
  output logic [1:0]                       hist_clear_halves,
  input  logic [1:0]                       hist_clear_grant,

  output logic [3:0]                       cand_read_valid,
  output logic [ROW_BITS-1:0]              cand_read_row,
  output logic [1:0]                       cand_read_halves,
  input  logic [3:0]                       cand_read_grant,
  input  logic [3:0][HALF_BITS-1:0]        cand_read_data,

  output logic                             decision_valid,
  output logic [1:0]                       decision_primary,
  output logic [3:0][TOTAL_BITS-1:0]       totals,
  output logic                             sweep_done,

  output logic [15:0]                      sweep_cycles,
  output logic [15:0]                      sweep_latency,
  output logic [7:0]                       decision_cycles
);

  localparam int PER_SET = SCORE_SLICES / 4;
  localparam int PHASES = 32 / SCORE_SLICES;
  localparam int HALF_ROWS = 2 * ROWS;
  localparam int INDEX_BITS = ROW_BITS + 1;
  localparam int FINAL_STAGES = 7;

  // sweep state
  logic       running;
  logic       reading;
  logic       set;
  logic [3:0] allowed;
  logic       clear_slices;
  logic       start;

  assign start = sweep_start && !running;

  // read sequencer
  logic [INDEX_BITS-1:0] read_index;
  logic [1:0]            read_gap;
  logic                  read_request;
  logic                  read_issue;
  logic                  read_last;

  // clear queue, two entries
  logic [1:0]            clear_entry_valid;
  logic [ROW_BITS-1:0]   clear_entry_row [2];
  logic [1:0]            clear_entry_half;
  logic [1:0]            clear_entry_last;
  logic                  clear_pop;

  assign read_request = reading && (read_gap == '0) && !clear_entry_valid[1];
  assign read_issue = read_request && hist_read_grant[set] && (&cand_read_grant);
  assign read_last = (read_index == INDEX_BITS'(HALF_ROWS - 1));

  assign hist_read_valid[0] = read_request && !set;
  assign hist_read_valid[1] = read_request && set;
  assign hist_read_row = read_index[INDEX_BITS-1:1];
  assign hist_read_halves = read_index[0] ? 2'b10 : 2'b01;
  assign cand_read_valid = {4{read_request}};
  assign cand_read_row = read_index[INDEX_BITS-1:1];
  assign cand_read_halves = read_index[0] ? 2'b10 : 2'b01;

  assign clear_pop = clear_entry_valid[0] && hist_clear_grant[set];
  assign hist_clear_valid[0] = clear_entry_valid[0] && !set;
  assign hist_clear_valid[1] = clear_entry_valid[0] && set;
  assign hist_clear_row = clear_entry_row[0];
  assign hist_clear_halves = clear_entry_half[0] ? 2'b10 : 2'b01;

  logic decision_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      reading <= 1'b0;
      set <= 1'b0;
      allowed <= 4'b0001;
      clear_slices <= 1'b0;
      read_index <= '0;
      read_gap <= '0;
    end else begin
      clear_slices <= start;
      if (start) begin
        running <= 1'b1;
        reading <= 1'b1;
        set <= sweep_set;
        allowed <= sweep_allowed | 4'b0001;
        read_index <= '0;
        read_gap <= '0;
      end else begin
        if (decision_next) begin
          running <= 1'b0;
        end
        if (read_issue) begin
          read_index <= read_index + 1'b1;
          read_gap <= 2'(PHASES - 1);
          if (read_last) begin
            reading <= 1'b0;
          end
        end else if (read_gap != '0) begin
          read_gap <= read_gap - 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_entry_valid <= '0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= clear_pop && clear_entry_last[0];
      case ({read_issue, clear_pop})
        2'b10: begin
          if (!clear_entry_valid[0]) begin
            clear_entry_valid[0] <= 1'b1;
          end else begin
            clear_entry_valid[1] <= 1'b1;
          end
        end
        2'b01: begin
          clear_entry_valid[0] <= clear_entry_valid[1];
          clear_entry_valid[1] <= 1'b0;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue && (clear_pop ? clear_entry_valid[1] : clear_entry_valid[0])) begin
      clear_entry_row[1] <= read_index[INDEX_BITS-1:1];
      clear_entry_half[1] <= read_index[0];
      clear_entry_last[1] <= read_last;
    end
    if (clear_pop && clear_entry_valid[1]) begin
      clear_entry_row[0] <= clear_entry_row[1];
      clear_entry_half[0] <= clear_entry_half[1];
      clear_entry_last[0] <= clear_entry_last[1];
    end else if (read_issue && (clear_pop || !clear_entry_valid[0])) begin
      clear_entry_row[0] <= read_index[INDEX_BITS-1:1];
      clear_entry_half[0] <= read_index[0];
      clear_entry_last[0] <= read_last;
    end
  end

  // read data two cycles after the issue
  logic [1:0] issue_delay;
  logic [1:0] issue_half;
  logic [1:0] issue_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_delay <= '0;
    end else begin
      issue_delay <= {issue_delay[0], read_issue};
    end
    issue_half <= {issue_half[0], read_index[0]};
    issue_last <= {issue_last[0], read_last};
  end

  // half-row register ahead of the run to the slices; boundary k of a
  // candidate is fl of symbol k and fh of symbol k - 1 within the half
  logic                             capture;
  logic                             row_valid;
  logic                             row_last;
  logic [1:0]                       phase;
  logic [7:0][15:0]                 row_count;
  logic [3:0][8:0][15:0]            row_bound;
  logic [HALF_BITS-1:0]             hist_data;

  assign capture = issue_delay[1];
  assign hist_data = hist_read_data[set];

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= 1'b0;
      phase <= '0;
      row_last <= 1'b0;
    end else if (capture) begin
      row_valid <= 1'b1;
      phase <= '0;
      row_last <= issue_last[1];
    end else if (row_valid) begin
      if (phase == 2'(PHASES - 1)) begin
        row_valid <= 1'b0;
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      for (int j = 0; j < 8; j++) begin
        row_count[j] <= hist_data[16*j +: 16];
      end
      for (int c = 0; c < 4; c++) begin
        // symbol 8 takes icdf[7], which is still held from half 0
        row_bound[c][0] <= issue_half[1] ? row_bound[c][8] : 16'h8000;
        for (int j = 1; j < 8; j++) begin
          row_bound[c][j] <= cand_read_data[c][16*(j-1) +: 16];
        end
        row_bound[c][8] <= issue_half[1] ? 16'h0000 : cand_read_data[c][16*7 +: 16];
      end
    end
  end

  logic feed;
  logic feed_last;

  assign feed = row_valid;
  assign feed_last = row_valid && row_last && (phase == 2'(PHASES - 1));

  // slices, each on its own gated clock
  logic [3:0][PER_SET-1:0][TOTAL_BITS-1:0] partial;
  logic                                     gate_enable;

  assign gate_enable = rst || running;

  for (genvar c = 0; c < 4; c++) begin : g_set
    for (genvar j = 0; j < PER_SET; j++) begin : g_slice
      logic       slice_clk;
      logic [2:0] symbol;

      assign symbol = 3'(int'(phase) * PER_SET + j);

      cdfa_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gated_clk   (slice_clk)
      );

      cdfa_score_slice u_slice (
        .clk   (slice_clk),
        .rst   (rst),
        .clear (clear_slices),
        .valid (feed),
        .count (row_count[symbol]),
        .fl    (row_bound[c][symbol]),
        .fh    (row_bound[c][4'(symbol) + 4'd1]),
        .total (partial[c][j])
      );
    end
  end

  // last product marker through the slices, the sum and the compare
  logic [FINAL_STAGES-1:0] final_pipe;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_pipe <= '0;
    end else begin
      final_pipe <= {final_pipe[FINAL_STAGES-2:0], feed_last};
    end
  end

  // partial totals of a set summed in one carry-save tree
  for (genvar c = 0; c < 4; c++) begin : g_sum
    logic [TOTAL_BITS-1:0] sum;

    always_comb begin
      sum = '0;
      for (int j = 0; j < PER_SET; j++) begin
        sum = sum + partial[c][j];
      end
    end

    always_ff @(posedge clk) begin
      if (final_pipe[4]) begin
        totals[c] <= sum;
      end
    end
  end

  // lowest allowed total, lower index on a tie
  logic                  pair_low_index;
  logic [TOTAL_BITS-1:0] pair_low_total;
  logic                  pair_high_valid;
  logic                  pair_high_index;
  logic [TOTAL_BITS-1:0] pair_high_total;
  logic                  high_wins;

  assign decision_next = final_pipe[6];
  assign high_wins = pair_high_valid && (pair_high_total < pair_low_total);

  always_ff @(posedge clk) begin
    if (final_pipe[5]) begin
      if (allowed[1] && (totals[1] < totals[0])) begin
        pair_low_index <= 1'b1;
        pair_low_total <= totals[1];
      end else begin
        pair_low_index <= 1'b0;
        pair_low_total <= totals[0];
      end
      pair_high_valid <= allowed[2] || allowed[3];
      if (allowed[3] && (!allowed[2] || (totals[3] < totals[2]))) begin
        pair_high_index <= 1'b1;
        pair_high_total <= totals[3];
      end else begin
        pair_high_index <= 1'b0;
        pair_high_total <= totals[2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      decision_valid <= 1'b0;
      decision_primary <= '0;
    end else begin
      decision_valid <= decision_next;
      if (decision_next) begin
        decision_primary <= high_wins ? {1'b1, pair_high_index} : {1'b0, pair_low_index};
      end
    end
  end

  // sweep counters
  logic fed_any;
  logic issued_any;
  logic product_run;
  logic latency_run;
  logic decision_run;

  always_ff @(posedge clk) begin
    if (rst) begin
      fed_any <= 1'b0;
      issued_any <= 1'b0;
      product_run <= 1'b0;
      latency_run <= 1'b0;
      decision_run <= 1'b0;
      sweep_cycles <= '0;
      sweep_latency <= '0;
      decision_cycles <= '0;
    end else if (start) begin
      fed_any <= 1'b0;
      issued_any <= 1'b0;
      product_run <= 1'b0;
      latency_run <= 1'b0;
      decision_run <= 1'b0;
      sweep_cycles <= '0;
      sweep_latency <= '0;
      decision_cycles <= '0;
    end else begin
      if (read_issue && !issued_any) begin
        issued_any <= 1'b1;
        latency_run <= 1'b1;
      end
      if (latency_run) begin
        sweep_latency <= sweep_latency + 1'b1;
      end
      if (feed && !fed_any) begin
        fed_any <= 1'b1;
        latency_run <= 1'b0;
        product_run <= !feed_last;
        sweep_cycles <= 16'd1;
      end else if (product_run) begin
        sweep_cycles <= sweep_cycles + 1'b1;
        if (feed_last) begin
          product_run <= 1'b0;
        end
      end
      if (feed_last) begin
        decision_run <= 1'b1;
        decision_cycles <= 8'd1;
      end else if (decision_run) begin
        decision_cycles <= decision_cycles + 1'b1;
        if (decision_next) begin
          decision_run <= 1'b0;
        end
      end
    end
  end

endmodule

module cdfa_lane_bytes #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [1:0]  emit_count,
  input  logic [8:0]  emit_value0,
  input  logic [8:0]  emit_value1,
  input  logic        emit_last,
  input  logic [7:0]  emit_tile,

  output logic [4:0]  fill,
  output logic        empty,

  output logic        byte_valid,
  input  logic        byte_ready,
  output logic [63:0] byte_data,
  output logic [7:0]  byte_keep,
  output logic        byte_last,
  output logic [7:0]  byte_tile
);

  localparam int PTR = $clog2(DEPTH);

  // emitted values, two in and one out a cycle
  logic [8:0]     value_q [DEPTH];
  logic           last_q [DEPTH];
  logic [7:0]     tile_q [DEPTH];
  logic [PTR-1:0] write_ptr;
  logic [PTR-1:0] read_ptr;
  logic [PTR:0]   count;
  logic           pop;
  logic           refill;
  logic           head_valid;
  logic [8:0]     head_value;
  logic           head_last;
  logic [7:0]     head_tile;

  always_ff @(posedge clk) begin
    if (emit_count != 2'd0) begin
      value_q[write_ptr] <= emit_value0;
      last_q[write_ptr] <= emit_last & (emit_count == 2'd1);
      tile_q[write_ptr] <= emit_tile;
    end
    if (emit_count == 2'd2) begin
      value_q[write_ptr + PTR'(1)] <= emit_value1;
      last_q[write_ptr + PTR'(1)] <= emit_last;
      tile_q[write_ptr + PTR'(1)] <= emit_tile;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr <= '0;
      count <= '0;
    end else begin
      write_ptr <= write_ptr + PTR'(emit_count);
      read_ptr <= read_ptr + PTR'(refill);
      count <= count + (PTR+1)'(emit_count) - (PTR+1)'(refill);
    end
  end

  // the resolver works from a register, not through the queue's read multiplexer
  assign refill = (count != '0) & (~head_valid | pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (refill) begin
      head_valid <= 1'b1;
    end else if (pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      head_value <= value_q[read_ptr];
      head_last <= last_q[read_ptr];
      head_tile <= tile_q[read_ptr];
    end
  end

  assign fill = 5'(count) + 5'(head_valid);

  // carry resolution: one byte below 0xFF is held and the 0xFF bytes behind it are counted
  logic [7:0]  held;
  logic        held_valid;
  logic [15:0] run;
  logic [15:0] release_left;
  logic [7:0]  release_byte;
  logic        release_final;
  logic        closing;
  logic [7:0]  tile;

  // packer and output buffer
  logic [63:0] beat;
  logic [3:0]  position;
  logic [63:0] out_data [2];
  logic [7:0]  out_keep [2];
  logic        out_last [2];
  logic [7:0]  out_tile [2];
  logic        out_head;
  logic        out_tail;
  logic [1:0]  out_count;
  logic        out_pop;
  logic        advance;
  logic        push_pending;
  logic [7:0]  push_keep;
  logic        push_last;

  logic        head_carry;
  logic        head_flat;
  logic [3:0]  space;

  logic        put_first;
  logic [7:0]  first_byte;
  logic [3:0]  put_fill;
  logic [7:0]  fill_byte;
  logic        put_last;
  logic [15:0] fill_wanted;

  assign out_pop = byte_valid & byte_ready;
  assign advance = (3'(out_count) + 3'(push_pending)) < 3'd2;
  assign head_carry = head_value[8];
  assign head_flat = ~head_carry & (head_value[7:0] == 8'hFF);
  assign space = 4'd8 - position;

  always_comb begin
    pop = 1'b0;
    put_first = 1'b0;
    first_byte = held + 8'(head_carry);
    fill_wanted = run;
    fill_byte = head_carry ? 8'h00 : 8'hFF;
    put_last = 1'b0;
    if (release_left != 16'd0) begin
      fill_wanted = release_left;
      fill_byte = release_byte;
    end else if (closing) begin
      put_first = held_valid;
      first_byte = held;
      fill_byte = 8'hFF;
    end else if (head_valid) begin
      pop = advance;
      put_first = held_valid & ~head_flat;
      if (head_flat) begin
        fill_wanted = 16'd0;
      end
    end else begin
      fill_wanted = 16'd0;
    end
    if (!advance) begin
      put_first = 1'b0;
      fill_wanted = 16'd0;
    end
    if (fill_wanted > 16'(space - 4'(put_first))) begin
      put_fill = space - 4'(put_first);
    end else begin
      put_fill = 4'(fill_wanted);
    end
    if (advance & (release_left != 16'd0) & release_final & (16'(put_fill) == release_left)) begin
      put_last = 1'b1;
    end
    if (advance & (release_left == 16'd0) & closing & (16'(put_fill) == run)) begin
      put_last = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 8'd0;
      held_valid <= 1'b0;
      run <= 16'd0;
      release_left <= 16'd0;
      release_byte <= 8'd0;
      release_final <= 1'b0;
      closing <= 1'b0;
      tile <= 8'd0;
    end else if (advance) begin
      if (release_left != 16'd0) begin
        release_left <= release_left - 16'(put_fill);
        if (16'(put_fill) == release_left) begin
          release_final <= 1'b0;
        end
      end else if (closing) begin
        release_left <= run - 16'(put_fill);
        release_byte <= 8'hFF;
        release_final <= (run != 16'(put_fill));
        held_valid <= 1'b0;
        run <= 16'd0;
        closing <= 1'b0;
      end else if (pop) begin
        tile <= head_tile;
        closing <= head_last;
        if (head_flat) begin
          run <= run + 16'd1;
        end else begin
          release_left <= run - 16'(put_fill);
          release_byte <= fill_byte;
          held <= head_value[7:0];
          held_valid <= 1'b1;
          run <= 16'd0;
        end
      end
    end
  end

  // bytes into the beat from the current position
  logic [63:0] beat_next;
  logic [3:0]  position_next;
  logic [3:0]  fill_start;
  logic        push;

  assign fill_start = position + 4'(put_first);
  assign position_next = fill_start + put_fill;

  always_comb begin
    beat_next = beat;
    for (int j = 0; j < 8; j++) begin
      if (put_first && (4'(j) == position)) begin
        beat_next[8*j +: 8] = first_byte;
      end
      if ((4'(j) >= fill_start) && (4'(j) < position_next)) begin
        beat_next[8*j +: 8] = fill_byte;
      end
    end
  end

  assign push = advance & ((position_next == 4'd8) | put_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 4'd0;
    end else if (push) begin
      position <= 4'd0;
    end else if (advance) begin
      position <= position_next;
    end
  end

  always_ff @(posedge clk) begin
    beat <= beat_next;
  end

  // a finished beat moves to the output buffer from the beat register a cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      push_pending <= 1'b0;
    end else begin
      push_pending <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      push_keep <= 8'((9'd1 << position_next) - 9'd1);
      push_last <= put_last;
    end
    if (push_pending) begin
      out_data[out_tail] <= beat;
      out_keep[out_tail] <= push_keep;
      out_last[out_tail] <= push_last;
      out_tile[out_tail] <= tile;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_head <= 1'b0;
      out_tail <= 1'b0;
      out_count <= 2'd0;
    end else begin
      out_head <= out_head ^ out_pop;
      out_tail <= out_tail ^ push_pending;
      out_count <= out_count + 2'(push_pending) - 2'(out_pop);
    end
  end

  assign byte_valid = (out_count != 2'd0);
  assign byte_data = out_data[out_head];
  assign byte_keep = out_keep[out_head];
  assign byte_last = out_last[out_head];
  assign byte_tile = out_tile[out_head];

  assign empty = (count == '0) & ~head_valid & ~held_valid & (run == 16'd0) & (release_left == 16'd0) & ~closing & (position == 4'd0) & ~push_pending & (out_count == 2'd0);

endmodule

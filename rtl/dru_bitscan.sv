// Set-bit enumerator

module dru_bitscan #(
  parameter int BITS = 1024
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [BITS-1:0] vec,
  input  logic            take,
  output logic            head_valid,
  output logic [9:0]      head,
  output logic            done
);

  localparam int GROUPS = (BITS + 31) / 32;

  typedef enum logic [1:0] {
    IDLE,
    SETTLE,
    RUN
  } phase_t;

  phase_t phase;

  logic [GROUPS*32-1:0] padded;
  logic [GROUPS-1:0]    summary;
  logic [GROUPS-1:0]    summary_q;

  logic [5:0]  search_base;
  logic        next_ready;
  logic        next_end;
  logic [4:0]  next_group;
  logic [31:0] next_bits;
  logic [4:0]  cur_group;
  logic [31:0] cur_bits;

  logic [9:0]  fifo_label [2];
  logic [1:0]  fifo_count;

  logic        cur_empty;
  logic        cur_single;
  logic        next_empty;
  logic        next_single;

  logic [31:0] below;
  logic [31:0] lowest;
  logic [31:0] rest;
  logic [4:0]  lowest_index;
  logic        emit;
  logic        cur_last;
  logic        swap;
  logic        refill;
  logic [GROUPS-1:0] ahead;
  logic [GROUPS-1:0] ahead_below;
  logic [GROUPS-1:0] first;
  logic        found;
  logic [4:0]  found_group;
  logic [31:0] found_bits;
  logic        room;

  // A group holds at most one bit when no set bit has a lower one below it
  function automatic logic at_most_one(input logic [31:0] bits);
    logic [31:0] prefix;
    prefix = bits;
    for (int step = 1; step < 32; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    return (bits & (prefix << 1)) == '0;
  endfunction

  // Count the set bits of a group, saturating at 3
  function automatic logic [1:0] count_sat(input logic [31:0] bits);
    logic [1:0] count [64];
    for (int i = 0; i < 32; i++) begin
      count[32 + i] = {1'b0, bits[i]};
    end
    for (int n = 31; n >= 1; n--) begin
      count[n] = ((count[2*n] + count[2*n+1]) > 3'd3) ? 2'd3 : 2'(count[2*n] + count[2*n+1]);
    end
    return count[1];
  endfunction

  assign padded = {{(GROUPS*32-BITS){1'b0}}, vec};

  // Summarize every group of 32
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      summary[g] = |padded[g*32 +: 32];
    end
  end

  always_ff @(posedge clk) begin
    summary_q <= summary;
  end

  // Isolate the lowest bit of the current group. A bit lies above the
  // lowest one when any lower bit is set, found by a prefix OR.
  always_comb begin
    logic [31:0] prefix;
    prefix = cur_bits;
    for (int step = 1; step < 32; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    below = prefix << 1;
    lowest = cur_bits & ~below;
    rest = cur_bits & below;
    lowest_index = '0;
    for (int i = 0; i < 32; i++) begin
      if (lowest[i]) begin
        lowest_index = lowest_index | 5'(i);
      end
    end
  end

  // Find the next group that holds a bit, as a one-hot select
  always_comb begin
    logic [GROUPS-1:0] prefix;
    for (int g = 0; g < GROUPS; g++) begin
      ahead[g] = summary_q[g] && (6'(g) >= search_base);
    end
    prefix = ahead;
    for (int step = 1; step < GROUPS; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
    ahead_below = prefix << 1;
    first = ahead & ~ahead_below;
    found = |ahead;
    found_group = '0;
    found_bits = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (first[g]) begin
        found_group = found_group | 5'(g);
      end
      found_bits = found_bits | ({32{first[g]}} & padded[g*32 +: 32]);
    end
  end

  // Flag an empty group and a group of at most one bit. The flags of the
  // current group are kept in registers, so that its end is known early in
  // the cycle.
  assign next_empty = (next_bits == '0);
  assign next_single = at_most_one(next_bits);

  assign room = (fifo_count < 2'd2) || take;
  assign emit = (phase == RUN) && !cur_empty && room;
  assign cur_last = cur_empty || (emit && cur_single);
  assign swap = (phase == RUN) && cur_last && next_ready;
  assign refill = (phase == RUN) && (!next_ready || swap) && !next_end;

  // Step the scan
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      search_base <= '0;
      next_ready <= 1'b0;
      next_end <= 1'b0;
      next_group <= '0;
      next_bits <= '0;
      cur_group <= '0;
      cur_bits <= '0;
      cur_empty <= 1'b1;
      cur_single <= 1'b1;
    end else if (start) begin
      phase <= SETTLE;
      search_base <= '0;
      next_ready <= 1'b0;
      next_end <= 1'b0;
      cur_bits <= '0;
      cur_empty <= 1'b1;
      cur_single <= 1'b1;
    end else begin
      if (phase == SETTLE) begin
        phase <= RUN;
      end

      if (swap) begin
        cur_bits <= next_bits;
        cur_group <= next_group;
        cur_empty <= next_empty;
        cur_single <= next_single;
      end else if (emit) begin
        cur_bits <= rest;
        cur_empty <= cur_single;
        cur_single <= (count_sat(cur_bits) <= 2'd2);
      end

      if (refill) begin
        next_ready <= found;
        next_end <= !found;
        next_group <= found_group;
        next_bits <= found_bits;
        search_base <= 6'(found_group) + 6'd1;
      end else if (swap) begin
        next_ready <= 1'b0;
      end
    end
  end

  // Hold two labels ahead of the consumer
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      fifo_count <= '0;
    end else begin
      case ({emit, take && (fifo_count != 2'd0)})
        2'b10: begin
          fifo_label[fifo_count[0]] <= {cur_group, lowest_index};
          fifo_count <= fifo_count + 2'd1;
        end
        2'b01: begin
          fifo_label[0] <= fifo_label[1];
          fifo_count <= fifo_count - 2'd1;
        end
        2'b11: begin
          if (fifo_count == 2'd1) begin
            fifo_label[0] <= {cur_group, lowest_index};
          end else begin
            fifo_label[0] <= fifo_label[1];
            fifo_label[1] <= {cur_group, lowest_index};
          end
        end
        default: begin
        end
      endcase
    end
  end

  assign head_valid = (fifo_count != 2'd0);
  assign head = fifo_label[0];
  assign done = (phase == IDLE) ||
                ((phase == RUN) && next_end && !next_ready && cur_empty && (fifo_count == 2'd0));

endmodule

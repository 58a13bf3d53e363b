// Weighted median

module dru_median (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_bypass,

  input  logic        col_valid,
  input  logic        col_first,
  input  logic        col_last,
  input  logic        col_out,
  input  logic        col_out_first,
  input  logic        col_out_first_row,
  input  logic        col_out_last_row,
  input  logic [12:0] col_top,
  input  logic [14:0] col_mid,
  input  logic [14:0] col_bot,

  output logic        med_valid,
  output logic [11:0] med_row,
  output logic [11:0] med_col,
  output logic        med_first_row,
  output logic        med_last_row,
  output logic        med_last_col,
  output logic [12:0] med_key,
  output logic [1:0]  med_flags,
  output logic [14:0] med_below
);

  // Keys in window order: top, middle and bottom row, each left to right
  localparam int KEYS = 9;
  localparam int WEIGHT [KEYS] = '{1, 2, 1, 2, 3, 2, 1, 2, 1};

  typedef struct packed {
    logic [12:0] top;
    logic [14:0] mid;
    logic [14:0] bot;
  } column_t;

  typedef struct packed {
    logic valid;
    logic first;
    logic first_row;
    logic last_row;
    logic last_col;
  } pixel_t;

  // Column window, oldest first. Entries 2 to 4 hold the window of the
  // newest column. Entries 0 and 1 keep older columns so that the last stage
  // can still find the keys of its window after up to two further shifts.
  column_t newest;
  column_t window [5];
  logic    window_clk;

  assign newest.top = col_top;
  assign newest.mid = col_mid;
  assign newest.bot = col_bot;

  dru_clock_gate u_window_gate (
    .clk        (clk),
    .enable     (col_valid),
    .test_enable(scan_en),
    .gclk       (window_clk)
  );

  // Repeat column 0 at the left edge and column W-1 at the right edge
  always_ff @(posedge window_clk) begin
    window[0] <= window[1];
    window[1] <= window[2];
    window[2] <= col_first ? newest : window[3];
    window[3] <= col_first ? newest : window[4];
    window[4] <= col_last ? window[4] : newest;
  end

  // Stage 1: pairwise order of the nine keys
  logic [12:0] key [KEYS];
  logic        s1_before [KEYS][KEYS];

  for (genvar c = 0; c < 3; c++) begin : g_key
    assign key[c] = window[2 + c].top;
    assign key[3 + c] = window[2 + c].mid[12:0];
    assign key[6 + c] = window[2 + c].bot[12:0];
  end

  // Key i comes before key j when it is smaller, or equal with i < j
  always_ff @(posedge clk) begin
    for (int i = 0; i < KEYS; i++) begin
      for (int j = 0; j < KEYS; j++) begin
        if (j > i) begin
          s1_before[i][j] <= key[i] <= key[j];
        end
      end
    end
  end

  // Stage 2: weighted rank of every key
  logic [3:0] rank [KEYS];
  logic [3:0] s2_rank [KEYS];

  always_comb begin
    for (int i = 0; i < KEYS; i++) begin
      rank[i] = 4'd0;
      for (int j = 0; j < KEYS; j++) begin
        if ((j < i) && s1_before[j][i]) begin
          rank[i] = rank[i] + 4'(WEIGHT[j]);
        end
        if ((j > i) && !s1_before[i][j]) begin
          rank[i] = rank[i] + 4'(WEIGHT[j]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < KEYS; i++) begin
      s2_rank[i] <= rank[i];
    end
  end

  // Stage 3: pick the key whose weighted positions hold position 7
  logic [1:0]  shifts;
  logic        shift_q [2];
  column_t     left_col;
  column_t     center_col;
  column_t     right_col;
  logic [12:0] select_key [KEYS];
  logic [12:0] median;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_q[0] <= 1'b0;
      shift_q[1] <= 1'b0;
    end else begin
      shift_q[0] <= col_valid;
      shift_q[1] <= shift_q[0];
    end
  end

  assign shifts = 2'(shift_q[0]) + 2'(shift_q[1]);

  always_comb begin
    case (shifts)
      2'd0: begin
        left_col = window[2];
        center_col = window[3];
        right_col = window[4];
      end
      2'd1: begin
        left_col = window[1];
        center_col = window[2];
        right_col = window[3];
      end
      default: begin
        left_col = window[0];
        center_col = window[1];
        right_col = window[2];
      end
    endcase
  end

  assign select_key[0] = left_col.top;
  assign select_key[1] = center_col.top;
  assign select_key[2] = right_col.top;
  assign select_key[3] = left_col.mid[12:0];
  assign select_key[4] = center_col.mid[12:0];
  assign select_key[5] = right_col.mid[12:0];
  assign select_key[6] = left_col.bot[12:0];
  assign select_key[7] = center_col.bot[12:0];
  assign select_key[8] = right_col.bot[12:0];

  always_comb begin
    median = 13'd0;
    for (int i = 0; i < KEYS; i++) begin
      if ((s2_rank[i] <= 4'd7) && (s2_rank[i] + 4'(WEIGHT[i]) >= 4'd8)) begin
        median = median | select_key[i];
      end
    end
  end

  // Carry the pixel control through the three stages
  pixel_t pixel_in;
  pixel_t pixel_q [3];

  assign pixel_in.valid = col_out;
  assign pixel_in.first = col_out_first;
  assign pixel_in.first_row = col_out_first_row;
  assign pixel_in.last_row = col_out_last_row;
  assign pixel_in.last_col = col_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_q[0] <= '0;
      pixel_q[1] <= '0;
      pixel_q[2] <= '0;
      med_valid <= 1'b0;
      med_row <= '0;
      med_col <= '0;
      med_first_row <= 1'b0;
      med_last_row <= 1'b0;
      med_last_col <= 1'b0;
    end else begin
      pixel_q[0] <= pixel_in;
      pixel_q[1] <= pixel_q[0];
      pixel_q[2] <= pixel_q[1];
      med_valid <= pixel_q[2].valid;
      if (pixel_q[2].valid) begin
        med_first_row <= pixel_q[2].first_row;
        med_last_row <= pixel_q[2].last_row;
        med_last_col <= pixel_q[2].last_col;
        if (pixel_q[2].first) begin
          med_col <= '0;
          med_row <= pixel_q[2].first_row ? 12'd0 : med_row + 12'd1;
        end else begin
          med_col <= med_col + 12'd1;
        end
      end
    end
  end

  // Keep the bypass of the frame, because the next header can be accepted
  // while the last pixels of the flush line are still in this pipeline
  logic bypass;

  always_ff @(posedge clk) begin
    if (col_valid && col_first && col_out_first_row) begin
      bypass <= cfg_bypass;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (pixel_q[2].valid) begin
      med_key <= bypass ? center_col.mid[12:0] : median;
      med_flags <= center_col.mid[14:13];
      med_below <= center_col.bot;
    end
  end

endmodule

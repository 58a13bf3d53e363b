// Line buffer

module dru_linebuf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        iss_valid,
  input  logic        iss_pad,
  input  logic        iss_flush,
  input  logic [11:0] iss_row,
  input  logic [11:0] iss_col,

  input  logic [11:0] fit_disp,
  input  logic        fit_uniq_fail,
  input  logic        lr_fail,

  input  logic        wb_valid,
  input  logic [11:0] wb_col,
  input  logic [38:0] wb_data,

  output logic        ab_valid,
  output logic [11:0] ab_col,
  output logic [9:0]  ab_label,
  output logic        ab_lvalid,
  output logic [12:0] ab_key,

  output logic        col_valid,
  output logic        col_first,
  output logic        col_last,
  output logic        col_out,
  output logic        col_out_first,
  output logic        col_out_first_row,
  output logic        col_out_last_row,
  output logic [12:0] col_top,
  output logic [14:0] col_mid,
  output logic [14:0] col_bot
);

  typedef struct packed {
    logic valid;
    logic pixel;
    logic first;
    logic second;
    logic pad_first;
    logic pad_second;
    logic row_first;
    logic row_second;
    logic flush;
  } slot_t;

  // Decode the slot
  slot_t slot_in;

  assign slot_in.valid = iss_valid;
  assign slot_in.pixel = iss_valid && !iss_pad;
  assign slot_in.first = iss_col == 12'd0;
  assign slot_in.second = iss_col == 12'd1;
  assign slot_in.pad_first = iss_pad && !iss_col[0];
  assign slot_in.pad_second = iss_pad && iss_col[0];
  assign slot_in.row_first = iss_row == 12'd0;
  assign slot_in.row_second = iss_row == 12'd1;
  assign slot_in.flush = iss_flush;

  // Carry the slot to the read and output stages
  slot_t       slot_q [1:6];
  logic [11:0] col_q [1:3];
  logic        bank_q [4:5];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 1; i <= 6; i++) begin
        slot_q[i] <= '0;
      end
    end else begin
      slot_q[1] <= slot_in;
      for (int i = 2; i <= 6; i++) begin
        slot_q[i] <= slot_q[i - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    col_q[1] <= iss_col;
    col_q[2] <= col_q[1];
    col_q[3] <= col_q[2];
    bank_q[4] <= col_q[3][0];
    bank_q[5] <= bank_q[4];
  end

  // Raw pixel of the slot
  logic [12:0] raw_key;
  logic [14:0] raw_pixel;

  assign raw_key = {!lr_fail && !fit_uniq_fail, fit_disp};
  assign raw_pixel = {lr_fail, fit_uniq_fail, raw_key};

  // Write requests: input row 0 writes its own slots, later rows come back
  // from the labeler
  logic [11:0] out_col;
  logic        request_self;
  logic [38:0] self_data;
  logic        read_request;
  logic [38:0] bank_rdata [2];

  assign request_self = slot_q[6].pixel && slot_q[6].row_first;
  assign self_data = {raw_pixel[14:13], 11'd0, raw_key, raw_key};
  assign read_request = slot_q[3].pixel && !slot_q[3].row_first;

  // Bank ports: a read is loaded in the cycle before the issue phase of its
  // bank. A write-back arrives whenever the labeler decides, so it waits in
  // its bank's buffer for a cycle without a read or a row 0 write. A bank
  // reads and takes write-backs at most every other cycle, so two places
  // are enough.
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        read_here;
    logic        self_here;
    logic        wb_here;
    logic        port_free;
    logic        write_held;
    logic        write_new;
    logic        keep_new;
    logic [1:0]  held;
    logic [49:0] held_0;
    logic [49:0] held_1;
    logic [49:0] wb_entry;
    logic        write_here;
    logic [10:0] write_addr;
    logic [38:0] write_data;
    logic        ce;
    logic        we;
    logic [10:0] addr;
    logic [38:0] wdata;
    logic        wdata_clk;

    assign read_here = read_request && (col_q[3][0] == 1'(b));
    assign self_here = request_self && (out_col[0] == 1'(b));
    assign wb_here = wb_valid && (wb_col[0] == 1'(b));
    assign wb_entry = {wb_col[11:1], wb_data};

    assign port_free = !read_here && !self_here;
    assign write_held = port_free && (held != 2'd0);
    assign write_new = port_free && (held == 2'd0) && wb_here;
    assign keep_new = wb_here && !write_new;

    // Keep the write-backs in order
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        held <= 2'd0;
      end else begin
        held <= held + 2'(keep_new) - 2'(write_held);
      end
    end

    always_ff @(posedge clk) begin
      if (write_held) begin
        held_0 <= (held == 2'd2) ? held_1 : wb_entry;
        held_1 <= wb_entry;
      end else if (keep_new) begin
        if (held == 2'd0) begin
          held_0 <= wb_entry;
        end else begin
          held_1 <= wb_entry;
        end
      end
    end

    assign write_here = self_here || write_held || write_new;
    assign write_addr = self_here ? out_col[11:1] : (write_held ? held_0[49:39] : wb_col[11:1]);
    assign write_data = self_here ? self_data : (write_held ? held_0[38:0] : wb_data);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ce <= 1'b0;
        we <= 1'b0;
      end else begin
        ce <= read_here || write_here;
        we <= write_here && !read_here;
      end
    end

    always_ff @(posedge clk) begin
      addr <= read_here ? col_q[3][11:1] : write_addr;
    end

    dru_clock_gate u_wdata_gate (
      .clk        (clk),
      .enable     (write_here),
      .test_enable(scan_en),
      .gclk       (wdata_clk)
    );

    always_ff @(posedge wdata_clk) begin
      wdata <= write_data;
    end

    dru_sram_sp #(.WORDS(2048), .BITS(39)) u_bank (
      .clk  (clk),
      .test_enable(scan_en),
      .ce   (ce),
      .we   (we),
      .addr (addr),
      .wdata(wdata),
      .rdata(bank_rdata[b])
    );

    // Check that the buffer never drops a write-back
    always_ff @(posedge clk) begin
      if (rst_n) begin
        writeback_room: assert (!(keep_new && !write_held && (held == 2'd2)));
        read_write_apart: assert (!(read_here && self_here));
      end
    end
  end

  // Register the slot read and the above stream
  logic [38:0] slot_data;
  logic [38:0] read_data;
  logic        read_done;

  assign read_done = slot_q[5].pixel && !slot_q[5].row_first;
  assign read_data = bank_q[5] ? bank_rdata[1] : bank_rdata[0];

  always_ff @(posedge clk) begin
    if (read_done) begin
      slot_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ab_valid <= 1'b0;
      ab_lvalid <= 1'b0;
      out_col <= '0;
    end else begin
      ab_valid <= slot_q[5].valid && !slot_q[5].row_first && !slot_q[5].pad_second;
      ab_lvalid <= read_done && read_data[36] && !slot_q[5].row_second;
      if (slot_q[5].valid) begin
        out_col <= slot_q[5].first ? 12'd0 : out_col + 12'd1;
      end
    end
  end

  assign ab_col = out_col;
  assign ab_label = slot_data[35:26];
  assign ab_key = slot_data[12:0];

  // Column stream to the median
  assign col_valid = slot_q[6].valid && !slot_q[6].row_first && !slot_q[6].pad_second;
  assign col_first = slot_q[6].first;
  assign col_last = slot_q[6].pad_first;
  assign col_out = col_valid && !slot_q[6].first;
  assign col_out_first = slot_q[6].second;
  assign col_out_first_row = slot_q[6].row_second;
  assign col_out_last_row = slot_q[6].flush;
  assign col_top = slot_data[12:0];
  assign col_mid = {slot_data[38:37], slot_data[25:13]};
  assign col_bot = slot_q[6].flush ? col_mid : raw_pixel;

endmodule

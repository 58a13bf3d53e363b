// Output unit
module dru_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [11:0]  cfg_width,
  input  logic [11:0]  cfg_height,
  input  logic [15:0]  cfg_frame,
  input  logic [22:0]  cfg_speckle,
  input  logic [15:0]  frame_errors,
  input  logic         frame_errors_valid,
  input  logic         iss_reserve,
  output logic [7:0]   pix_credit,
  output logic         hold_issue,

  input  logic         pix_valid,
  input  logic [31:0]  pix_data,
  input  logic         pix_first,
  input  logic         pix_last,

  input  logic         rec_valid,
  input  logic [9:0]   rec_merged,
  input  logic [9:0]   rec_kept,
  input  logic [11:0]  rec_row,

  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [9:0]   desc_label,
  input  logic [22:0]  desc_count,
  input  logic [11:0]  desc_xmin,
  input  logic [11:0]  desc_xmax,
  input  logic [11:0]  desc_ymin,
  input  logic [11:0]  desc_ymax,
  input  logic [34:0]  desc_sum,

  input  logic         fend_valid,
  output logic         fend_ready,

  output logic [31:0]  m_pix_tdata,
  output logic         m_pix_tvalid,
  input  logic         m_pix_tready,
  output logic         m_pix_tlast,
  output logic         m_pix_tuser,

  output logic         desc_wr_valid,
  output logic [127:0] desc_wr_data,
  output logic         desc_wr_last,
  input  logic         desc_wr_ready
);

  // The pixel FIFO covers the issue-to-output latency of the datapath and the
  // labeler with room to spare. The credit guard covers the reservations that
  // the input unit can make before a registered credit reflects them.
  localparam int PIXEL_DEPTH = 64;
  localparam int PIXEL_PTR_BITS = 6;
  localparam int CREDIT_GUARD = 6;

  // The record queue holds back issue while the records that the pixels in
  // flight can still make would not fit. The guard covers the records of
  // pixels past the credit count, the hold's own delay and one frame end.
  localparam int RECORD_DEPTH = 32;
  localparam int RECORD_PTR_BITS = 5;
  localparam int RECORD_GUARD = 8;

  localparam int PIXEL_BITS = 28;
  localparam int RECORD_BITS = 33;
  localparam int COUNT_BITS = 23;

  // Pixel FIFO

  logic                      pix_in_valid;
  logic [PIXEL_BITS-1:0]     pix_in_word;
  logic [PIXEL_BITS-1:0]     pix_entry [PIXEL_DEPTH];
  logic [PIXEL_PTR_BITS-1:0] pix_wr_ptr;
  logic [PIXEL_PTR_BITS-1:0] pix_rd_ptr;
  logic [PIXEL_PTR_BITS:0]   pix_stored;
  logic [PIXEL_PTR_BITS:0]   pix_pending;
  logic [7:0]                pix_committed;
  logic                      pix_pop;
  logic                      out_valid;
  logic [25:0]               out_word;
  logic [1:0]                out_marks;

  // register the incoming pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_in_valid <= 1'b0;
    end else begin
      pix_in_valid <= pix_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_valid) begin
      pix_in_word <= {pix_last, pix_first, pix_data[25:0]};
    end
  end

  // store each entry on its own gated clock
  for (genvar i = 0; i < PIXEL_DEPTH; i++) begin : g_pixel
    logic entry_clk;

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (pix_in_valid && pix_wr_ptr == i),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [PIXEL_BITS-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= pix_in_word;
    end

    assign pix_entry[i] = word;
  end

  assign pix_pop = pix_stored != '0 && (!out_valid || m_pix_tready);

  // count stored and reserved entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_wr_ptr <= '0;
      pix_rd_ptr <= '0;
      pix_stored <= '0;
      pix_pending <= '0;
    end else begin
      pix_wr_ptr <= pix_wr_ptr + PIXEL_PTR_BITS'(pix_in_valid);
      pix_rd_ptr <= pix_rd_ptr + PIXEL_PTR_BITS'(pix_pop);
      pix_stored <= pix_stored + (PIXEL_PTR_BITS + 1)'(pix_in_valid) - (PIXEL_PTR_BITS + 1)'(pix_pop);
      pix_pending <= pix_pending + (PIXEL_PTR_BITS + 1)'(iss_reserve) - (PIXEL_PTR_BITS + 1)'(pix_in_valid);
    end
  end

  // offer free entries that nothing has reserved
  assign pix_committed = 8'(pix_stored) + 8'(pix_pending) + 8'(CREDIT_GUARD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_credit <= '0;
    end else if (pix_committed >= 8'(PIXEL_DEPTH)) begin
      pix_credit <= '0;
    end else begin
      pix_credit <= 8'(PIXEL_DEPTH) - pix_committed;
    end
  end

  // hold the offered pixel until it is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (pix_pop) begin
      out_valid <= 1'b1;
    end else if (m_pix_tready) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_pop) begin
      out_word <= pix_entry[pix_rd_ptr][25:0];
    end
  end

  // Clear the frame and row marks in reset, so that no control output is
  // unknown after reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_marks <= 2'b00;
    end else if (pix_pop) begin
      out_marks <= pix_entry[pix_rd_ptr][27:26];
    end
  end

  assign m_pix_tvalid = out_valid & rst_n;
  assign m_pix_tdata = {6'b000000, out_word};
  assign m_pix_tuser = out_marks[0];
  assign m_pix_tlast = out_marks[1];

  // Overflow count

  // Pixels of the next frame can arrive before this frame's trailer leaves,
  // so the count is kept per frame parity.
  logic                  pix_parity;
  logic                  in_parity;
  logic                  trailer_parity;
  logic [COUNT_BITS-1:0] overflow_count [2];
  logic                  send_trailer;

  assign in_parity = pix_in_word[26] ? ~pix_parity : pix_parity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_parity <= 1'b1;
      trailer_parity <= 1'b0;
    end else begin
      if (pix_in_valid) begin
        pix_parity <= in_parity;
      end
      if (send_trailer) begin
        trailer_parity <= ~trailer_parity;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_overflow
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        overflow_count[p] <= '0;
      end else if (send_trailer && trailer_parity == p) begin
        overflow_count[p] <= '0;
      end else if (pix_in_valid && pix_in_word[15] && in_parity == p) begin
        overflow_count[p] <= overflow_count[p] + 1'b1;
      end
    end
  end

  // Frame context

  // A frame's context is taken when its flush line is issued and kept until
  // its trailer leaves, because the next header can change cfg_* first.
  logic [1:0]            context_count;
  logic                  context_pop;
  logic [15:0]           context_frame [2];
  logic [15:0]           context_errors [2];
  logic [11:0]           context_width [2];
  logic [11:0]           context_height [2];
  logic [22:0]           context_speckle [2];
  logic                  load_first;
  logic                  load_second;
  logic [15:0]           frame_number;
  logic [22:0]           speckle_size;

  assign context_pop = send_trailer;
  assign load_first = frame_errors_valid && (context_count == 2'd0 || (context_count == 2'd1 && context_pop));
  assign load_second = frame_errors_valid && ((context_count == 2'd1 && !context_pop) || (context_count == 2'd2 && context_pop));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_count <= 2'd0;
    end else if (frame_errors_valid && !context_pop && context_count != 2'd2) begin
      context_count <= context_count + 2'd1;
    end else if (context_pop && !frame_errors_valid && context_count != 2'd0) begin
      context_count <= context_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (load_first) begin
      context_frame[0] <= cfg_frame;
      context_errors[0] <= frame_errors;
      context_width[0] <= cfg_width;
      context_height[0] <= cfg_height;
      context_speckle[0] <= cfg_speckle;
    end else if (context_pop) begin
      context_frame[0] <= context_frame[1];
      context_errors[0] <= context_errors[1];
      context_width[0] <= context_width[1];
      context_height[0] <= context_height[1];
      context_speckle[0] <= context_speckle[1];
    end
  end

  always_ff @(posedge clk) begin
    if (load_second) begin
      context_frame[1] <= cfg_frame;
      context_errors[1] <= frame_errors;
      context_width[1] <= cfg_width;
      context_height[1] <= cfg_height;
      context_speckle[1] <= cfg_speckle;
    end
  end

  // use the oldest frame without a trailer
  assign frame_number = context_count != 2'd0 ? context_frame[0] : cfg_frame;
  assign speckle_size = context_count != 2'd0 ? context_speckle[0] : cfg_speckle;

  // Record queue

  // Records and frame ends share the queue, so that a trailer leaves after
  // its frame's records and before those of the next frame.
  logic                       rin_valid;
  logic [RECORD_BITS-1:0]     rin_word;
  logic [RECORD_BITS-1:0]     rec_entry [RECORD_DEPTH];
  logic [RECORD_PTR_BITS-1:0] rec_wr_ptr;
  logic [RECORD_PTR_BITS-1:0] rec_rd_ptr;
  logic [RECORD_PTR_BITS:0]   rec_stored;
  logic                       rec_load;
  logic                       head_valid;
  logic [RECORD_BITS-1:0]     head_word;
  logic                       head_pop;
  logic [1:0]                 frame_ends;
  logic [7:0]                 record_demand;
  logic                       queue_room;
  logic                       fend_take;

  assign fend_take = fend_valid & fend_ready;
  assign fend_ready = queue_room & ~rec_valid;

  // take a record, or else a frame end
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rin_valid <= 1'b0;
    end else begin
      rin_valid <= rec_valid | fend_take;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid) begin
      rin_word <= {1'b0, rec_row, rec_kept, rec_merged};
    end else if (fend_take) begin
      rin_word <= {1'b1, 32'd0};
    end
  end

  // store each entry on its own gated clock
  for (genvar i = 0; i < RECORD_DEPTH; i++) begin : g_record
    logic entry_clk;

    dru_clock_gate u_gate (
      .clk         (clk),
      .enable      (rin_valid && rec_wr_ptr == i),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [RECORD_BITS-1:0] word;

    always_ff @(posedge entry_clk) begin
      word <= rin_word;
    end

    assign rec_entry[i] = word;
  end

  assign rec_load = rec_stored != '0 && (!head_valid || head_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_wr_ptr <= '0;
      rec_rd_ptr <= '0;
      rec_stored <= '0;
    end else begin
      rec_wr_ptr <= rec_wr_ptr + RECORD_PTR_BITS'(rin_valid);
      rec_rd_ptr <= rec_rd_ptr + RECORD_PTR_BITS'(rec_load);
      rec_stored <= rec_stored + (RECORD_PTR_BITS + 1)'(rin_valid) - (RECORD_PTR_BITS + 1)'(rec_load);
    end
  end

  // keep the head of the queue in a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else if (rec_load) begin
      head_valid <= 1'b1;
    end else if (head_pop) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_load) begin
      head_word <= rec_entry[rec_rd_ptr];
    end
  end

  // Every pixel in flight can make a record, because neighboring pixels can
  // both merge (a checkerboard of two bins merges at every pixel).
  assign record_demand = 8'(rec_stored) + 8'(head_valid) + 8'(rin_valid)
                       + 8'(pix_pending) + 8'(RECORD_GUARD);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_room <= 1'b0;
      hold_issue <= 1'b1;
    end else begin
      queue_room <= record_demand < 8'(RECORD_DEPTH);
      hold_issue <= record_demand >= 8'(RECORD_DEPTH) || context_count == 2'd2;
    end
  end

  // Descriptor builder

  logic [115:0]          region_word;
  logic                  region_valid;
  logic                  region_take;
  logic                  beat_free;
  logic                  head_record;
  logic                  head_frame_end;
  logic                  send_record;
  logic                  send_region;
  logic                  speckle;
  logic [COUNT_BITS-1:0] regions_sent;
  logic [COUNT_BITS-1:0] records_sent;
  logic [127:0]          record_beat;
  logic [127:0]          region_beat;
  logic [127:0]          trailer_beat;
  logic                  beat_valid;
  logic [127:0]          beat_data;
  logic                  beat_last;

  // Descriptors wait while a frame end is queued, because they then belong
  // to the next frame.
  assign desc_ready = ~region_valid & (frame_ends == 2'd0);
  assign region_take = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (region_take) begin
      region_word <= {desc_sum, desc_ymax, desc_ymin, desc_xmax, desc_xmin, desc_count, desc_label};
    end
  end

  // records first, then a held descriptor, then the trailer
  assign beat_free = ~beat_valid | desc_wr_ready;
  assign head_record = head_valid & ~head_word[32];
  assign head_frame_end = head_valid & head_word[32];
  assign send_record = beat_free & head_record;
  assign send_region = beat_free & ~head_record & region_valid;
  assign send_trailer = beat_free & head_frame_end & ~region_valid;
  assign head_pop = send_record | send_trailer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      region_valid <= 1'b0;
      frame_ends <= 2'd0;
      regions_sent <= '0;
      records_sent <= '0;
    end else begin
      if (region_take) begin
        region_valid <= 1'b1;
      end else if (send_region) begin
        region_valid <= 1'b0;
      end
      if (fend_take && !send_trailer) begin
        frame_ends <= frame_ends + 2'd1;
      end else if (send_trailer && !fend_take) begin
        frame_ends <= frame_ends - 2'd1;
      end
      if (send_trailer) begin
        regions_sent <= '0;
      end else if (send_region) begin
        regions_sent <= regions_sent + 1'b1;
      end
      if (send_trailer) begin
        records_sent <= '0;
      end else if (send_record) begin
        records_sent <= records_sent + 1'b1;
      end
    end
  end

  // format the three kinds of beat
  assign speckle = region_word[32:10] < speckle_size;

  assign record_beat = {2'b01, 78'd0, frame_number, head_word[31:0]};
  assign region_beat = {2'b00, frame_number[8:0], speckle, region_word};
  assign trailer_beat = {2'b10, 1'b0, records_sent, regions_sent, context_width[0], context_height[0],
                         overflow_count[trailer_parity], context_errors[0], context_frame[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else if (send_record || send_region || send_trailer) begin
      beat_valid <= 1'b1;
    end else if (desc_wr_ready) begin
      beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_record) begin
      beat_data <= record_beat;
      beat_last <= 1'b0;
    end else if (send_region) begin
      beat_data <= region_beat;
      beat_last <= 1'b0;
    end else if (send_trailer) begin
      beat_data <= trailer_beat;
      beat_last <= 1'b1;
    end
  end

  assign desc_wr_valid = beat_valid;
  assign desc_wr_data = beat_data;
  assign desc_wr_last = beat_last;

  // Checks

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(pix_in_valid && pix_stored == (PIXEL_PTR_BITS + 1)'(PIXEL_DEPTH)));
      assert (!(rin_valid && rec_stored == (RECORD_PTR_BITS + 1)'(RECORD_DEPTH)));
      assert (!(frame_errors_valid && context_count == 2'd2));
    end
  end

endmodule

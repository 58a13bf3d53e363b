// Merge stack

module dru_merge_stack (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       clear,
  input  logic       push,
  input  logic [9:0] push_merged,
  input  logic [9:0] push_kept,
  input  logic       flush,
  input  logic       pop_start,
  output logic       pop_valid,
  output logic [9:0] pop_merged,
  output logic [9:0] pop_kept,
  output logic       popping,
  output logic       full
);

  localparam int ENTRIES = 1536;

  // An entry holds the flag, the kept and the merged label, three to a word
  logic [20:0]  gather [2];
  logic [1:0]   gather_count;
  logic [9:0]   words;
  logic [10:0]  entries;

  logic         write_pending;
  logic [8:0]   write_word;
  logic [63:0]  write_data;

  logic [8:0]   read_word;
  logic [9:0]   read_left;
  logic         read_start;
  logic         read_returning;
  logic [1:0]   top_slots;
  logic         top_pending;

  logic [63:0]  held_data [2];
  logic [1:0]   held_slots [2];
  logic [1:0]   held_count;
  logic [1:0]   slot;
  logic         take_entry;
  logic         word_done;
  logic [10:0]  pop_left;

  logic         ce [2];
  logic         we;
  logic [7:0]   address;
  logic [63:0]  rdata [2];
  logic         read_bank;
  logic         last_bank;
  logic [63:0]  returned;
  logic [1:0]   returned_slots;

  logic [20:0]  incoming;

  assign full = (entries == 11'(ENTRIES));
  assign incoming = {1'b1, push_kept, push_merged};

  // Gather pushes into words
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      gather_count <= '0;
      words <= '0;
      entries <= '0;
      write_pending <= 1'b0;
    end else begin
      write_pending <= 1'b0;
      if (push && !full) begin
        entries <= entries + 11'd1;
        if (gather_count == 2'd2) begin
          write_pending <= 1'b1;
          write_word <= words[8:0];
          write_data <= {1'b0, incoming, gather[1], gather[0]};
          words <= words + 10'd1;
          gather_count <= '0;
        end else begin
          gather[gather_count[0]] <= incoming;
          gather_count <= gather_count + 2'd1;
        end
      end else if (flush && (gather_count != 2'd0)) begin
        write_pending <= 1'b1;
        write_word <= words[8:0];
        write_data <= {1'b0, 21'd0, (gather_count == 2'd2) ? gather[1] : 21'd0, gather[0]};
      end
    end
  end

  // Read words from the top down
  assign read_start = popping && (read_left != '0) &&
                      ({1'b0, held_count} + {1'b0, read_returning} - {1'b0, word_done} < 3'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      popping <= 1'b0;
      read_left <= '0;
      read_returning <= 1'b0;
      pop_left <= '0;
      top_pending <= 1'b0;
    end else if (pop_start) begin
      popping <= (entries != '0);
      pop_left <= entries;
      read_left <= words + ((gather_count != 2'd0) ? 10'd1 : 10'd0);
      read_word <= words[8:0] - ((gather_count != 2'd0) ? 9'd0 : 9'd1);
      top_slots <= (gather_count != 2'd0) ? gather_count : 2'd3;
      top_pending <= 1'b1;
      read_returning <= 1'b0;
    end else begin
      read_returning <= read_start;
      if (read_start) begin
        read_word <= read_word - 9'd1;
        read_left <= read_left - 10'd1;
      end
      if (read_returning) begin
        top_pending <= 1'b0;
      end
      if (take_entry) begin
        pop_left <= pop_left - 11'd1;
        if (pop_left == 11'd1) begin
          popping <= 1'b0;
        end
      end
    end
  end

  // Returned words wait in a two-word buffer
  assign read_bank = write_pending ? write_word[0] : read_word[0];
  assign returned = rdata[last_bank];
  assign returned_slots = top_pending ? top_slots : 2'd3;
  assign take_entry = popping && (held_count != 2'd0);
  assign word_done = take_entry && (slot == 2'd0);

  always_ff @(posedge clk) begin
    if (read_start) begin
      last_bank <= read_word[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear || pop_start) begin
      held_count <= '0;
      slot <= '0;
    end else begin
      case ({read_returning, word_done})
        2'b10: begin
          held_data[held_count[0]] <= returned;
          held_slots[held_count[0]] <= returned_slots;
          held_count <= held_count + 2'd1;
        end
        2'b01: begin
          held_data[0] <= held_data[1];
          held_slots[0] <= held_slots[1];
          held_count <= held_count - 2'd1;
        end
        2'b11: begin
          if (held_count == 2'd1) begin
            held_data[0] <= returned;
            held_slots[0] <= returned_slots;
          end else begin
            held_data[0] <= held_data[1];
            held_slots[0] <= held_slots[1];
            held_data[1] <= returned;
            held_slots[1] <= returned_slots;
          end
        end
        default: begin
        end
      endcase

      // Count down the slots of the head word
      if (read_returning && (held_count == 2'd0 || (held_count == 2'd1 && word_done))) begin
        slot <= returned_slots - 2'd1;
      end else if (word_done) begin
        slot <= held_slots[1] - 2'd1;
      end else if (take_entry) begin
        slot <= slot - 2'd1;
      end
    end
  end

  // Present one entry per cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= take_entry;
    end
    case (slot)
      2'd1: begin
        pop_merged <= held_data[0][30:21];
        pop_kept <= held_data[0][40:31];
      end
      2'd2: begin
        pop_merged <= held_data[0][51:42];
        pop_kept <= held_data[0][61:52];
      end
      default: begin
        pop_merged <= held_data[0][9:0];
        pop_kept <= held_data[0][19:10];
      end
    endcase
  end

  // Both macros form one stack of 512 words, even words in the first and odd
  // words in the second, so that a short stack uses both
  assign we = write_pending;
  assign address = write_pending ? write_word[8:1] : read_word[8:1];

  for (genvar m = 0; m < 2; m++) begin : g_macro
    assign ce[m] = (write_pending || read_start) && (read_bank == m[0]);

    dru_sram_sp #(
      .WORDS(256),
      .BITS (64)
    ) u_sram (
      .clk  (clk),
      .test_enable(scan_en),
      .ce   (ce[m]),
      .we   (we),
      .addr (address),
      .wdata(write_data),
      .rdata(rdata[m])
    );
  end

endmodule

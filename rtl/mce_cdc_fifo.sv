// Clock-crossing FIFO, 1,024 x 32

module mce_cdc_fifo (
  input  logic        scan_mode,
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic        write_flush,
  input  logic        write_valid,
  output logic        write_ready,
  input  logic [31:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        read_flush,
  output logic        read_valid,
  input  logic        read_ready,
  output logic [31:0] read_data
);

  // Write side
  logic [10:0] write_binary_q;
  logic [10:0] write_gray_q;
  logic        write_ready_q;
  logic [10:0] read_gray_sync;
  logic        push;
  logic [10:0] write_binary_next;
  logic [10:0] write_gray_next;
  logic        full_next;

  // Read side
  logic [10:0] read_binary_q;
  logic [10:0] read_gray_q;
  logic        empty_q;
  logic [10:0] write_gray_sync;
  logic        fetch;
  logic [10:0] read_binary_next;
  logic [10:0] read_gray_next;
  logic        empty_next;
  logic        fetch_valid_q;
  logic        fetch_high_q;
  logic        load_valid_q;
  logic        load_high_q;
  logic [31:0] low_read_data;
  logic [31:0] high_read_data;
  logic [31:0] low_data_q;
  logic [31:0] high_data_q;
  logic [2:0]  credit_q;
  logic [31:0] buffer_q [4];
  logic [1:0]  buffer_write_index_q;
  logic [1:0]  buffer_read_index_q;
  logic [2:0]  buffer_count_q;
  logic [2:0]  buffer_count_next;
  logic        read_valid_q;
  logic        pop;

  // Advance the write pointer
  assign push              = write_valid & write_ready_q;
  assign write_binary_next = write_binary_q + {10'd0, push};
  assign write_gray_next   = write_binary_next ^ {1'b0, write_binary_next[10:1]};
  assign full_next         = write_gray_next == {~read_gray_sync[10:9], read_gray_sync[8:0]};

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
      write_ready_q  <= 1'b0;
    end else if (write_flush) begin
      write_binary_q <= '0;
      write_gray_q   <= '0;
      write_ready_q  <= 1'b0;
    end else begin
      write_binary_q <= write_binary_next;
      write_gray_q   <= write_gray_next;
      write_ready_q  <= ~full_next;
    end
  end

  assign write_ready = write_ready_q;

  // Synchronize the pointers
  mce_sync #(
    .WIDTH (11)
  ) u_read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray_q),
    .q     (read_gray_sync)
  );

  mce_sync #(
    .WIDTH (11)
  ) u_write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray_q),
    .q     (write_gray_sync)
  );

  // Store the words, lower half first
  mce_sram_tp u_sram_low (
    .scan_mode     (scan_mode),
    .write_clk     (write_clk),
    .write_enable  (push & ~write_binary_q[9]),
    .write_address (write_binary_q[8:0]),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (fetch & ~read_binary_q[9]),
    .read_address  (read_binary_q[8:0]),
    .read_data     (low_read_data)
  );

  mce_sram_tp u_sram_high (
    .scan_mode     (scan_mode),
    .write_clk     (write_clk),
    .write_enable  (push & write_binary_q[9]),
    .write_address (write_binary_q[8:0]),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (fetch & read_binary_q[9]),
    .read_address  (read_binary_q[8:0]),
    .read_data     (high_read_data)
  );

  // Fetch ahead while the output buffer has room
  //
  // The credit counts words from the SRAM read to the pop. Four credits cover
  // the word in the macro, the one in the read register, the one being
  // popped and one spare, so the read side keeps a word per clock while the
  // SRAM enable depends on registers alone.
  assign fetch            = ~empty_q & (credit_q != 3'd4);
  assign read_binary_next = read_binary_q + {10'd0, fetch};
  assign read_gray_next   = read_binary_next ^ {1'b0, read_binary_next[10:1]};
  assign empty_next       = read_gray_next == write_gray_sync;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
      empty_q       <= 1'b1;
    end else if (read_flush) begin
      read_binary_q <= '0;
      read_gray_q   <= '0;
      empty_q       <= 1'b1;
    end else begin
      read_binary_q <= read_binary_next;
      read_gray_q   <= read_gray_next;
      empty_q       <= empty_next;
    end
  end

  // Track each read through the macro and its register
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      fetch_valid_q <= 1'b0;
      fetch_high_q  <= 1'b0;
      load_valid_q  <= 1'b0;
      load_high_q   <= 1'b0;
    end else if (read_flush) begin
      fetch_valid_q <= 1'b0;
      fetch_high_q  <= 1'b0;
      load_valid_q  <= 1'b0;
      load_high_q   <= 1'b0;
    end else begin
      fetch_valid_q <= fetch;
      fetch_high_q  <= read_binary_q[9];
      load_valid_q  <= fetch_valid_q;
      load_high_q   <= fetch_high_q;
    end
  end

  // Register the read data with no logic in front
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      low_data_q  <= '0;
      high_data_q <= '0;
    end else begin
      low_data_q  <= low_read_data;
      high_data_q <= high_read_data;
    end
  end

  // Count the credits
  assign pop = read_valid_q & read_ready;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      credit_q <= '0;
    end else if (read_flush) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_q + {2'd0, fetch} - {2'd0, pop};
    end
  end

  // Fill the output buffer
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      for (int i = 0; i < 4; i++) begin
        buffer_q[i] <= '0;
      end
    end else if (load_valid_q) begin
      buffer_q[buffer_write_index_q] <= load_high_q ? high_data_q : low_data_q;
    end
  end

  assign buffer_count_next = buffer_count_q + {2'd0, load_valid_q} - {2'd0, pop};

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      buffer_write_index_q <= '0;
      buffer_read_index_q  <= '0;
      buffer_count_q       <= '0;
      read_valid_q         <= 1'b0;
    end else if (read_flush) begin
      buffer_write_index_q <= '0;
      buffer_read_index_q  <= '0;
      buffer_count_q       <= '0;
      read_valid_q         <= 1'b0;
    end else begin
      buffer_write_index_q <= buffer_write_index_q + {1'b0, load_valid_q};
      buffer_read_index_q  <= buffer_read_index_q + {1'b0, pop};
      buffer_count_q       <= buffer_count_next;
      read_valid_q         <= buffer_count_next != 3'd0;
    end
  end

  assign read_valid = read_valid_q;
  assign read_data  = buffer_q[buffer_read_index_q];

endmodule

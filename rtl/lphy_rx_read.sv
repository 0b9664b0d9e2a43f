// Lane buffer read control

module lphy_rx_read (
  input  logic clk_core,
  input  logic rst_n,
  input  logic ready,
  input  logic x16,
  input  logic deliver,
  input  logic [4:0] write_group,
  input  logic [3:0] read_tag,
  output logic read_enable,
  output logic [5:0] read_address,
  output logic [6:0] read_pointer,
  output logic capture,
  output logic r1_valid,
  output logic r1_deliver,
  output logic r2_deliver,
  output logic r2_second,
  output logic tag_error
);

  logic [6:0] read_next;
  logic [6:0] read_next_inc;
  logic [4:0] group_next;
  logic [4:0] group_gray;
  logic [4:0] group_after_gray;
  logic [2:0] flit_last;
  logic flit_stored;
  logic at_end;
  logic start;
  logic proceed;
  logic issue;
  logic [2:0] position;
  logic flit_deliver;
  logic [2:0] macro_position;
  logic macro_deliver;
  logic [2:0] r1_position;

  // Start a flit once its last entry is stored, then read it without a pause.
  // Every flit starts on a multiple of four entries, so comparing Gray group
  // numbers shows whether the next group (x32) or the next two groups (x16)
  // are written.
  assign flit_last = {x16, 2'b11};
  assign flit_stored = (write_group != group_gray) && (!x16 || (write_group != group_after_gray));
  assign at_end = !read_enable || (position == flit_last);
  assign start = ready && at_end && flit_stored;
  assign proceed = ready && !at_end;
  assign issue = start || proceed;
  assign read_next_inc = read_next + 7'd1;
  assign group_next = read_next_inc[6:2] + 5'd1;

  // Issue the read address (R0)
  always_ff @(posedge clk_core) begin
    if (!rst_n || !ready) begin
      read_enable <= 1'b0;
      read_address <= '0;
      read_next <= '0;
      group_gray <= '0;
      group_after_gray <= 5'b00001;
      position <= '0;
      flit_deliver <= 1'b0;
    end else begin
      read_enable <= issue;
      if (issue) begin
        read_address <= read_next[5:0];
        read_next <= read_next_inc;
        group_gray <= read_next_inc[6:2] ^ (read_next_inc[6:2] >> 1);
        group_after_gray <= group_next ^ (group_next >> 1);
      end
      if (start) begin
        position <= '0;
        flit_deliver <= deliver;
      end else if (proceed) begin
        position <= position + 3'd1;
      end
    end
  end

  // Publish the read pointer
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_next ^ (read_next >> 1);
    end
  end

  // Read pipeline flags
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      capture <= 1'b0;
      macro_position <= '0;
      macro_deliver <= 1'b0;
      r1_valid <= 1'b0;
      r1_position <= '0;
      r1_deliver <= 1'b0;
      r2_deliver <= 1'b0;
      r2_second <= 1'b0;
    end else begin
      capture <= read_enable;
      macro_position <= position;
      macro_deliver <= read_enable && flit_deliver;
      r1_valid <= capture;
      r1_position <= macro_position;
      r1_deliver <= macro_deliver;
      r2_deliver <= r1_deliver;
      r2_second <= r1_position[0];
    end
  end

  // Tag check
  assign tag_error = r1_valid && (read_tag != {r1_position == flit_last, r1_position});

endmodule

// Lane buffer write control

module lphy_rx_write (
  input  logic clk_rx,
  input  logic rst_n,
  input  logic x16,
  input  logic use_rvalid,
  input  logic deliver,
  input  logic flush_request,
  input  logic [6:0] read_pointer,
  input  logic beat,
  input  logic pattern_error,
  output logic use_rvalid_rx,
  output logic write_enable,
  output logic [5:0] write_address,
  output logic [3:0] write_tag,
  output logic [4:0] write_group,
  output logic flush_ack,
  output logic overflow_toggle,
  output logic pattern_toggle
);

  logic [2:0] setting;
  logic x16_rx;
  logic deliver_rx;
  logic lost;
  logic flush_seen;
  logic [6:0] read_pointer_rx;
  logic running;
  logic open;
  logic full;
  logic accept;
  logic last_beat;
  logic [2:0] beat_number;
  logic [6:0] count;
  logic [6:0] count_next;
  logic [6:0] count_gray;

  // Width, valid select and delivery cross as quasi-static signals, because
  // training changes them only while no mainband traffic flows or while the
  // buffer is flushed
  lphy_sync #(
    .WIDTH(3)
  ) u_setting_sync (
    .clk(clk_rx),
    .rst_n(rst_n),
    .d({deliver, x16, use_rvalid}),
    .q(setting)
  );

  assign deliver_rx = setting[2];
  assign x16_rx = setting[1];
  assign use_rvalid_rx = setting[0];

  // Synchronize the flush request and the read pointer
  lphy_sync #(
    .WIDTH(1)
  ) u_flush_sync (
    .clk(clk_rx),
    .rst_n(rst_n),
    .d(flush_request),
    .q(flush_seen)
  );

  lphy_sync #(
    .WIDTH(7)
  ) u_read_sync (
    .clk(clk_rx),
    .rst_n(rst_n),
    .d(read_pointer),
    .q(read_pointer_rx)
  );

  // Flush handshake. While flits are delivered, a word that is not written
  // (a valid-pattern error or an overflow) closes the buffer until the next
  // flush, because entries count flits from the opening and nothing on the
  // lanes marks a flit: the flit that held the word is not completed and no
  // later word is written, and training retrains the link on the error.
  assign lost = deliver_rx && (pattern_error || (beat && full));

  always_ff @(posedge clk_rx) begin
    if (!rst_n) begin
      flush_ack <= 1'b0;
      running <= 1'b0;
    end else begin
      flush_ack <= flush_seen;
      if (flush_seen) begin
        running <= 1'b0;
      end else if (flush_ack) begin
        running <= 1'b1;
      end else if (open && lost) begin
        running <= 1'b0;
      end
    end
  end

  // Accept beats while not full
  assign open = running && !flush_seen;
  assign full = (count_gray[6:5] == ~read_pointer_rx[6:5]) && (count_gray[4:0] == read_pointer_rx[4:0]);
  assign accept = open && beat && !full;
  assign last_beat = (beat_number == {x16_rx, 2'b11});
  assign count_next = count + 7'd1;

  // Register the next write
  always_ff @(posedge clk_rx) begin
    if (!rst_n || flush_seen) begin
      write_enable <= 1'b0;
      write_address <= '0;
      write_tag <= '0;
      beat_number <= '0;
      count <= '0;
      count_gray <= '0;
    end else begin
      write_enable <= accept;
      if (accept) begin
        write_address <= count[5:0];
        write_tag <= {last_beat, beat_number};
        count <= count_next;
        count_gray <= count_next ^ (count_next >> 1);
        if (last_beat) begin
          beat_number <= '0;
        end else begin
          beat_number <= beat_number + 3'd1;
        end
      end
    end
  end

  // Publish the pointer in groups of four entries, at the edge that writes the
  // entry. The read side starts flits only on group boundaries, so it needs no
  // finer pointer.
  always_ff @(posedge clk_rx) begin
    if (!rst_n) begin
      write_group <= '0;
    end else begin
      write_group <= count_gray[6:2];
    end
  end

  // Event toggles
  always_ff @(posedge clk_rx) begin
    if (!rst_n) begin
      overflow_toggle <= 1'b0;
      pattern_toggle <= 1'b0;
    end else begin
      if (open && beat && full) begin
        overflow_toggle <= !overflow_toggle;
      end
      if (open && pattern_error) begin
        pattern_toggle <= !pattern_toggle;
      end
    end
  end

endmodule

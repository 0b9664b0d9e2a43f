// Behavioural lane transmitter

module lphy_tb_lane_tx
  import lphy_tb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  lane_mode_t mode,
  input  width_t width,
  input  bit reversed,
  input  int fail_a,
  input  int fail_b,
  input  int clk_idle,
  input  bit free_run,
  output logic [543:0] lane_data,
  output logic [15:0] valid,
  output logic [15:0] rvalid,
  output logic [15:0] track,
  output logic clk_en,
  output logic [33:0] lane_en
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam realtime DRIVE_DELAY = 0.2;

  // Beats waiting, and beats sent with their send cycle
  beat_t pending[$];
  beat_t sent[$];
  longint cycle = 0;

  logic [22:0] scrambler [32];
  lane_mode_t last_mode = LANES_IDLE;
  lane_mode_t sent_mode = LANES_IDLE;
  int group_words = 0;
  bit second_half = 0;
  logic [511:0] current_beat;
  int idle_count = 0;
  bit word_last = 0;
  int beat_count = 0;

  // Reload every lane scrambler
  task automatic reseed();
    for (int lane = 0; lane < 32; lane++) begin
      scrambler[lane] = scrambler_seed(lane);
    end
    second_half = 0;
    beat_count = 0;
  endtask

  // Queue a flit of four beats
  task automatic send_flit(input logic [2047:0] flit);
    for (int beat = 0; beat < 4; beat++) begin
      beat_t record;
      record.data = flit[512*beat +: 512];
      record.cycle = 0;
      record.last_cycle = 0;
      record.stamp = 0;
      pending.push_back(record);
    end
  endtask

  // Place logical lane words on the physical lanes through the repair, patterns with the x32 placement
  function automatic logic [543:0] place_words(input logic [15:0] logical [32], input bit pattern);
    logic [543:0] lanes;
    lanes = '0;
    for (int lane = 0; lane < 34; lane++) begin
      int position;
      int source;
      position = repair_position(lane, fail_a, fail_b);
      if (position < 0) continue;
      source = position_source(position, pattern ? WIDTH_FULL : width, reversed);
      if (source < 0) continue;
      lanes[16*lane +: 16] = logical[source];
    end
    return lanes;
  endfunction

  // Physical lanes in use in data and pattern mode
  function automatic logic [33:0] mapped_lanes(input bit pattern);
    logic [33:0] lanes;
    lanes = '0;
    for (int lane = 0; lane < 34; lane++) begin
      int position;
      position = repair_position(lane, fail_a, fail_b);
      if (position >= 0 && position_source(position, pattern ? WIDTH_FULL : width, reversed) >= 0) lanes[lane] = 1'b1;
    end
    return lanes;
  endfunction

  initial begin
    lane_data = '0;
    valid = '0;
    rvalid = '0;
    track = '0;
    clk_en = 1'b0;
    lane_en = '0;
    reseed();
  end

  // Drive one lane cycle after each edge
  always @(posedge clk) begin
    logic [15:0] logical [32];
    bit word_valid;
    #(DRIVE_DELAY);
    cycle++;
    word_valid = 0;
    for (int lane = 0; lane < 32; lane++) logical[lane] = '0;

    if (reset) begin
      lane_data = '0;
      valid = '0;
      rvalid = '0;
      track = '0;
      clk_en = 1'b0;
      lane_en = '0;
      last_mode = LANES_IDLE;
      group_words = 0;
      idle_count = 0;
      word_last = 0;
      pending.delete();
      reseed();
    end else begin
      // Finish a group of eight pattern or lane ID words before leaving the mode
      sent_mode = mode;
      if ((last_mode == LANES_PATTERN || last_mode == LANES_LANEID) && mode != last_mode && group_words % 8 != 0) sent_mode = last_mode;
      if (sent_mode != last_mode && (sent_mode == LANES_DATA || sent_mode == LANES_PATTERN)) reseed();
      if (sent_mode != last_mode) group_words = 0;
      last_mode = sent_mode;
      lane_data = '0;
      lane_en = '0;

      case (sent_mode)
        LANES_DATA: begin
          lane_en = mapped_lanes(0);
          if (width == WIDTH_FULL && pending.size() > 0) begin
            beat_t record;
            record = pending.pop_front();
            for (int lane = 0; lane < 32; lane++) begin
              logical[lane] = {record.data[8*(lane+32) +: 8], record.data[8*lane +: 8]};
              logical[lane] ^= scrambler_word(scrambler[lane]);
              scrambler[lane] = scrambler_advance(scrambler[lane]);
            end
            record.cycle = cycle;
            record.stamp = $realtime - DRIVE_DELAY;
            sent.push_back(record);
            beat_count++;
            word_valid = 1;
          end else if (width != WIDTH_FULL && (second_half || pending.size() > 0)) begin
            if (!second_half) begin
              beat_t record;
              record = pending.pop_front();
              current_beat = record.data;
              record.cycle = cycle;
              record.stamp = $realtime - DRIVE_DELAY;
              sent.push_back(record);
              beat_count++;
            end
            for (int lane = 0; lane < 16; lane++) begin
              int low_byte;
              low_byte = second_half ? lane + 32 : lane;
              logical[lane] = {current_beat[8*(low_byte+16) +: 8], current_beat[8*low_byte +: 8]};
              logical[lane] ^= scrambler_word(scrambler[lane]);
              scrambler[lane] = scrambler_advance(scrambler[lane]);
            end
            second_half = !second_half;
            word_valid = 1;
          end
          if (word_valid) lane_data = place_words(logical, 0);
        end
        LANES_PATTERN: begin
          for (int lane = 0; lane < 32; lane++) begin
            logical[lane] = scrambler_word(scrambler[lane]);
            scrambler[lane] = scrambler_advance(scrambler[lane]);
          end
          lane_data = place_words(logical, 1);
          lane_en = mapped_lanes(1);
          word_valid = 1;
        end
        LANES_LANEID: begin
          for (int lane = 0; lane < 34; lane++) lane_data[16*lane +: 16] = lane_id_word(lane);
          lane_en = '1;
          word_valid = 1;
        end
        default: begin
        end
      endcase

      if (sent_mode == LANES_PATTERN || sent_mode == LANES_LANEID) group_words++;
      valid = word_valid ? 16'h0F0F : 16'h0000;
      rvalid = valid;
      if (word_valid || sent_mode == LANES_PATTERN || sent_mode == LANES_LANEID) idle_count = 0;
      else if (idle_count <= clk_idle) idle_count++;
      clk_en = word_valid || word_last || free_run || idle_count <= clk_idle && sent_mode != LANES_IDLE;
      word_last = word_valid;
      track = clk_en ? 16'h5555 : 16'h0000;
    end
  end

endmodule

// Behavioural lane receiver

module lphy_tb_lane_rx
  import lphy_tb_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  lane_mode_t mode,
  input  width_t width,
  input  int fail_a,
  input  int fail_b,
  input  logic [543:0] lane_data,
  input  logic [15:0] valid,
  input  logic [15:0] rvalid,
  input  logic [15:0] track,
  input  logic clk_en,
  input  logic [33:0] lane_en
);

  timeunit 1ns;
  timeprecision 1ps;

  // Beats received, with the cycle of their first word
  beat_t received[$];
  longint cycle = 0;

  // Pattern compare and lane ID results by physical lane
  int compare_beats = 0;
  int compare_errors [34];
  bit compared [34];
  int id_words = 0;
  bit id_match [34];
  bit id_swap [34];

  // Check the framing and lane enables while set
  bit check_framing = 1;
  bit check_lane_en = 1;

  logic [22:0] scrambler [32];
  logic [22:0] reference [34];
  lane_mode_t last_mode = LANES_IDLE;
  bit second_half = 0;
  logic [511:0] current_beat;
  longint current_cycle;
  realtime current_stamp;
  bit clock_running = 0;

  // A word sampled at one edge of the forwarded clock is written at the next one
  bit word_held = 0;
  logic [543:0] held_data;
  logic [33:0] held_lane_en;
  lane_mode_t held_mode;
  longint held_cycle;
  realtime held_stamp;

  // Pass on only whole flits, counted from the reseed, as the lane buffer does when set
  bit whole_flits = 0;
  beat_t flit_hold[$];
  int partial_beats_dropped = 0;

  // Reload the descramblers
  task automatic reseed();
    for (int lane = 0; lane < 32; lane++) begin
      scrambler[lane] = scrambler_seed(lane);
    end
    second_half = 0;
    partial_beats_dropped += flit_hold.size();
    flit_hold.delete();
  endtask

  // Store a received beat
  function automatic void store(input beat_t record);
    if (!whole_flits) begin
      received.push_back(record);
      return;
    end
    flit_hold.push_back(record);
    if (flit_hold.size() == 4) begin
      foreach (flit_hold[index]) received.push_back(flit_hold[index]);
      flit_hold.delete();
    end
  endfunction

  // Start a pattern compare, each lane seeded for the position that the receive map gives it
  task automatic start_compare();
    for (int lane = 0; lane < 34; lane++) begin
      compared[lane] = repair_position(lane, fail_a, fail_b) >= 0;
      reference[lane] = compared[lane] ? scrambler_seed(repair_position(lane, fail_a, fail_b)) : '0;
      compare_errors[lane] = 0;
    end
    compare_beats = 0;
  endtask

  // Start a lane ID check
  task automatic start_lane_id();
    for (int lane = 0; lane < 34; lane++) begin
      id_match[lane] = 1;
      id_swap[lane] = 1;
    end
    id_words = 0;
  endtask

  // Physical lane that carries a receive position, or -1
  function automatic int lane_of_position(input int position);
    for (int lane = 0; lane < 34; lane++) begin
      if (repair_position(lane, fail_a, fail_b) == position) return lane;
    end
    return -1;
  endfunction

  // Expected driver enables in data and pattern mode
  function automatic logic [33:0] mapped_lanes(input bit pattern);
    logic [33:0] lanes;
    lanes = '0;
    for (int lane = 0; lane < 34; lane++) begin
      int position;
      position = repair_position(lane, fail_a, fail_b);
      if (position >= 0 && position_sink(position, pattern ? WIDTH_FULL : width) >= 0) lanes[lane] = 1'b1;
    end
    return lanes;
  endfunction

  initial begin
    reseed();
    start_compare();
    start_lane_id();
  end

  // Sample at each edge of the forwarded clock
  always @(posedge clk) begin
    logic [15:0] logical [32];
    cycle++;

    if (reset) begin
      last_mode = LANES_IDLE;
      clock_running = 0;
      word_held = 0;
      reseed();
    end else begin
      if (check_framing) begin
        if (valid != 16'h0000 && valid != 16'h0F0F) fail($sformatf("lane valid word %h", valid));
        if (rvalid != valid) fail($sformatf("redundant valid %h differs from valid %h", rvalid, valid));
        if (valid != 0 && !clk_en) fail("valid word while the forwarded clock is stopped");
        if (track != (clk_en ? 16'h5555 : 16'h0000)) fail($sformatf("track word %h with clock enable %b", track, clk_en));
      end
      // Drop a held word when the mode changes before its write edge
      if (mode != last_mode) word_held = 0;
      if (mode != last_mode && mode == LANES_DATA) reseed();
      last_mode = mode;
      clock_running = clk_en;

      // Write the word held from the last edge of the forwarded clock, then hold this edge's word
      if (clk_en && word_held) begin
        word_held = 0;
        case (held_mode)
          LANES_DATA: begin
            if (check_lane_en && held_lane_en != mapped_lanes(0)) begin
              fail($sformatf("lane enables %h, expected %h", held_lane_en, mapped_lanes(0)));
            end
            for (int lane = 0; lane < 32; lane++) begin
              int position;
              int source;
              logical[lane] = '0;
              if (width == WIDTH_FULL) position = lane;
              else if (lane >= 16) continue;
              else position = (width == WIDTH_LOW) ? lane : lane + 16;
              source = lane_of_position(position);
              if (source < 0) continue;
              logical[lane] = held_data[16*source +: 16] ^ scrambler_word(scrambler[lane]);
              scrambler[lane] = scrambler_advance(scrambler[lane]);
            end
            if (width == WIDTH_FULL) begin
              beat_t record;
              for (int lane = 0; lane < 32; lane++) begin
                record.data[8*lane +: 8] = logical[lane][7:0];
                record.data[8*(lane+32) +: 8] = logical[lane][15:8];
              end
              record.cycle = held_cycle;
              record.last_cycle = held_cycle;
              record.stamp = held_stamp;
              store(record);
            end else begin
              if (!second_half) begin
                current_cycle = held_cycle;
                current_stamp = held_stamp;
              end
              for (int lane = 0; lane < 16; lane++) begin
                int low_byte;
                low_byte = second_half ? lane + 32 : lane;
                current_beat[8*low_byte +: 8] = logical[lane][7:0];
                current_beat[8*(low_byte+16) +: 8] = logical[lane][15:8];
              end
              if (second_half) begin
                beat_t record;
                record.data = current_beat;
                record.cycle = current_cycle;
                record.last_cycle = held_cycle;
                record.stamp = current_stamp;
                store(record);
              end
              second_half = !second_half;
            end
          end
          LANES_PATTERN: begin
            if (check_lane_en && held_lane_en != mapped_lanes(1)) begin
              fail($sformatf("lane enables %h in a pattern, expected %h", held_lane_en, mapped_lanes(1)));
            end
            compare_beats++;
            for (int lane = 0; lane < 34; lane++) begin
              if (!compared[lane]) continue;
              if (held_data[16*lane +: 16] != scrambler_word(reference[lane])) begin
                if (compare_errors[lane] < 255) compare_errors[lane]++;
              end
              reference[lane] = scrambler_advance(reference[lane]);
            end
          end
          LANES_LANEID: begin
            if (check_lane_en && held_lane_en != '1) fail($sformatf("lane enables %h in lane ID mode", held_lane_en));
            id_words++;
            for (int lane = 0; lane < 34; lane++) begin
              if (held_data[16*lane +: 16] != lane_id_word(lane)) id_match[lane] = 0;
              if (held_data[16*lane +: 16] != lane_id_word(33 - lane)) id_swap[lane] = 0;
            end
          end
          default: begin
          end
        endcase
      end
      if (valid == 16'h0F0F && clk_en) begin
        word_held = 1;
        held_data = lane_data;
        held_lane_en = lane_en;
        held_mode = mode;
        held_cycle = cycle;
        held_stamp = $realtime;
      end
    end
  end

endmodule

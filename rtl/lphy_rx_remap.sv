// Receive repair undo and half select

module lphy_rx_remap
  import lphy_pkg::*;
(
  input  logic clk_core,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [1:0] width,
  input  logic [5:0] fail_a,
  input  logic fail_a_vld,
  input  logic [5:0] fail_b,
  input  logic fail_b_vld,
  input  logic load,
  input  logic [543:0] physical,
  output logic x16,
  output logic [511:0] logical
);

  logic lower_a;
  logic lower_b;
  logic upper_a;
  logic upper_b;
  logic [1:0] lower_shift [16];
  logic [1:0] upper_shift [16];
  logic [5:0] select_next [16];
  logic [5:0] select [16];
  logic [2:0] upper_select_next [16];
  logic [2:0] upper_select [16];

  // Position shifts from the failed lanes
  always_comb begin
    lower_a = fail_a_vld && (fail_a <= 6'd16);
    lower_b = fail_b_vld && (fail_b <= 6'd16);
    upper_a = fail_a_vld && (fail_a >= 6'd17);
    upper_b = fail_b_vld && (fail_b >= 6'd17);
    for (int q = 0; q < 16; q++) begin
      if (lower_a && lower_b && (fail_a <= 6'(q)) && (fail_b <= 6'(q))) begin
        lower_shift[q] = 2'd2;
      end else if (lower_a && (fail_a <= 6'(q))) begin
        lower_shift[q] = (lower_b && (fail_b <= 6'(q + 1))) ? 2'd2 : 2'd1;
      end else if (lower_b && (fail_b <= 6'(q))) begin
        lower_shift[q] = (lower_a && (fail_a <= 6'(q + 1))) ? 2'd2 : 2'd1;
      end else begin
        lower_shift[q] = 2'd0;
      end
    end
    for (int q = 16; q < 32; q++) begin
      if (upper_a && upper_b && (fail_a >= 6'(q + 2)) && (fail_b >= 6'(q + 2))) begin
        upper_shift[q - 16] = 2'd2;
      end else if (upper_a && (fail_a >= 6'(q + 2))) begin
        upper_shift[q - 16] = (upper_b && (fail_b >= 6'(q + 1))) ? 2'd2 : 2'd1;
      end else if (upper_b && (fail_b >= 6'(q + 2))) begin
        upper_shift[q - 16] = (upper_a && (fail_a >= 6'(q + 1))) ? 2'd2 : 2'd1;
      end else begin
        upper_shift[q - 16] = 2'd0;
      end
    end
  end

  // Source lane select
  always_comb begin
    for (int l = 0; l < 16; l++) begin
      if (width == WIDTH_X16_HIGH) begin
        select_next[l] = {upper_shift[l] == 2'd0, upper_shift[l] == 2'd1, upper_shift[l] == 2'd2, 3'b000};
      end else begin
        select_next[l] = {3'b000, lower_shift[l] == 2'd2, lower_shift[l] == 2'd1, lower_shift[l] == 2'd0};
      end
      upper_select_next[l] = {upper_shift[l] == 2'd0, upper_shift[l] == 2'd1, upper_shift[l] == 2'd2};
    end
  end

  // Register the quasi-static mapping
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      x16 <= 1'b0;
      for (int l = 0; l < 16; l++) begin
        select[l] <= 6'b000001;
        upper_select[l] <= 3'b100;
      end
    end else begin
      x16 <= (width == WIDTH_X16_LOW) || (width == WIDTH_X16_HIGH);
      for (int l = 0; l < 16; l++) begin
        select[l] <= select_next[l];
        upper_select[l] <= upper_select_next[l];
      end
    end
  end

  // Logical lanes (R2), gated by group of four
  for (genvar group = 0; group < 8; group++) begin : g_group
    logic gclk;
    logic enable;

    if (group < 4) begin : g_low
      assign enable = load;
    end else begin : g_high
      assign enable = load && !x16;
    end

    lphy_clock_gate u_gate (
      .clk(clk_core),
      .rst_n(rst_n),
      .enable(enable),
      .test_en(scan_en),
      .gclk(gclk)
    );

    for (genvar index = 0; index < 4; index++) begin : g_lane
      localparam int LANE = 4 * group + index;
      logic [15:0] word;
      logic [15:0] lane;

      if (LANE < 16) begin : g_either_half
        always_comb begin
          word = '0;
          for (int source = 0; source < 3; source++) begin
            word = word | ({16{select[LANE][source]}} & physical[16*(LANE + source) +: 16]);
            word = word | ({16{select[LANE][source + 3]}} & physical[16*(LANE + 16 + source) +: 16]);
          end
        end
      end else begin : g_upper_half
        always_comb begin
          word = '0;
          for (int source = 0; source < 3; source++) begin
            word = word | ({16{upper_select[LANE - 16][source]}} & physical[16*(LANE + source) +: 16]);
          end
        end
      end

      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          lane <= '0;
        end else begin
          lane <= word;
        end
      end

      assign logical[16*LANE +: 16] = lane;
    end
  end

endmodule

// Four-state simulation models of the ASAP7 cells that the RTL instantiates

module INVx2_ASAP7_75t_SL (
  input  A,
  output Y
);

  assign Y = ~A;

endmodule

module AO22x2_ASAP7_75t_SL (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule

// Latch open while CLK is low, so GCLK = CLK & (ENA | SE) sampled before the rising edge
module ICGx4_ASAP7_75t_SL (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg enable_latched;

  always @(CLK or ENA or SE) begin
    if (CLK === 1'b0) begin
      enable_latched = ENA | SE;
    end else if (CLK !== 1'b1 && enable_latched !== (ENA | SE)) begin
      enable_latched = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// SETN low clears IQN (QN low) and wins over RESETN, as the Liberty's clear_preset_var1 says
module DFFASRHQNx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state_n;
  reg clock_previous;

  always @(CLK or RESETN or SETN) begin
    if (SETN === 1'b0) begin
      state_n <= 1'b0;
    end else if (RESETN === 1'b0) begin
      state_n <= (SETN === 1'b1) ? 1'b1 : 1'bx;
    end else if (SETN !== 1'b1) begin
      state_n <= (state_n === 1'b0) ? 1'b0 : 1'bx;
    end else if (RESETN !== 1'b1) begin
      state_n <= (state_n === 1'b1) ? 1'b1 : 1'bx;
    end else if (clock_previous === 1'b0 && CLK === 1'b1) begin
      state_n <= ~D;
    end else if ((clock_previous === 1'b0 && CLK !== 1'b0) || (clock_previous !== 1'b1 && CLK === 1'b1)) begin
      state_n <= (state_n === ~D) ? state_n : 1'bx;
    end
    clock_previous = CLK;
  end

  assign QN = state_n;

endmodule

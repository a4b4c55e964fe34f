// Weight SRAM of one lane with registered macro inputs and DOUT capture.
module weight_ram (
  input  logic        clk,
  input  logic        macro_clk,
  input  logic        rst_n,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  addr,
  input  logic        din_load,
  input  logic [83:0] din,            // four 21-bit weights, each saturated to 16 bits on its way to DIN
  output logic [63:0] dout
);

  logic        men_q;
  logic        wen_q;
  logic        ren_q;
  logic [7:0]  addr_q;
  logic [83:0] din_q;
  logic [63:0] macro_din;
  logic [63:0] dout_q;
  logic [63:0] macro_dout;

  // MACRO INPUT REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_q  <= 1'b0;
      wen_q  <= 1'b0;
      ren_q  <= 1'b0;
      addr_q <= 8'd0;
      din_q  <= 84'd0;
    end else begin
      men_q <= access;
      wen_q <= access & write;
      ren_q <= access & ~write;

      if (access) begin
        addr_q <= addr;
      end

      if (din_load) begin
        din_q <= din;
      end
    end
  end

  // DOUT CAPTURE
  always_ff @(posedge clk) begin
    dout_q <= macro_dout;
  end

  assign dout = dout_q;

  // DIN SATURATION
  // The lane's update sums are saturated after the DIN register, which the macro's negative setup time and
  // its 1 ns hold time at the slow corner leave room for, so the update adders end at a register.
  for (genvar g = 0; g < 4; g++) begin : g_din
    logic [20:0] sum;

    assign sum = din_q[21*g +: 21];

    always_comb begin
      if (sum[20:15] == 6'h00 || sum[20:15] == 6'h3F) begin
        macro_din[16*g +: 16] = sum[15:0];
      end else if (sum[20]) begin
        macro_din[16*g +: 16] = 16'h8000;
      end else begin
        macro_din[16*g +: 16] = 16'h7FFF;
      end
    end
  end

  // MACRO
  // The clock is the ungated core clock, so the flow can give the macro its early tap
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (men_q),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule

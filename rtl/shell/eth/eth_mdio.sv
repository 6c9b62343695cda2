// MDIO management master
module eth_mdio (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        write,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] data,
  output logic        busy,
  output logic [15:0] result,

  output logic        mdc,
  input  logic        mdio_i,
  output logic        mdio_o,
  output logic        mdio_oe
);

  // 125 MHz / 64 gives MDC at 1.95 MHz, under the 2.5 MHz limit
  localparam int HALF = 32;

  logic [5:0]  phase;
  logic [6:0]  bit_index;
  logic [63:0] shift;
  logic        reading;
  logic        mdio_seen;

  eth_sync data_sync (.clk(clk), .rst_n(rst_n), .in(mdio_i), .out(mdio_seen));

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      busy      <= 1'b0;
      result    <= '0;
      phase     <= '0;
      bit_index <= '0;
      shift     <= '0;
      reading   <= 1'b0;
      mdc       <= 1'b0;
      mdio_o    <= 1'b1;
      mdio_oe   <= 1'b0;
    end else if (!busy) begin
      mdc     <= 1'b0;
      mdio_oe <= 1'b0;
      if (start) begin
        busy      <= 1'b1;
        reading   <= !write;
        phase     <= '0;
        bit_index <= '0;
        result    <= write ? data : 16'h0000;
        shift     <= {32'hFFFF_FFFF, 2'b01, write ? 2'b01 : 2'b10, phy, register,
                      write ? {2'b10, data} : 18'h3FFFF};
      end
    end else begin
      phase <= phase + 1'b1;

      // drive each bit while MDC is low
      if (phase == 6'd0) begin
        mdc     <= 1'b0;
        mdio_o  <= shift[63];
        mdio_oe <= !reading || bit_index < 7'd46;
        shift   <= {shift[62:0], 1'b0};
      end

      // The input is sampled two cycles late because of its synchronizer.
      if (phase == 6'(HALF)) mdc <= 1'b1;
      if (phase == 6'(HALF + 2) && reading && bit_index >= 7'd48)
        result <= {result[14:0], mdio_seen};

      if (phase == 6'd63) begin
        mdc       <= 1'b0;
        bit_index <= bit_index + 1'b1;
        if (bit_index == 7'd63) begin
          busy    <= 1'b0;
          mdio_oe <= 1'b0;
        end
      end
    end

endmodule

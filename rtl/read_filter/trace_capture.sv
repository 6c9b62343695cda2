// Trace capture memory
module trace_capture (
  input  logic        clk,
  input  logic        rst_n,

  // lane entries
  input  logic        trace_valid_0,
  input  logic [13:0] trace_addr_0,
  input  logic [35:0] trace_data_0,
  input  logic        trace_valid_1,
  input  logic [13:0] trace_addr_1,
  input  logic [35:0] trace_data_1,

  // host reads
  input  logic        trace_rd_valid,
  input  logic [13:0] trace_rd_addr,
  output logic [35:0] trace_rd_data,
  output logic        trace_rd_done,

  // capture state from the per-read table
  input  logic        trace_armed,
  input  logic        trace_done
);

  localparam int TARGETS = 16;
  localparam int STEPS   = 1024;

  // register lane entries, kept only while armed
  logic        write_0, write_1;
  logic [13:0] write_addr_0, write_addr_1;
  logic [35:0] write_data_0, write_data_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_0 <= 1'b0;
      write_1 <= 1'b0;
    end else begin
      write_0 <= trace_valid_0 && trace_armed;
      write_1 <= trace_valid_1 && trace_armed;
    end
    write_addr_0 <= trace_addr_0;
    write_data_0 <= trace_data_0;
    write_addr_1 <= trace_addr_1;
    write_data_1 <= trace_data_1;
  end

  // Clear every target bank when a capture is armed, so steps that the traced
  // read never makes read back as 0. A bank is cleared in cycles that no lane
  // writes it.
  logic              armed_q;
  logic              clearing;
  logic [TARGETS-1:0] clear_pending;
  logic [9:0]        clear_addr [TARGETS];

  always_ff @(posedge clk) begin
    if (!rst_n) armed_q <= 1'b0;
    else        armed_q <= trace_armed;
  end

  assign clearing = clear_pending != 0;

  // Host reads see the memory only once the capture is done; before that they
  // return 0, which also covers the RAM contents left from power-up.
  logic        read_pending;
  logic [13:0] read_addr;
  logic        read_memory;
  logic        read_zero;

  assign read_memory = read_pending && trace_done;
  assign read_zero   = read_pending && !trace_done;

  always_ff @(posedge clk) begin
    if (!rst_n)                        read_pending <= 1'b0;
    else if (trace_rd_valid)           read_pending <= 1'b1;
    else if (read_memory || read_zero) read_pending <= 1'b0;
    if (trace_rd_valid) read_addr <= trace_rd_addr;
  end

  // gate the memory clock to cycles with a write or read
  logic clk_memory;

  clock_gate u_gate (
    .clk_in      (clk),
    .enable      (write_0 || write_1 || clearing || read_memory),
    .test_enable (1'b0),
    .clk_out     (clk_memory)
  );

  // One bank per target. The two lanes never hold jobs of the same target of
  // the traced read, so each bank takes at most one lane write per cycle and
  // the pair of banks written acts as one write port per lane.
  logic [35:0] bank_data [TARGETS];

  for (genvar target = 0; target < TARGETS; target++) begin : g_target
    logic       lane_0, lane_1, clear_here, write_here;
    logic [9:0] write_addr;
    logic [35:0] write_data;

    assign lane_0     = write_0 && write_addr_0[13:10] == 4'(target);
    assign lane_1     = write_1 && write_addr_1[13:10] == 4'(target);
    assign clear_here = clear_pending[target] && !lane_0 && !lane_1;
    assign write_here = lane_0 || lane_1 || clear_here;
    assign write_addr = lane_0 ? write_addr_0[9:0] : lane_1 ? write_addr_1[9:0] : clear_addr[target];
    assign write_data = lane_0 ? write_data_0 : lane_1 ? write_data_1 : '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        clear_pending[target] <= 1'b0;
        clear_addr[target]    <= '0;
      end else if (trace_armed && !armed_q) begin
        clear_pending[target] <= 1'b1;
        clear_addr[target]    <= '0;
      end else if (clear_here) begin
        clear_addr[target] <= clear_addr[target] + 10'd1;
        if (clear_addr[target] == 10'(STEPS - 1)) clear_pending[target] <= 1'b0;
      end
    end

    ram_1r1w #(.WIDTH(36), .DEPTH(STEPS)) u_steps (
      .wr_clk  (clk_memory),
      .wr_en   (write_here),
      .wr_addr (write_addr),
      .wr_data (write_data),
      .rd_clk  (clk_memory),
      .rd_en   (read_memory && read_addr[13:10] == 4'(target)),
      .rd_addr (read_addr[9:0]),
      .rd_data (bank_data[target])
    );
  end

  // return the read data
  logic       read_issued;
  logic       read_cleared;
  logic [3:0] read_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued   <= 1'b0;
      read_cleared  <= 1'b0;
      trace_rd_done <= 1'b0;
      trace_rd_data <= '0;
    end else begin
      read_issued   <= read_memory;
      read_cleared  <= read_zero;
      trace_rd_done <= read_issued || read_cleared;
      if (read_issued)       trace_rd_data <= bank_data[read_bank];
      else if (read_cleared) trace_rd_data <= '0;
    end
    if (read_memory) read_bank <= read_addr[13:10];
  end

endmodule

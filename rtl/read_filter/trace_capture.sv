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

  localparam int BANKS = 8;
  localparam int HALF  = 8192;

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

  // Clear the whole memory when a capture is armed, so entries that the traced
  // read never writes read back as 0. Port A clears the lower half and port B
  // the upper half, each in cycles that its lane leaves free.
  logic        armed_q;
  logic        clearing;
  logic [12:0] clear_addr_0, clear_addr_1;
  logic        clear_0, clear_1;
  logic        clear_end_0, clear_end_1;

  assign clear_0 = clearing && !write_0 && !clear_end_0;
  assign clear_1 = clearing && !write_1 && !clear_end_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q      <= 1'b0;
      clearing     <= 1'b0;
      clear_addr_0 <= '0;
      clear_addr_1 <= '0;
      clear_end_0  <= 1'b0;
      clear_end_1  <= 1'b0;
    end else begin
      armed_q <= trace_armed;
      if (trace_armed && !armed_q) begin
        clearing     <= 1'b1;
        clear_addr_0 <= '0;
        clear_addr_1 <= '0;
        clear_end_0  <= 1'b0;
        clear_end_1  <= 1'b0;
      end else begin
        if (clear_0) begin
          clear_addr_0 <= clear_addr_0 + 13'd1;
          if (clear_addr_0 == 13'(HALF - 1)) clear_end_0 <= 1'b1;
        end
        if (clear_1) begin
          clear_addr_1 <= clear_addr_1 + 13'd1;
          if (clear_addr_1 == 13'(HALF - 1)) clear_end_1 <= 1'b1;
        end
        if (clear_end_0 && clear_end_1) clearing <= 1'b0;
      end
    end
  end

  // Host reads see the memory only once the capture is done; before that they
  // return 0, which also covers the RAM contents left from power-up. A lane
  // entry registered in the last armed cycle delays a read by one cycle.
  logic        read_pending;
  logic [13:0] read_addr;
  logic        read_memory;
  logic        read_zero;

  assign read_memory = read_pending && trace_done && !write_0;
  assign read_zero   = read_pending && !trace_done;

  always_ff @(posedge clk) begin
    if (!rst_n)                           read_pending <= 1'b0;
    else if (trace_rd_valid)              read_pending <= 1'b1;
    else if (read_memory || read_zero)    read_pending <= 1'b0;
    if (trace_rd_valid) read_addr <= trace_rd_addr;
  end

  // port A: lane 0, lower-half clear, host read; port B: lane 1, upper-half clear
  logic [13:0] port_addr_0, port_addr_1;
  logic [35:0] port_data_0, port_data_1;
  logic        port_write_0, port_write_1;
  logic        port_use_0, port_use_1;

  always_comb begin
    port_write_0 = write_0 || clear_0;
    port_use_0   = port_write_0 || read_memory;
    port_addr_0  = write_0 ? write_addr_0 : clear_0 ? {1'b0, clear_addr_0} : read_addr;
    port_data_0  = write_0 ? write_data_0 : '0;
    port_write_1 = write_1 || clear_1;
    port_use_1   = port_write_1;
    port_addr_1  = write_1 ? write_addr_1 : {1'b1, clear_addr_1};
    port_data_1  = write_1 ? write_data_1 : '0;
  end

  // gate the memory clock to cycles with a write or read
  logic clk_memory;

  clock_gate u_gate (
    .clk_in      (clk),
    .enable      (port_use_0 || port_use_1),
    .test_enable (1'b0),
    .clk_out     (clk_memory)
  );

  // eight banks of 2,048 entries
  logic [35:0] bank_data [BANKS];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic select_0, select_1;

    assign select_0 = port_use_0 && port_addr_0[13:11] == 3'(bank);
    assign select_1 = port_use_1 && port_addr_1[13:11] == 3'(bank);

    // port B only writes, so its read data is left open
    /* verilator lint_off PINCONNECTEMPTY */
    ram_2rw #(.WIDTH(36), .DEPTH(2048)) u_entries (
      .clk       (clk_memory),
      .a_en      (select_0),
      .a_wr_en   (port_write_0),
      .a_addr    (port_addr_0[10:0]),
      .a_wr_data (port_data_0),
      .a_rd_data (bank_data[bank]),
      .b_en      (select_1),
      .b_wr_en   (port_write_1),
      .b_addr    (port_addr_1[10:0]),
      .b_wr_data (port_data_1),
      .b_rd_data ()
    );
    /* verilator lint_on PINCONNECTEMPTY */
  end

  // return the read data
  logic       read_issued;
  logic       read_cleared;
  logic [2:0] read_bank;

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
    if (read_memory) read_bank <= read_addr[13:11];
  end

endmodule

// Trace capture memory
module trace_capture (
  input  logic        clk,
  input  logic        rst_n,

  // lane entries
  input  logic        trace_valid_0,
  input  logic [13:0] trace_addr_0,
  input  logic [35:0] trace_data_0,
  input  logic [7:0]  trace_generation_0,
  input  logic        trace_valid_1,
  input  logic [13:0] trace_addr_1,
  input  logic [35:0] trace_data_1,
  input  logic [7:0]  trace_generation_1,

  // host reads
  input  logic        trace_rd_valid,
  input  logic [13:0] trace_rd_addr,
  output logic [35:0] trace_rd_data,
  output logic        trace_rd_done,

  // capture state from the per-read table
  input  logic        trace_armed,
  input  logic        trace_done,
  input  logic [7:0]  arm_generation,
  output logic        trace_clearing
);

  localparam int TARGETS = 16;
  localparam int STEPS   = 1024;
  localparam int GROUPS  = 4;

  // Port A of every bank takes lane 0's writes and the clear, port B takes
  // lane 1's writes and host reads. Entries are registered here with the
  // bank enables decoded, so no logic lies between these registers and the
  // blocks and no bank needs a data multiplexer.
  logic               take_0, take_1;
  logic [TARGETS-1:0] a_write, b_write, b_read;
  logic [9:0]         a_addr, b_addr;
  logic [35:0]        a_data, b_data;
  logic               active;

  // Take only entries of jobs issued under the latest arm. The counter wraps,
  // so only equality is tested.
  assign take_0 = trace_valid_0 && trace_armed && trace_generation_0 == arm_generation;
  assign take_1 = trace_valid_1 && trace_armed && trace_generation_1 == arm_generation;

  // Clear every bank when a capture is armed, so steps that the traced read
  // never makes read back as 0. All banks are cleared together, one word a
  // cycle, in cycles with no lane write and no host read, so port A never
  // meets port B on one word.
  logic       armed_q;
  logic       clearing;
  logic       clear_step;
  logic [9:0] clear_addr;

  // Host reads see the memory only once the capture is done and the clear has
  // ended; before that they return 0, which also covers the RAM contents left
  // from power-up. Lanes write only while the trace is armed, so a read never
  // meets a lane 1 write on port B.
  logic        read_pending;
  logic [13:0] read_addr;
  logic        read_memory;
  logic        read_zero;

  assign read_memory = read_pending && trace_done && !clearing;
  assign read_zero   = read_pending && !read_memory;
  assign clear_step  = clearing && !take_0 && !take_1 && !read_memory;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q  <= 1'b0;
      clearing <= 1'b0;
    end else begin
      armed_q <= trace_armed;
      if (trace_armed && !armed_q) clearing <= 1'b1;
      else if (clear_step && clear_addr == 10'(STEPS - 1)) clearing <= 1'b0;
    end
    if (trace_armed && !armed_q) clear_addr <= '0;
    else if (clear_step)         clear_addr <= clear_addr + 10'd1;
  end

  // Report the clear from the cycle in which the arm reaches this block, one
  // cycle ahead of the clearing flag, so that the first register access after
  // an arm already sees it.
  assign trace_clearing = clearing || (trace_armed && !armed_q);

  always_ff @(posedge clk) begin
    if (!rst_n)                        read_pending <= 1'b0;
    else if (trace_rd_valid)           read_pending <= 1'b1;
    else if (read_memory || read_zero) read_pending <= 1'b0;
    if (trace_rd_valid) read_addr <= trace_rd_addr;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_write <= '0;
      b_write <= '0;
      b_read  <= '0;
      active  <= 1'b0;
    end else begin
      a_write <= '0;
      b_write <= '0;
      b_read  <= '0;
      if (take_0)          a_write[trace_addr_0[13:10]] <= 1'b1;
      else if (clear_step) a_write <= '1;
      if (take_1)          b_write[trace_addr_1[13:10]] <= 1'b1;
      else if (read_memory) b_read[read_addr[13:10]] <= 1'b1;
      active <= take_0 || take_1 || clear_step || read_memory;
    end
    a_addr <= take_0 ? trace_addr_0[9:0] : clear_addr;
    a_data <= take_0 ? trace_data_0 : '0;
    b_addr <= take_1 ? trace_addr_1[9:0] : read_addr[9:0];
    b_data <= trace_data_1;
  end

  // gate the memory clock to cycles with a write or read
  logic clk_memory;

  clock_gate u_gate (
    .clk_in      (clk),
    .enable      (active),
    .test_enable (1'b0),
    .clk_out     (clk_memory)
  );

  // One bank per target. The two lanes never hold jobs of the same target of
  // the traced read, so the two ports of a bank never write one word.
  logic [35:0] bank_data [TARGETS];

  for (genvar target = 0; target < TARGETS; target++) begin : g_target
    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] a_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    ram_2rw #(.WIDTH(36), .DEPTH(STEPS), .COLLISION_FREE(1'b1)) u_steps (
      .clk       (clk_memory),
      .a_en      (a_write[target]),
      .a_wr_en   (1'b1),
      .a_addr    (a_addr),
      .a_wr_data (a_data),
      .a_rd_data (a_unused),
      .b_en      (b_write[target] || b_read[target]),
      .b_wr_en   (b_write[target]),
      .b_addr    (b_addr),
      .b_wr_data (b_data),
      .b_rd_data (bank_data[target])
    );
  end

  // Return the read data through two registered 4-to-1 steps, so that each
  // group of four banks meets in its own register.
  logic       read_issued, read_grouped;
  logic       read_cleared, read_cleared_q;
  logic [3:0] read_bank;
  logic [1:0] read_group;
  logic [35:0] group_data [GROUPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued    <= 1'b0;
      read_grouped   <= 1'b0;
      read_cleared   <= 1'b0;
      read_cleared_q <= 1'b0;
      trace_rd_done  <= 1'b0;
      trace_rd_data  <= '0;
    end else begin
      read_issued    <= |b_read;
      read_grouped   <= read_issued;
      read_cleared   <= read_zero;
      read_cleared_q <= read_cleared;
      trace_rd_done  <= read_grouped || read_cleared_q;
      if (read_grouped)        trace_rd_data <= group_data[read_group];
      else if (read_cleared_q) trace_rd_data <= '0;
    end
    if (read_memory) read_bank <= read_addr[13:10];
    read_group <= read_bank[3:2];
    if (read_issued)
      for (int group = 0; group < GROUPS; group++)
        group_data[group] <= bank_data[4 * group + int'(read_bank[1:0])];
  end

endmodule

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

  // Take only entries of jobs issued under the latest arm. The counter wraps,
  // so only equality is tested. Lane 0's data register is 0 when it holds no
  // entry, which gives the clear its zeros without a select in every bank.
  logic        take_0, take_1;
  logic        entry_valid_0, entry_valid_1;
  logic [13:0] entry_addr_0, entry_addr_1;
  logic [35:0] entry_data_0, entry_data_1;

  assign take_0 = trace_valid_0 && trace_armed && trace_generation_0 == arm_generation;
  assign take_1 = trace_valid_1 && trace_armed && trace_generation_1 == arm_generation;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid_0 <= 1'b0;
      entry_valid_1 <= 1'b0;
      entry_data_0  <= '0;
    end else begin
      entry_valid_0 <= take_0;
      entry_valid_1 <= take_1;
      entry_data_0  <= take_0 ? trace_data_0 : '0;
    end
    entry_addr_0 <= trace_addr_0;
    entry_addr_1 <= trace_addr_1;
    entry_data_1 <= trace_data_1;
  end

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
  // from power-up. A read also waits out a cycle with a lane entry, which can
  // still come from the cycle in which the capture ended.
  logic        read_pending;
  logic [13:0] read_addr;
  logic        read_allowed;
  logic        read_memory;
  logic        read_zero;

  assign read_allowed = trace_done && !clearing;
  assign read_memory  = read_pending && read_allowed && !entry_valid_0 && !entry_valid_1;
  assign read_zero    = read_pending && !read_allowed;
  assign clear_step   = clearing && !entry_valid_0 && !entry_valid_1 && !read_memory;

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

  // gate the memory clock to cycles with a write or read
  logic active;
  logic clk_memory;

  always_ff @(posedge clk)
    if (!rst_n) active <= 1'b0;
    else        active <= entry_valid_0 || entry_valid_1 || clear_step || read_memory;

  clock_gate u_gate (
    .clk_in      (clk),
    .enable      (active),
    .test_enable (1'b0),
    .clk_out     (clk_memory)
  );

  // One bank per target, each with its own address and data registers, which
  // the placer can put beside the bank's blocks. Port A takes lane 0's writes
  // and the clear, port B lane 1's writes and host reads. The two lanes never
  // hold jobs of the same target of the traced read, so the two ports of a
  // bank never write one word.
  logic [35:0] bank_data [TARGETS];

  for (genvar target = 0; target < TARGETS; target++) begin : g_target
    logic        take_a, take_b, read_b;
    logic        load_a, load_b;
    logic        a_write, b_write, b_read;
    logic [9:0]  a_addr, b_addr;
    logic [35:0] a_data, b_data;

    assign take_a = entry_valid_0 && entry_addr_0[13:10] == 4'(target);
    assign take_b = entry_valid_1 && entry_addr_1[13:10] == 4'(target);
    assign read_b = read_memory && read_addr[13:10] == 4'(target);
    assign load_a = take_a || clear_step;
    assign load_b = take_b || read_b;

    // Every copy loads only for its own bank, which also keeps Yosys from
    // merging the sixteen copies back into one.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        a_write <= 1'b0;
        b_write <= 1'b0;
        b_read  <= 1'b0;
      end else begin
        a_write <= load_a;
        b_write <= take_b;
        b_read  <= read_b;
      end
      if (load_a) begin
        a_addr <= take_a ? entry_addr_0[9:0] : clear_addr;
        a_data <= entry_data_0;
      end
      if (load_b) b_addr <= take_b ? entry_addr_1[9:0] : read_addr[9:0];
      if (take_b) b_data <= entry_data_1;
    end

    /* verilator lint_off UNUSEDSIGNAL */
    logic [35:0] a_unused;
    /* verilator lint_on UNUSEDSIGNAL */

    ram_2rw #(.WIDTH(36), .DEPTH(STEPS), .COLLISION_FREE(1'b1)) u_steps (
      .clk       (clk_memory),
      .a_en      (a_write),
      .a_wr_en   (1'b1),
      .a_addr    (a_addr),
      .a_wr_data (a_data),
      .a_rd_data (a_unused),
      .b_en      (b_write || b_read),
      .b_wr_en   (b_write),
      .b_addr    (b_addr),
      .b_wr_data (b_data),
      .b_rd_data (bank_data[target])
    );
  end

  // Return the read data through two registered 4-to-1 steps, so that each
  // group of four banks meets in its own register. Each group has its own
  // copy of the bank select, loaded only for a read of that group, to split
  // the select's fan-out.
  logic       read_sent, read_issued, read_grouped;
  logic       read_cleared, read_cleared_q;
  logic [1:0] read_group_issued, read_group;
  logic [1:0] read_select [GROUPS];
  logic [35:0] group_data [GROUPS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_sent      <= 1'b0;
      read_issued    <= 1'b0;
      read_grouped   <= 1'b0;
      read_cleared   <= 1'b0;
      read_cleared_q <= 1'b0;
      trace_rd_done  <= 1'b0;
      trace_rd_data  <= '0;
    end else begin
      read_sent      <= read_memory;
      read_issued    <= read_sent;
      read_grouped   <= read_issued;
      read_cleared   <= read_zero;
      read_cleared_q <= read_cleared;
      trace_rd_done  <= read_grouped || read_cleared_q;
      if (read_grouped)        trace_rd_data <= group_data[read_group];
      else if (read_cleared_q) trace_rd_data <= '0;
    end
    if (read_memory) read_group_issued <= read_addr[13:12];
    read_group <= read_group_issued;
    for (int group = 0; group < GROUPS; group++)
      if (read_memory && read_addr[13:12] == 2'(group)) read_select[group] <= read_addr[11:10];
    for (int group = 0; group < GROUPS; group++)
      if (read_issued && read_group_issued == 2'(group))
        group_data[group] <= bank_data[4 * group + int'(read_select[group])];
  end

endmodule

// Sensor link receiver and row bridge
module link_receiver
  import rf_pkg::*;
(
  input  logic        clk_link,
  input  logic        rst_link_n,
  input  logic [1:0]  link_data_rise,
  input  logic [1:0]  link_data_fall,
  input  logic        link_frame_rise,
  input  logic        link_frame_fall,
  output logic        marker_toggle,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        link_lost,
  input  logic        link_hold_reset,
  output logic        sample_valid,
  input  logic        sample_ready,
  output logic [10:0] sample_channel,
  output logic [15:0] sample_data,
  output logic        sample_row_start,
  output logic        row_received,
  output logic        row_dropped
);

  localparam int ROW_WORDS = CHANNELS;

  function automatic logic [15:0] crc_word(input logic [15:0] crc, input logic [15:0] data);
    logic [15:0] value;
    value = crc;
    for (int i = 15; i >= 0; i--)
      value = {value[14:0], 1'b0} ^ ((value[15] ^ data[i]) ? 16'h1021 : 16'h0000);
    return value;
  endfunction

  function automatic logic [1:0] gray2(input logic [1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [1:0] ungray2(input logic [1:0] value);
    return {value[1], value[1] ^ value[0]};
  endfunction

  function automatic logic [3:0] gray4(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] ungray4(input logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  // ---------------------------------------------------------------- link side

  logic [9:0] frame_history;
  logic [8:0] data_history [2];

  logic        word_valid;
  logic        word_first;
  logic [15:0] word_data;

  logic        link_ready;
  logic [1:0]  open_sync;
  logic [1:0]  rd_gray_meta, rd_gray_sync;
  logic [1:0]  wr_bin, wr_gray;
  logic [3:0]  drop_bin, drop_gray;

  logic        in_row;
  logic        writing;
  logic [11:0] word_index;
  logic [15:0] crc;
  logic [2:0]  marker_count;

  logic        ram_wr_en;
  logic [11:0] ram_wr_addr;
  logic [15:0] ram_wr_data;

  logic        link_open;
  logic        bridge_full;
  logic        match_fall, match_rise;

  // shift in both edges, rise bit first
  always_ff @(posedge clk_link) begin
    frame_history   <= {frame_history[7:0], link_frame_rise, link_frame_fall};
    data_history[0] <= {data_history[0][6:0], link_data_rise[0], link_data_fall[0]};
    data_history[1] <= {data_history[1][6:0], link_data_rise[1], link_data_fall[1]};
  end

  // find a complete word ending on either edge
  function automatic logic frame_match(input logic [8:0] bits);
    return bits[8:4] == 5'b01111 && bits[1:0] == 2'b00 && bits[3] == bits[2];
  endfunction

  assign match_fall = frame_match(frame_history[8:0]);
  assign match_rise = frame_match(frame_history[9:1]);

  always_ff @(posedge clk_link) begin
    if (!rst_link_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_data  <= '0;
    end else begin
      word_valid <= match_fall | match_rise;
      if (match_fall) begin
        word_first <= frame_history[3];
        word_data  <= {data_history[0][7:0], data_history[1][7:0]};
      end else begin
        word_first <= frame_history[4];
        word_data  <= {data_history[0][8:1], data_history[1][8:1]};
      end
    end
  end

  // core side state, two flops each
  logic bridge_open;
  logic [1:0] rd_gray;

  always_ff @(posedge clk_link) begin
    open_sync    <= {open_sync[0], bridge_open};
    rd_gray_meta <= rd_gray;
    rd_gray_sync <= rd_gray_meta;
  end

  always_ff @(posedge clk_link)
    if (!rst_link_n) link_ready <= 1'b0;
    else             link_ready <= 1'b1;

  assign link_open   = link_ready & open_sync[1];
  assign bridge_full = (wr_bin - ungray2(rd_gray_sync)) == 2'd2;

  // Row pointer and drop count are cleared while the core holds the bridge
  // closed, not by the link reset, so a link reset never moves them under
  // a core that is still reading. The synchronized close also goes back to
  // the core as the acknowledge.
  always_ff @(posedge clk_link) begin
    if (!open_sync[1]) begin
      wr_bin    <= '0;
      wr_gray   <= '0;
      drop_bin  <= '0;
      drop_gray <= '0;
    end else if (rst_link_n && link_open && word_valid) begin
      if (word_first && ((in_row && writing) || bridge_full)) begin
        drop_bin  <= drop_bin + 4'd1;
        drop_gray <= gray4(drop_bin + 4'd1);
      end else if (!word_first && in_row && writing && word_index == 12'(ROW_WORDS)) begin
        if (crc == word_data) begin
          wr_bin  <= wr_bin + 2'd1;
          wr_gray <= gray2(wr_bin + 2'd1);
        end else begin
          drop_bin  <= drop_bin + 4'd1;
          drop_gray <= gray4(drop_bin + 4'd1);
        end
      end
    end
  end

  // track rows and write their samples
  always_ff @(posedge clk_link) begin
    if (!rst_link_n || !link_open) begin
      in_row     <= 1'b0;
      writing    <= 1'b0;
      word_index <= '0;
      crc        <= 16'hFFFF;
      ram_wr_en  <= 1'b0;
    end else begin
      ram_wr_en <= 1'b0;
      if (word_valid) begin
        if (word_first) begin
          in_row      <= 1'b1;
          writing     <= !bridge_full;
          word_index  <= 12'd1;
          crc         <= crc_word(16'hFFFF, word_data);
          ram_wr_en   <= !bridge_full;
          ram_wr_addr <= {wr_bin[0], 11'd0};
          ram_wr_data <= word_data;
        end else if (in_row) begin
          if (word_index == 12'(ROW_WORDS)) begin
            in_row  <= 1'b0;
            writing <= 1'b0;
          end else begin
            word_index  <= word_index + 12'd1;
            crc         <= crc_word(crc, word_data);
            ram_wr_en   <= writing;
            ram_wr_addr <= {wr_bin[0], word_index[10:0]};
            ram_wr_data <= word_data;
          end
        end
      end
    end
  end

  // Toggle on every eighth word. The toggle takes no reset, so a link reset
  // never changes it and the monitor sees a change only for a marker found
  // after the reset. It starts at 0 from the configuration; in the ASIC it
  // starts at either value, and the monitor's synchronizer settles while
  // the core is in reset.
  /* verilator lint_off PROCASSINIT */
  logic marker_flag = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk_link)
    if (!rst_link_n)     marker_count <= '0;
    else if (word_valid) marker_count <= marker_count + 3'd1;

  always_ff @(posedge clk_link)
    if (rst_link_n && word_valid && marker_count == 3'd7) marker_flag <= !marker_flag;

  assign marker_toggle = marker_flag;

  // ---------------------------------------------------------------- bridge

  logic        ram_rd_en;
  logic [11:0] ram_rd_addr;

  ram_1r1w #(.WIDTH(16), .DEPTH(2 * ROW_WORDS)) bridge_ram (
    .wr_clk  (clk_link),
    .wr_en   (ram_wr_en),
    .wr_addr (ram_wr_addr),
    .wr_data (ram_wr_data),
    .rd_clk  (clk_core),
    .rd_en   (ram_rd_en),
    .rd_addr (ram_rd_addr),
    .rd_data (sample_data)
  );

  // ---------------------------------------------------------------- core side

  typedef enum logic [1:0] {
    BRIDGE_CLOSED  = 2'd0,
    BRIDGE_OPENING = 2'd1,
    BRIDGE_LIVE    = 2'd2
  } bridge_state_t;

  bridge_state_t bridge_state;
  logic [1:0]  ready_sync, echo_sync;
  logic        live;
  logic [1:0]  wr_gray_meta, wr_gray_sync;
  logic [3:0]  drop_gray_meta, drop_gray_sync;
  logic [1:0]  rd_bin;
  logic [3:0]  drop_seen;
  logic        streaming;
  logic [10:0] read_index;
  logic        out_valid;
  logic        advance;
  logic        row_waiting;

  always_ff @(posedge clk_core) begin
    ready_sync     <= {ready_sync[0], link_ready};
    echo_sync      <= {echo_sync[0], open_sync[1]};
    wr_gray_meta   <= wr_gray;
    wr_gray_sync   <= wr_gray_meta;
    drop_gray_meta <= drop_gray;
    drop_gray_sync <= drop_gray_meta;
  end

  assign row_waiting = rd_bin != ungray2(wr_gray_sync);
  assign advance     = !out_valid || sample_ready;

  // Reopen only after the link side has echoed the close, because only then
  // are its pointers cleared. A row being read when the link resets is
  // finished first, since its slot is not written again until then. A loss
  // closes the bridge at once and keeps it closed while the link is held,
  // so no sample taken before the outage reaches a channel after its
  // clearing.
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || link_lost || link_hold_reset) begin
      bridge_state <= BRIDGE_CLOSED;
      bridge_open  <= 1'b0;
    end else begin
      case (bridge_state)
        BRIDGE_CLOSED:
          if (!echo_sync[1]) begin
            bridge_state <= BRIDGE_OPENING;
            bridge_open  <= 1'b1;
          end
        BRIDGE_OPENING:
          if (echo_sync[1] && ready_sync[1]) bridge_state <= BRIDGE_LIVE;
        default:
          if (!ready_sync[1] && !streaming && !out_valid) begin
            bridge_state <= BRIDGE_CLOSED;
            bridge_open  <= 1'b0;
          end
      endcase
    end
  end

  assign live = bridge_state == BRIDGE_LIVE;

  // stream one row per slot
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !bridge_open) begin
      rd_bin           <= '0;
      rd_gray          <= '0;
      streaming        <= 1'b0;
      read_index       <= '0;
      out_valid        <= 1'b0;
      row_received     <= 1'b0;
      sample_channel   <= '0;
      sample_row_start <= 1'b0;
    end else begin
      row_received <= 1'b0;
      if (!streaming && live && ready_sync[1] && row_waiting) begin
        streaming    <= 1'b1;
        read_index   <= '0;
        row_received <= 1'b1;
      end
      if (advance) begin
        out_valid <= streaming;
        if (streaming) begin
          sample_channel   <= read_index;
          sample_row_start <= read_index == 11'd0;
          read_index       <= read_index + 11'd1;
          if (read_index == 11'(ROW_WORDS - 1)) begin
            streaming <= 1'b0;
            rd_bin    <= rd_bin + 2'd1;
            rd_gray   <= gray2(rd_bin + 2'd1);
          end
        end
      end
    end
  end

  assign ram_rd_en    = advance && streaming && bridge_open;
  assign ram_rd_addr  = {rd_bin[0], read_index};
  assign sample_valid = out_valid;

  // pass dropped rows on one per cycle
  always_ff @(posedge clk_core) begin
    if (!rst_core_n || !live) begin
      drop_seen   <= ungray4(drop_gray_sync);
      row_dropped <= 1'b0;
    end else if (drop_seen != ungray4(drop_gray_sync)) begin
      drop_seen   <= drop_seen + 4'd1;
      row_dropped <= 1'b1;
    end else begin
      row_dropped <= 1'b0;
    end
  end

endmodule

// Transmit frame builder and decision stream
module eth_framer #(
  parameter int RECORD_BITS = 9,
  parameter int FLUSH_CYCLES = 12500
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [47:0]          mac_address,
  input  logic [31:0]          ip_address,

  // replies
  input  logic                 reply_valid,
  input  logic                 reply_arp,
  input  logic [47:0]          reply_mac,
  input  logic [31:0]          reply_ip,
  input  logic [15:0]          reply_port,
  input  logic [7:0]           reply_opcode,
  input  logic [2:0]           reply_status,
  input  logic [31:0]          reply_sequence,
  input  logic [31:0]          reply_address,
  input  logic [31:0]          reply_count,
  input  logic [8:0]           reply_words,
  output logic                 reply_taken,
  output logic                 reply_done,
  output logic                 framer_idle,
  input  logic                 data_write,
  input  logic [7:0]           data_index,
  input  logic [31:0]          data_value,

  // decision records
  input  logic                 subscribed,
  input  logic [47:0]          subscriber_mac,
  input  logic [31:0]          subscriber_ip,
  input  logic [15:0]          subscriber_port,
  input  logic                 record_valid,
  input  logic [127:0]         record_data,
  input  logic [RECORD_BITS:0] record_written,
  output logic                 record_pop,
  output logic                 record_dropped,

  // transmit MAC
  output logic                 frame_valid,
  output logic [7:0]           frame_byte,
  output logic                 frame_last,
  input  logic                 frame_start,
  input  logic                 frame_done
);

  import eth_pkg::*;

  localparam int MAX_RECORDS = 64;

  // arrival time of every waiting record
  logic [15:0]          now;
  logic [RECORD_BITS:0] seen;
  logic [RECORD_BITS:0] seen_next;
  logic [RECORD_BITS:0] taken;
  logic [RECORD_BITS:0] waiting;
  logic                 arrived;
  logic [15:0]          oldest_stamp;
  logic [15:0]          oldest_read;
  logic [15:0]          oldest_held;
  logic                 oldest_aged;
  logic [2:0]           settle;
  logic                 stream_due;

  // Stamp each record as seen catches up with the written count, a cycle behind it. The
  // arrival is worked out a cycle ahead into a flop, from seen's next value and this cycle's
  // count, and the waiting count (seen less taken) is a flop stepped by the arrival and the
  // pop, so neither the compare nor the subtractor feeds the datagram decisions.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      now         <= '0;
      arrived     <= 1'b0;
      seen        <= '0;
      seen_next   <= (RECORD_BITS+1)'(1);
      waiting     <= '0;
      settle      <= '0;
      oldest_read <= '0;
      oldest_held <= '0;
      oldest_aged <= 1'b0;
      stream_due  <= 1'b0;
    end else begin
      now     <= now + 1'b1;
      arrived <= (arrived ? seen_next : seen) != record_written;
      if (arrived) begin
        seen      <= seen_next;
        seen_next <= seen_next + 1'b1;
      end
      waiting <= waiting + {{RECORD_BITS{!arrived && record_pop}}, arrived != record_pop};

      // The age takes five stages after the stamp address, so trust it only once the oldest is
      // stable. The settle count takes seven cycles, so the age is ready two cycles before its use.
      oldest_read <= oldest_stamp;
      oldest_held <= oldest_read;
      oldest_aged <= now - oldest_held >= 16'(FLUSH_CYCLES);
      if (record_pop || waiting == '0) settle <= '0;
      else if (settle != 3'd7)        settle <= settle + 1'b1;

      // a datagram is due a cycle after its condition, which costs nothing at these rates
      stream_due <= subscribed && record_valid && !record_pop
                 && (waiting >= (RECORD_BITS+1)'(MAX_RECORDS) || (settle == 3'd7 && oldest_aged));
    end

  // Read the stamps through the block's output register, whose clock to output is short.
  fifo_ram #(.WIDTH(16), .DEPTH(1 << RECORD_BITS)) stamps (
    .wr_clk  (clk),
    .wr_en   (arrived),
    .wr_addr (seen[RECORD_BITS-1:0]),
    .wr_data (now),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (taken[RECORD_BITS-1:0]),
    .out_en  (1'b1),
    .rd_data (oldest_stamp)
  );

  // frame assembly
  typedef enum logic [1:0] {IDLE, PREPARE, SEND} state_t;
  typedef enum logic [1:0] {KIND_ARP, KIND_REPLY, KIND_RECORDS} kind_t;

  state_t       state;
  kind_t        kind;
  logic         records_last;
  logic [2:0]   step;
  logic [19:0]  sum;
  logic [16:0]  address_pair;
  logic [15:0]  payload_length;
  logic [15:0]  ip_length;
  logic [47:0]  dst_mac;
  logic [31:0]  dst_ip;
  logic [15:0]  dst_port;
  logic [6:0]   record_count;
  logic [31:0]  first_record;
  logic [463:0] header;
  logic [10:0]  body_index;
  logic [7:0]   body_word;
  logic [31:0]  body_data;
  logic         body_word_next;
  logic [31:0]  body_word_data;
  logic [127:0] record_held;
  logic [127:0] body;
  logic         body_load;
  logic         drop_pop;
  logic         body_pop;
  logic         more_records;
  logic [5:0]   header_left;
  logic [10:0]  bytes_left;
  logic         sent_last;
  logic         in_header;
  logic         advance;
  logic         next_last;

  assign ip_length   = payload_length + 16'd28;
  assign framer_idle = state == IDLE;
  assign frame_valid = state == SEND && !sent_last;
  assign next_last   = bytes_left == 11'd1;

  // Step the frame a cycle ahead of the MAC and hand it each byte from a register, so the
  // MAC's state never reaches the framer's logic. The MAC takes a byte on every cycle from
  // the one after its start pulse up to the last byte, so one stage is enough.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      advance    <= 1'b0;
      frame_byte <= '0;
      frame_last <= 1'b0;
    end else begin
      if (frame_start)              advance <= 1'b1;
      else if (advance && next_last) advance <= 1'b0;
      frame_byte <= in_header ? header[463:456] : body[127:120];
      frame_last <= advance && next_last;
    end

  // Load the body register at each record or word boundary, so no block RAM output
  // feeds the byte multiplexer. The load is decided a cycle ahead into a flop, because it
  // steers all 128 body bits: bytes are stepped out on every cycle of a frame, so the
  // index one byte before a boundary gives the boundary. For records the load is the
  // record pop, which is decided the same way.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) body_load <= 1'b0;
    else        body_load <= (state == PREPARE && step == 3'd3)
                          || (state == SEND && advance && !in_header
                              && (kind == KIND_RECORDS ? body_index[3:0] == 4'hE && more_records
                                                       : body_index[1:0] == 2'd2));

  // Decide every record pop a cycle ahead, so the FIFO sees it from a flop. Bytes are stepped
  // out on every cycle of a frame, so byte 14 of a record always comes just before byte 15.
  assign record_pop     = drop_pop || body_pop;
  assign record_dropped = drop_pop;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      drop_pop <= 1'b0;
      body_pop <= 1'b0;
    end else begin
      drop_pop <= state == IDLE && !subscribed && record_valid && waiting != '0 && !record_pop;
      body_pop <= kind == KIND_RECORDS
               && ((state == PREPARE && step == 3'd3)
                   || (state == SEND && advance && !in_header && body_index[3:0] == 4'hE
                       && more_records));
    end

  // Keep the reply words in block RAM and read them through its output register. The block
  // latches the word address itself, so no fabric flop fans out to the memory.
  fifo_ram #(.WIDTH(32), .DEPTH(256)) reply_memory (
    .wr_clk  (clk),
    .wr_en   (data_write),
    .wr_addr (data_index),
    .wr_data (data_value),
    .rd_clk  (clk),
    .rd_en   (1'b1),
    .rd_addr (body_word),
    .out_en  (1'b1),
    .rd_data (body_data)
  );

  // Step the reply word one byte before each load in a frame, where bytes are stepped out on
  // every cycle, so that its address leads the load by four cycles. Word 0 is read during
  // PREPARE.
  assign body_word_next = (state == PREPARE && step == 3'd4)
                       || (state == SEND && advance && !in_header && body_index[1:0] == 2'd2);

  // Register the memory outputs before the body multiplexer. A reply word passes three stages
  // (the block's address latch, its output register and body_word_data) in the four cycles its
  // address leads the load. A record is popped in the cycle that loads it and refilled long
  // before the next load, so its one stage costs nothing, and the FIFO's output flops can sit
  // beside its block RAM.
  always_ff @(posedge clk) begin
    body_word_data <= body_data;
    record_held    <= record_data;
  end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state          <= IDLE;
      kind           <= KIND_REPLY;
      records_last   <= 1'b0;
      step           <= '0;
      sum            <= '0;
      address_pair   <= '0;
      payload_length <= '0;
      dst_mac        <= '0;
      dst_ip         <= '0;
      dst_port       <= '0;
      record_count   <= '0;
      first_record   <= '0;
      header         <= '0;
      header_left    <= '0;
      in_header      <= 1'b0;
      bytes_left     <= '0;
      more_records   <= 1'b0;
      body_index     <= '0;
      body_word      <= '0;
      body           <= '0;
      sent_last      <= 1'b0;
      taken          <= '0;
      reply_taken    <= 1'b0;
      reply_done     <= 1'b0;
    end else begin
      reply_taken    <= 1'b0;
      reply_done     <= 1'b0;
      if (record_pop) taken <= taken + 1'b1;

      // a record index holds for 16 bytes, so this compare can be a cycle old
      more_records <= body_index[10:4] != record_count - 1'b1;

      // Read the reply words from a registered address, so the byte step never reaches
      // the memory. The words do not change while a reply is out.
      if (body_word_next) body_word <= body_word + 1'b1;
      if (body_load) begin
        if (kind == KIND_RECORDS) body <= record_held;
        else                      body <= {body_word_data, 96'h0};
      end

      case (state)
        // Alternate replies and datagrams when both are waiting.
        IDLE: begin
          step       <= '0;
          body_index <= '0;
          body_word  <= 8'd0;
          sent_last  <= 1'b0;
          if (reply_valid && !(stream_due && !records_last)) begin
            if (reply_arp) kind <= KIND_ARP;
            else           kind <= KIND_REPLY;
            records_last   <= 1'b0;
            dst_mac        <= reply_mac;
            dst_ip         <= reply_ip;
            dst_port       <= reply_port;
            payload_length <= 16'd16 + {5'h0, reply_words, 2'b00};
            reply_taken    <= 1'b1;
            state          <= PREPARE;
          end else if (stream_due) begin
            kind           <= KIND_RECORDS;
            records_last   <= 1'b1;
            dst_mac        <= subscriber_mac;
            dst_ip         <= subscriber_ip;
            dst_port       <= subscriber_port;
            record_count   <= waiting >= (RECORD_BITS+1)'(MAX_RECORDS)
                              ? 7'(MAX_RECORDS) : 7'(waiting);
            payload_length <= waiting >= (RECORD_BITS+1)'(MAX_RECORDS)
                              ? 16'(8 + 16 * MAX_RECORDS) : 16'd8 + 16'({waiting, 4'h0});
            first_record   <= record_held[127:96];
            state          <= PREPARE;
          end
        end

        // IPv4 header checksum, one adder per term per cycle. The address halves are paired a
        // step ahead, and the total length enters as the payload length plus a folded constant.
        PREPARE: begin
          step <= step + 1'b1;
          case (step)
            3'd0: begin
              sum          <= 20'h0C511 + 20'd28 + {4'h0, payload_length};
              address_pair <= {1'b0, ip_address[31:16]} + {1'b0, ip_address[15:0]};
            end
            3'd1: begin
              sum          <= sum + {3'h0, address_pair};
              address_pair <= {1'b0, dst_ip[31:16]} + {1'b0, dst_ip[15:0]};
            end
            3'd2: sum <= sum + {3'h0, address_pair};
            3'd3: sum <= {4'h0, sum[15:0]} + {16'h0, sum[19:16]};
            default: begin
              state <= SEND;
              // Keep header_left != 0 in a flop, because it steers the byte and body paths.
              in_header <= 1'b1;
              if (kind == KIND_ARP) begin
                header_left <= 6'd42;
                bytes_left  <= 11'd42;
                header <= {dst_mac, mac_address, 16'h0806, 16'h0001, 16'h0800, 8'h06, 8'h04,
                           16'h0002, mac_address, ip_address, dst_mac, dst_ip, 128'h0};
              end else begin
                header_left <= kind == KIND_REPLY ? 6'd58 : 6'd50;
                bytes_left  <= 11'd42 + payload_length[10:0];
                header <= {dst_mac, mac_address, 16'h0800,
                           16'h4500, ip_length, 16'h0000, 16'h4000, 8'd64, 8'd17,
                           ~(sum[15:0] + {15'h0, sum[16]}), ip_address, dst_ip,
                           kind == KIND_REPLY ? COMMAND_PORT : DECISION_PORT, dst_port,
                           payload_length + 16'd8, 16'h0000,
                           kind == KIND_REPLY
                             ? {COMMAND_MAGIC, reply_opcode, 5'h0, reply_status, reply_sequence,
                                reply_address, reply_count}
                             : {RECORD_MAGIC, 9'h0, record_count, first_record, 64'h0}};
              end
            end
          endcase
        end

        // one byte per step, then wait out the FCS and gap
        default: begin
          if (advance) begin
            bytes_left <= bytes_left - 1'b1;
            if (in_header) begin
              header_left <= header_left - 1'b1;
              if (header_left == 6'd1) in_header <= 1'b0;
              header <= {header[455:0], 8'h00};
            end else begin
              body_index <= body_index + 1'b1;
              if (!body_load) body <= {body[119:0], 8'h00};
            end
            if (next_last) sent_last <= 1'b1;
          end
          if (frame_done) begin
            reply_done <= kind != KIND_RECORDS;
            state      <= IDLE;
          end
        end
      endcase
    end

endmodule

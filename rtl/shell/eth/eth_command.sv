// Host command processor
module eth_command (
  input  logic        clk,
  input  logic        rst_n,

  // received frames
  input  logic        rx_valid,
  input  logic [8:0]  rx_data,
  output logic        rx_pop,
  input  logic        rx_flush,
  input  logic        rx_dropped,

  // replies
  output logic        reply_valid,
  output logic        reply_arp,
  output logic [47:0] reply_mac,
  output logic [31:0] reply_ip,
  output logic [15:0] reply_port,
  output logic [7:0]  reply_opcode,
  output logic [2:0]  reply_status,
  output logic [31:0] reply_sequence,
  output logic [31:0] reply_address,
  output logic [31:0] reply_count,
  output logic [8:0]  reply_words,
  input  logic        reply_taken,
  input  logic        reply_done,
  input  logic        framer_idle,
  output logic        data_write,
  output logic [7:0]  data_index,
  output logic [31:0] data_value,

  // station addresses and subscription
  output logic [47:0] mac_address,
  output logic [31:0] ip_address,
  output logic        subscribed,
  output logic [47:0] subscriber_mac,
  output logic [31:0] subscriber_ip,
  output logic [15:0] subscriber_port,
  input  logic        record_dropped,

  // register bus crossing
  output logic        access_start,
  output logic        access_write,
  output logic [23:2] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic [31:0] access_rdata,
  input  logic [2:0]  access_status,

  // MDIO master
  output logic        mdio_start,
  output logic        mdio_write,
  output logic [4:0]  mdio_phy,
  output logic [4:0]  mdio_register,
  output logic [15:0] mdio_data,
  input  logic        mdio_busy,
  input  logic [15:0] mdio_result,

  output logic [4:0]  domain_reset
);

  import eth_pkg::*;

  localparam int HEADER_BYTES = 58;
  localparam int TOP          = 8 * HEADER_BYTES - 1;

  // 1 us at 125 MHz
  localparam int PULSE_CYCLES = 125;

  typedef enum logic [3:0] {
    IDLE, HEADER, CLASSIFY, GROUP, CHECK, DECODE, EXEC, FETCH, ACCESS, WAIT, REPLY, SKIP
  } state_t;

  state_t        state;
  logic [TOP:0]  header;
  logic [5:0]    header_index;
  logic [19:0]   checksum_sum;
  logic          frame_end;
  logic [8:0]    word_last;
  logic [8:0]    words_done;
  logic          words_finished;
  logic [31:0]   address;
  logic [1:0]    byte_index;
  logic [31:0]   write_word;
  logic [2:0]    held_reset;
  logic          rx_pulse_pending;
  logic          tx_pulse_pending;
  logic [15:0]   frames_dropped;
  logic [1:0]    frames_dropping;
  logic [15:0]   records_dropped;
  logic          parser_dropped;
  logic          reply_started;

  // power-up values, see the pulse timers below
  /* verilator lint_off PROCASSINIT */
  logic [6:0]    rx_pulse_count = '0;
  logic [6:0]    tx_pulse_count = '0;
  logic          rx_pulse = 1'b0;
  logic          tx_pulse = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic          pulse_go;

  // header fields by byte offset in the frame
  logic [47:0] dst_mac, src_mac, arp_sender_mac;
  logic [31:0] arp_sender_ip, arp_target_ip, src_ip, dst_ip;
  logic [31:0] cmd_sequence, cmd_address, cmd_count;
  logic [15:0] ethertype, ip_length, src_port, dst_port, udp_length, cmd_magic;
  logic [7:0]  ip_version, ip_protocol, cmd_opcode;
  logic [13:0] ip_fragment;

  assign dst_mac        = header[TOP-8*0  -: 48];
  assign src_mac        = header[TOP-8*6  -: 48];
  assign ethertype      = header[TOP-8*12 -: 16];
  assign arp_sender_mac = header[TOP-8*22 -: 48];
  assign arp_sender_ip  = header[TOP-8*28 -: 32];
  assign arp_target_ip  = header[TOP-8*38 -: 32];
  assign ip_version     = header[TOP-8*14 -: 8];
  assign ip_length      = header[TOP-8*16 -: 16];
  assign ip_fragment    = header[TOP-8*20-2 -: 14];
  assign ip_protocol    = header[TOP-8*23 -: 8];
  assign src_ip         = header[TOP-8*26 -: 32];
  assign dst_ip         = header[TOP-8*30 -: 32];
  assign src_port       = header[TOP-8*34 -: 16];
  assign dst_port       = header[TOP-8*36 -: 16];
  assign udp_length     = header[TOP-8*38 -: 16];
  assign cmd_magic      = header[TOP-8*42 -: 16];
  assign cmd_opcode     = header[TOP-8*44 -: 8];
  assign cmd_sequence   = header[TOP-8*46 -: 32];
  assign cmd_address    = header[TOP-8*50 -: 32];
  assign cmd_count      = header[TOP-8*54 -: 32];

  // Frame classification. CLASSIFY registers each header check, GROUP combines them by
  // protocol layer, and CHECK registers the verdicts, so that no compare feeds another in
  // the same cycle. The header does not change from CLASSIFY to DECODE.
  logic is_arp, is_dropped, is_malformed, is_subscribe, is_commit, is_access;
  logic arp_request, ip_mine, ip_bad, udp_command, command_frame, command_bad;
  logic arp_held, ip_mine_held, ip_bad_held, udp_command_held, command_bad_held;
  logic [15:0] length_floor, write_floor;
  logic to_broadcast, to_station, arp_type, arp_fields, arp_for_station;
  logic broadcast_high, broadcast_low, station_high, station_low;
  logic arp_ip_high, arp_ip_low, ip_high, ip_low;
  logic ip_type, ip_version_4, ip_for_station, ip_options, checksum_good, ip_fragmented;
  logic lengths_bad, udp_protocol, command_port, udp_short;
  logic magic_bad, opcode_bad, word_opcode, word_bad, write_opcode, write_short;
  logic count_upper_zero, count_lower_zero, count_lower_large, address_unaligned;
  logic subscribe_opcode, commit_opcode;

  always_ff @(posedge clk)
    if (state == CLASSIFY) begin
      broadcast_high   <= dst_mac[47:24] == '1;
      broadcast_low    <= dst_mac[23:0] == '1;
      station_high     <= dst_mac[47:24] == mac_address[47:24];
      station_low      <= dst_mac[23:0] == mac_address[23:0];
      arp_type         <= ethertype == 16'h0806;
      arp_fields       <= header[TOP-8*14 -: 64] == 64'h0001_0800_0604_0001;
      arp_ip_high      <= arp_target_ip[31:16] == ip_address[31:16];
      arp_ip_low       <= arp_target_ip[15:0] == ip_address[15:0];

      ip_type          <= ethertype == 16'h0800;
      ip_version_4     <= ip_version[7:4] == 4'd4;
      ip_high          <= dst_ip[31:16] == ip_address[31:16];
      ip_low           <= dst_ip[15:0] == ip_address[15:0];
      ip_options       <= ip_version[3:0] != 4'd5;
      ip_fragmented    <= ip_fragment != 14'd0;
      length_floor     <= udp_length + 16'd20;

      // The end-around sum is 16'hFFFF exactly when the low 16 bits equal 16'hFFFF less the
      // carries, which needs no adder because the carries stay below 16.
      checksum_good    <= checksum_sum[15:4] == 12'hFFF && checksum_sum[3:0] == ~checksum_sum[19:16];

      udp_protocol     <= ip_protocol == 8'd17;
      command_port     <= dst_port == COMMAND_PORT;
      udp_short        <= udp_length < 16'd24;

      magic_bad        <= cmd_magic != COMMAND_MAGIC;
      opcode_bad       <= cmd_opcode == 8'd0 || cmd_opcode > OP_COMMIT;
      word_opcode      <= cmd_opcode == OP_READ || cmd_opcode == OP_WRITE;
      count_upper_zero <= cmd_count[31:9] == '0;
      count_lower_zero <= cmd_count[8:0] == '0;
      count_lower_large <= cmd_count[8:0] > 9'd256;
      write_opcode     <= cmd_opcode == OP_WRITE;
      subscribe_opcode <= cmd_opcode == OP_SUBSCRIBE;
      commit_opcode    <= cmd_opcode == OP_COMMIT;
      // Only the low count bits enter write_floor, because a larger count is malformed anyway.
      write_floor      <= 16'd24 + {5'h0, cmd_count[8:0], 2'b00};
    end

  // length compares, address halves and layer verdicts
  assign to_broadcast      = broadcast_high && broadcast_low;
  assign to_station        = station_high && station_low;
  assign arp_for_station   = arp_ip_high && arp_ip_low;
  assign ip_for_station    = ip_high && ip_low;
  assign lengths_bad       = ip_length < length_floor;
  assign write_short       = udp_length < write_floor;
  assign address_unaligned = cmd_address[1:0] != 2'b00;

  always_ff @(posedge clk)
    if (state == GROUP) begin
      arp_held         <= arp_request;
      ip_mine_held     <= ip_mine;
      ip_bad_held      <= ip_bad;
      udp_command_held <= udp_command;
      command_bad_held <= command_bad;
    end

  // verdicts, registered in CHECK as the branch that DECODE takes
  assign arp_request = arp_type && (to_broadcast || to_station) && arp_fields && arp_for_station;
  assign ip_mine     = ip_type && to_station && ip_version_4 && ip_for_station;
  assign ip_bad      = ip_options || !checksum_good || ip_fragmented || lengths_bad;
  assign udp_command = udp_protocol && command_port;
  assign word_bad    = (count_upper_zero && count_lower_zero) || !count_upper_zero || count_lower_large
                    || address_unaligned;

  assign command_frame = !arp_held && ip_mine_held && !ip_bad_held && udp_command_held && !udp_short;
  assign command_bad   = magic_bad || opcode_bad || (word_opcode && word_bad)
                      || (write_opcode && write_short);

  // host-port register file
  logic        host_hit;
  logic [31:0] host_rdata;
  logic [2:0]  host_status;
  logic        outside;
  logic        host_local;
  logic [4:0]  host_write;
  logic [31:0] host_rdata_held;
  logic        host_local_held;
  logic        host_reply_held;
  logic [2:0]  host_reply_status_held;
  logic [4:0]  host_store_held;

  logic [23:0] register_address;
  logic [2:0]  register_index;
  logic        host_block;
  logic [15:0] mac_high;
  logic [31:0] mac_low;

  assign register_address = address[23:0];
  assign register_index   = address[4:2];
  assign host_block       = register_address[23:5] == HOST_BASE[23:5];
  assign mac_high         = mac_address[47:32];
  assign mac_low          = mac_address[31:0];
  assign outside          = address[31:24] != 8'h00;
  assign host_hit         = !outside && register_address >= HOST_BASE;

  // Select the read data by the word index alone, to keep the full address compare off the
  // data path. The data is used only when the status is ST_DONE, which needs the block match.
  always_comb begin
    host_rdata  = '0;
    host_status = host_block ? ST_DONE : ST_NO_REG;
    case (register_index)
      REG_DOMAIN[4:2]:   host_rdata = {29'h0, held_reset};
      REG_MAC_HIGH[4:2]: host_rdata = {16'h0, mac_high};
      REG_MAC_LOW[4:2]:  host_rdata = mac_low;
      REG_IP[4:2]:       host_rdata = ip_address;
      REG_MDIO[4:2]:     host_rdata = {4'h0, mdio_busy, mdio_write, mdio_phy, mdio_register, mdio_result};
      REG_COUNTERS[4:2]: host_rdata = {records_dropped, frames_dropped};
      default:           host_status = ST_NO_REG;
    endcase
    if (reply_opcode == OP_WRITE && host_block && register_index == REG_MDIO[4:2] && mdio_busy)
      host_status = ST_REFUSED;
  end

  // Decode each write strobe straight from the address, because the status path is too deep
  // to feed it. A block match implies a host hit.
  assign host_local = host_hit && host_status == ST_DONE;

  for (genvar i = 0; i < 5; i++) begin : g_host_write
    assign host_write[i] = !outside && host_block && write_opcode && register_index == 3'(i)
                        && !(register_index == REG_MDIO[4:2] && mdio_busy);
  end

  assign pulse_go = state == IDLE && framer_idle;

  // Decode the address a cycle early, down to one flag per branch of ACCESS and one per
  // register store, so that the wide enables of ACCESS start from flops. The address changes
  // only when a word completes, and EXEC always lies between that and the next ACCESS.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      host_rdata_held        <= '0;
      host_local_held        <= 1'b0;
      host_reply_held        <= 1'b0;
      host_reply_status_held <= ST_DONE;
      host_store_held        <= '0;
    end else begin
      host_rdata_held        <= host_rdata;
      host_local_held        <= host_local;
      host_reply_held        <= outside || (host_hit && !host_local);
      host_reply_status_held <= outside ? ST_NO_REG : host_status;
      host_store_held        <= host_local ? host_write : '0;
    end

  // The flush is the reset of the frame FIFO's read side, which holds rx_valid low, so the
  // byte paths and their wide enables leave the flush out.
  assign rx_pop = rx_valid && (state == HEADER || state == FETCH || (state == SKIP && !frame_end));

  // frame processing
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state            <= IDLE;
      header           <= '0;
      header_index     <= '0;
      checksum_sum     <= '0;
      frame_end        <= 1'b0;
      word_last        <= '0;
      words_done       <= '0;
      words_finished   <= 1'b0;
      address          <= '0;
      byte_index       <= '0;
      write_word       <= '0;
      reply_valid      <= 1'b0;
      reply_arp        <= 1'b0;
      reply_mac        <= '0;
      reply_ip         <= '0;
      reply_port       <= '0;
      reply_opcode     <= '0;
      reply_status     <= ST_DONE;
      reply_sequence   <= '0;
      reply_address    <= '0;
      reply_count      <= '0;
      reply_words      <= '0;
      data_write       <= 1'b0;
      data_index       <= '0;
      data_value       <= '0;
      mac_address      <= DEFAULT_MAC;
      ip_address       <= DEFAULT_IP;
      subscribed       <= 1'b0;
      subscriber_mac   <= '0;
      subscriber_ip    <= '0;
      subscriber_port  <= '0;
      access_start     <= 1'b0;
      access_write     <= 1'b0;
      access_addr      <= '0;
      access_wdata     <= '0;
      mdio_start       <= 1'b0;
      mdio_write       <= 1'b0;
      mdio_phy         <= '0;
      mdio_register    <= '0;
      mdio_data        <= '0;
      held_reset       <= '0;
      rx_pulse_pending <= 1'b0;
      tx_pulse_pending <= 1'b0;
      parser_dropped   <= 1'b0;
      reply_started    <= 1'b0;
      is_arp           <= 1'b0;
      is_dropped       <= 1'b0;
      is_malformed     <= 1'b0;
      is_subscribe     <= 1'b0;
      is_commit        <= 1'b0;
      is_access        <= 1'b0;
    end else begin
      data_write     <= 1'b0;
      access_start   <= 1'b0;
      mdio_start     <= 1'b0;
      parser_dropped <= 1'b0;

      case (state)
        IDLE: begin
          header_index <= '0;
          checksum_sum <= '0;
          frame_end    <= 1'b0;
          if (rx_valid) state <= HEADER;
        end

        // collect the first 58 bytes, every accepted frame has at least 64
        HEADER: begin
          if (rx_valid) begin
            header       <= {header[TOP-8:0], rx_data[7:0]};
            header_index <= header_index + 1'b1;
            if (header_index >= 6'd15 && header_index <= 6'd33 && header_index[0])
              checksum_sum <= checksum_sum + {4'h0, header[7:0], rx_data[7:0]};
            if (rx_data[8]) frame_end <= 1'b1;
            if (header_index == 6'(HEADER_BYTES - 1)) state <= CLASSIFY;
          end
          if (rx_flush) state <= IDLE;
        end

        CLASSIFY:
          state <= GROUP;

        GROUP:
          state <= CHECK;

        CHECK: begin
          is_arp       <= arp_held;
          is_dropped   <= !arp_held && ip_mine_held && (ip_bad_held || (udp_command_held && udp_short));
          is_malformed <= command_frame && command_bad_held;
          is_subscribe <= command_frame && !command_bad_held && subscribe_opcode;
          is_commit    <= command_frame && !command_bad_held && commit_opcode;
          is_access    <= command_frame && !command_bad_held && !subscribe_opcode && !commit_opcode;
          state        <= DECODE;
        end

        DECODE: begin
          reply_arp      <= is_arp;
          reply_mac      <= is_arp ? arp_sender_mac : src_mac;
          reply_ip       <= is_arp ? arp_sender_ip : src_ip;
          reply_port     <= src_port;
          reply_opcode   <= cmd_opcode;
          reply_sequence <= cmd_sequence;
          reply_address  <= cmd_address;
          reply_count    <= cmd_count;
          reply_status   <= ST_DONE;
          reply_words    <= '0;
          word_last      <= cmd_count[8:0] - 1'b1;
          words_done     <= '0;
          words_finished <= cmd_count[8:0] == '0;
          address        <= cmd_address;
          byte_index     <= '0;

          // A commit writes its bank, and a write access fetches its word over this one
          write_word     <= {31'h0, cmd_address[0]};

          // at most one of the verdicts is set, and none means the frame is skipped
          if (is_dropped) parser_dropped <= 1'b1;

          if (is_malformed) begin
            reply_status <= ST_MALFORMED;
            reply_count  <= '0;
          end

          if (is_subscribe) begin
            subscribed      <= 1'b1;
            subscriber_mac  <= src_mac;
            subscriber_ip   <= src_ip;
            subscriber_port <= src_port;
          end

          if (is_commit) begin
            word_last      <= '0;
            words_finished <= 1'b0;
            address        <= {8'h00, COMMIT_ADDRESS};
          end

          if (is_arp || is_malformed || is_subscribe) state <= REPLY;
          else if (is_commit || is_access)          state <= EXEC;
          else                                      state <= SKIP;
        end

        // one register word at a time
        EXEC:
          if (words_finished) begin
            reply_count <= {23'h0, words_done};
            state       <= REPLY;
          end else if (reply_opcode == OP_WRITE) begin
            byte_index <= '0;
            state      <= FETCH;
          end else begin
            state <= ACCESS;
          end

        FETCH: begin
          if (rx_valid) begin
            write_word <= {write_word[23:0], rx_data[7:0]};
            byte_index <= byte_index + 1'b1;
            if (rx_data[8]) frame_end <= 1'b1;
            if (byte_index == 2'd3) begin
              state <= ACCESS;
            end else if (rx_data[8]) begin
              reply_status <= ST_MALFORMED;
              reply_count  <= {23'h0, words_done};
              state        <= REPLY;
            end
          end
          if (rx_flush) state <= IDLE;
        end

        ACCESS:
          if (host_reply_held) begin
            reply_status <= host_reply_status_held;
            reply_count  <= {23'h0, words_done};
            state        <= REPLY;
          end else if (host_local_held) begin
            if (host_store_held[REG_DOMAIN[4:2]]) begin
              held_reset <= write_word[2:0];
              if (write_word[3]) rx_pulse_pending <= 1'b1;
              if (write_word[4]) tx_pulse_pending <= 1'b1;
            end
            if (host_store_held[REG_MAC_HIGH[4:2]]) mac_address[47:32] <= write_word[15:0];
            if (host_store_held[REG_MAC_LOW[4:2]])  mac_address[31:0]  <= write_word;
            if (host_store_held[REG_IP[4:2]])       ip_address         <= write_word;
            if (host_store_held[REG_MDIO[4:2]]) begin
              mdio_data     <= write_word[15:0];
              mdio_register <= write_word[20:16];
              mdio_phy      <= write_word[25:21];
              mdio_write    <= write_word[26];
              mdio_start    <= write_word[27];
            end
            data_write     <= reply_opcode == OP_READ;
            data_index     <= words_done[7:0];
            data_value     <= host_rdata_held;
            words_done     <= words_done + 1'b1;
            words_finished <= words_done == word_last;
            address        <= address + 32'd4;
            state          <= EXEC;
          end else begin
            access_start <= 1'b1;
            access_write <= reply_opcode != OP_READ;
            access_addr  <= address[23:2];
            access_wdata <= write_word;
            state        <= WAIT;
          end

        WAIT:
          if (access_done) begin
            if (access_status == ST_DONE) begin
              data_write     <= reply_opcode == OP_READ;
              data_index     <= words_done[7:0];
              data_value     <= access_rdata;
              words_done     <= words_done + 1'b1;
              words_finished <= words_done == word_last;
              address        <= address + 32'd4;
              state          <= EXEC;
            end else begin
              reply_status <= access_status;
              reply_count  <= {23'h0, words_done};
              state        <= REPLY;
            end
          end

        // wait until the frame has left the MAC
        REPLY: begin
          if (!reply_started) begin
            reply_started <= 1'b1;
            reply_valid   <= 1'b1;
            reply_words   <= reply_opcode == OP_READ && !reply_arp ? words_done : 9'd0;
            if (reply_opcode == OP_COMMIT && reply_status != ST_MALFORMED)
              reply_count <= cmd_count;
          end
          if (reply_taken) reply_valid <= 1'b0;
          if (reply_done) begin
            reply_started <= 1'b0;
            state         <= SKIP;
          end
        end

        default:
          if (frame_end || rx_flush) state <= IDLE;
          else if (rx_valid && rx_data[8]) state <= IDLE;
      endcase

      // A receive flush takes the rest of the frame with it.
      if (rx_flush) frame_end <= 1'b1;

      if (pulse_go) begin
        rx_pulse_pending <= 1'b0;
        tx_pulse_pending <= 1'b0;
      end
    end

  // Pulse the Ethernet resets only when no reply is in flight, so the reply to the write
  // that asked for them still leaves. These flops have a power-up value and no reset,
  // because the transmit reset they cause would otherwise cut its own pulse short.

  always_ff @(posedge clk) begin
    if (rx_pulse) begin
      rx_pulse_count <= rx_pulse_count + 1'b1;
      if (rx_pulse_count == 7'(PULSE_CYCLES - 1)) rx_pulse <= 1'b0;
    end else if (pulse_go && rx_pulse_pending) begin
      rx_pulse_count <= '0;
      rx_pulse       <= 1'b1;
    end

    if (tx_pulse) begin
      tx_pulse_count <= tx_pulse_count + 1'b1;
      if (tx_pulse_count == 7'(PULSE_CYCLES - 1)) tx_pulse <= 1'b0;
    end else if (pulse_go && tx_pulse_pending) begin
      tx_pulse_count <= '0;
      tx_pulse       <= 1'b1;
    end
  end

  // count drops
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      frames_dropped  <= '0;
      frames_dropping <= '0;
      records_dropped <= '0;
    end else begin
      // add both drop sources a cycle late, one adder per cycle
      frames_dropping <= 2'(rx_dropped) + 2'(parser_dropped);
      frames_dropped  <= frames_dropped + 16'(frames_dropping);
      records_dropped <= records_dropped + 16'(record_dropped);
    end

  assign domain_reset = {tx_pulse, rx_pulse, held_reset};

endmodule

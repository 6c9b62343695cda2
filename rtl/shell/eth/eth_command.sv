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
    IDLE, HEADER, CLASSIFY, DECODE, EXEC, FETCH, ACCESS, WAIT, REPLY, SKIP
  } state_t;

  state_t        state;
  logic [TOP:0]  header;
  logic [5:0]    header_index;
  logic [19:0]   checksum_sum;
  logic          frame_end;
  logic [8:0]    word_count;
  logic [8:0]    words_done;
  logic [31:0]   address;
  logic [1:0]    byte_index;
  logic [31:0]   write_word;
  logic [2:0]    held_reset;
  logic          rx_pulse_pending;
  logic          tx_pulse_pending;
  logic [15:0]   frames_dropped;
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

  // frame classification, registered in CLASSIFY
  logic arp_request, ip_mine, ip_bad, udp_command, command_bad, word_command;
  logic is_arp, is_mine, is_bad, is_command, is_short, is_malformed;
  logic [16:0] checksum_folded;

  assign checksum_folded = {1'b0, checksum_sum[15:0]} + {13'b0, checksum_sum[19:16]};

  assign arp_request = ethertype == 16'h0806
                    && (dst_mac == '1 || dst_mac == mac_address)
                    && header[TOP-8*14 -: 64] == 64'h0001_0800_0604_0001
                    && arp_target_ip == ip_address;

  assign ip_mine = ethertype == 16'h0800 && dst_mac == mac_address
                && ip_version[7:4] == 4'd4 && dst_ip == ip_address;

  assign ip_bad = ip_version[3:0] != 4'd5
               || checksum_folded[15:0] + 16'(checksum_folded[16]) != 16'hFFFF
               || ip_fragment != 14'd0
               || ip_length < udp_length + 16'd20;

  assign udp_command = ip_protocol == 8'd17 && dst_port == COMMAND_PORT;

  assign word_command = cmd_opcode == OP_READ || cmd_opcode == OP_WRITE;

  assign command_bad = cmd_magic != COMMAND_MAGIC
                    || cmd_opcode == 8'd0 || cmd_opcode > OP_COMMIT
                    || (word_command && (cmd_count == 32'd0 || cmd_count > 32'd256
                                         || cmd_address[1:0] != 2'b00))
                    || (cmd_opcode == OP_WRITE
                        && {16'h0, udp_length} < 32'd24 + {cmd_count[29:0], 2'b00});

  // host-port register file
  logic        host_hit;
  logic [31:0] host_rdata;
  logic [2:0]  host_status;
  logic        outside;
  logic        host_hit_held;
  logic [31:0] host_rdata_held;
  logic [2:0]  host_status_held;
  logic        outside_held;

  logic [23:0] register_address;
  logic [15:0] mac_high;
  logic [31:0] mac_low;

  assign register_address = address[23:0];
  assign mac_high         = mac_address[47:32];
  assign mac_low          = mac_address[31:0];
  assign outside          = address[31:24] != 8'h00;
  assign host_hit         = !outside && register_address >= HOST_BASE;

  always_comb begin
    host_rdata  = '0;
    host_status = ST_DONE;
    case (register_address)
      REG_DOMAIN:   host_rdata = {29'h0, held_reset};
      REG_MAC_HIGH: host_rdata = {16'h0, mac_high};
      REG_MAC_LOW:  host_rdata = mac_low;
      REG_IP:       host_rdata = ip_address;
      REG_MDIO:     host_rdata = {4'h0, mdio_busy, mdio_write, mdio_phy, mdio_register, mdio_result};
      REG_COUNTERS: host_rdata = {records_dropped, frames_dropped};
      default:      host_status = ST_NO_REG;
    endcase
    if (reply_opcode == OP_WRITE && register_address == REG_MDIO && mdio_busy)
      host_status = ST_REFUSED;
  end

  assign pulse_go = state == IDLE && framer_idle;

  // Decode the address a cycle early. It changes only when a word completes, and EXEC
  // always lies between that and the next ACCESS.
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      host_hit_held    <= 1'b0;
      host_rdata_held  <= '0;
      host_status_held <= ST_DONE;
      outside_held     <= 1'b0;
    end else begin
      host_hit_held    <= host_hit;
      host_rdata_held  <= host_rdata;
      host_status_held <= host_status;
      outside_held     <= outside;
    end

  assign rx_pop = rx_valid && !rx_flush
               && (state == HEADER || state == FETCH || (state == SKIP && !frame_end));

  // frame processing
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      state            <= IDLE;
      header           <= '0;
      header_index     <= '0;
      checksum_sum     <= '0;
      frame_end        <= 1'b0;
      word_count       <= '0;
      words_done       <= '0;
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
      is_mine          <= 1'b0;
      is_bad           <= 1'b0;
      is_command       <= 1'b0;
      is_short         <= 1'b0;
      is_malformed     <= 1'b0;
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
          if (!rx_flush && rx_valid) state <= HEADER;
        end

        // collect the first 58 bytes, every accepted frame has at least 64
        HEADER:
          if (rx_flush) state <= IDLE;
          else if (rx_valid) begin
            header       <= {header[TOP-8:0], rx_data[7:0]};
            header_index <= header_index + 1'b1;
            if (header_index >= 6'd15 && header_index <= 6'd33 && header_index[0])
              checksum_sum <= checksum_sum + {4'h0, header[7:0], rx_data[7:0]};
            if (rx_data[8]) frame_end <= 1'b1;
            if (header_index == 6'(HEADER_BYTES - 1)) state <= CLASSIFY;
          end

        CLASSIFY: begin
          is_arp       <= arp_request;
          is_mine      <= ip_mine;
          is_bad       <= ip_bad;
          is_command   <= udp_command;
          is_short     <= udp_length < 16'd24;
          is_malformed <= command_bad;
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
          word_count     <= cmd_count[8:0];
          words_done     <= '0;
          address        <= cmd_address;
          byte_index     <= '0;

          if (is_arp) begin
            state <= REPLY;
          end else if (is_mine && (is_bad || (is_command && is_short))) begin
            parser_dropped <= 1'b1;
            state          <= SKIP;
          end else if (is_mine && is_command) begin
            if (is_malformed) begin
              reply_status <= ST_MALFORMED;
              reply_count  <= '0;
              state        <= REPLY;
            end else if (cmd_opcode == OP_SUBSCRIBE) begin
              subscribed      <= 1'b1;
              subscriber_mac  <= src_mac;
              subscriber_ip   <= src_ip;
              subscriber_port <= src_port;
              state           <= REPLY;
            end else if (cmd_opcode == OP_COMMIT) begin
              word_count <= 9'd1;
              address    <= {8'h00, COMMIT_ADDRESS};
              write_word <= {31'h0, cmd_address[0]};
              state      <= EXEC;
            end else begin
              state <= EXEC;
            end
          end else begin
            state <= SKIP;
          end
        end

        // one register word at a time
        EXEC:
          if (words_done == word_count) begin
            reply_count <= {23'h0, words_done};
            state       <= REPLY;
          end else if (reply_opcode == OP_WRITE) begin
            byte_index <= '0;
            state      <= FETCH;
          end else begin
            state <= ACCESS;
          end

        FETCH:
          if (rx_flush) state <= IDLE;
          else if (rx_valid) begin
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

        ACCESS:
          if (outside_held) begin
            reply_status <= ST_NO_REG;
            reply_count  <= {23'h0, words_done};
            state        <= REPLY;
          end else if (host_hit_held) begin
            if (host_status_held != ST_DONE) begin
              reply_status <= host_status_held;
              reply_count  <= {23'h0, words_done};
              state        <= REPLY;
            end else begin
              if (reply_opcode == OP_WRITE) begin
                case (address[23:0])
                  REG_DOMAIN: begin
                    held_reset <= write_word[2:0];
                    if (write_word[3]) rx_pulse_pending <= 1'b1;
                    if (write_word[4]) tx_pulse_pending <= 1'b1;
                  end
                  REG_MAC_HIGH: mac_address[47:32] <= write_word[15:0];
                  REG_MAC_LOW:  mac_address[31:0]  <= write_word;
                  REG_IP:       ip_address         <= write_word;
                  REG_MDIO: begin
                    mdio_data     <= write_word[15:0];
                    mdio_register <= write_word[20:16];
                    mdio_phy      <= write_word[25:21];
                    mdio_write    <= write_word[26];
                    mdio_start    <= write_word[27];
                  end
                  default: ;
                endcase
              end
              data_write <= reply_opcode == OP_READ;
              data_index <= words_done[7:0];
              data_value <= host_rdata_held;
              words_done <= words_done + 1'b1;
              address    <= address + 32'd4;
              state      <= EXEC;
            end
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
              data_write <= reply_opcode == OP_READ;
              data_index <= words_done[7:0];
              data_value <= access_rdata;
              words_done <= words_done + 1'b1;
              address    <= address + 32'd4;
              state      <= EXEC;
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
      records_dropped <= '0;
    end else begin
      frames_dropped  <= frames_dropped + 16'(rx_dropped) + 16'(parser_dropped);
      records_dropped <= records_dropped + 16'(record_dropped);
    end

  assign domain_reset = {tx_pulse, rx_pulse, held_reset};

endmodule

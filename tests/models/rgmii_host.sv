// RGMII host model
`timescale 1ns / 1ps
module rgmii_host (
  output logic       rgmii_rxc,
  output logic       rgmii_rx_ctl,
  output logic [3:0] rgmii_rxd,
  input  logic       rgmii_txc,
  input  logic       rgmii_tx_ctl,
  input  logic [3:0] rgmii_txd
);

  localparam logic [47:0] HOST_MAC  = 48'h02_00_00_00_00_10;
  localparam logic [31:0] HOST_IP   = 32'hC0A80A01;
  localparam logic [15:0] HOST_PORT = 16'd40000;
  localparam int          MAX_WORDS = 256;

  // results
  int     errors = 0;
  int     frames_in = 0;
  int     frames_out = 0;
  int     datagrams = 0;
  int     records = 0;
  int     gaps = 0;
  int     gap_records = 0;
  int     epochs = 0;
  int     retries = 0;
  int     replies = 0;
  int     log_file = 0;
  longint next_record = 0;
  real    ppm = 0.0;
  bit     quiet = 1'b0;

  logic [47:0] device_mac = '0;
  logic [31:0] device_ip = 32'hC0A80A02;
  bit          device_mac_known = 1'b0;

  // command buffers shared with the testbench
  logic [31:0] command_words[MAX_WORDS];
  logic [31:0] reply_words[MAX_WORDS];
  logic [31:0] sequence_number = 32'd1;
  bit          reply_seen = 1'b0;
  logic [31:0] reply_sequence;
  logic [7:0]  reply_opcode;
  logic [7:0]  reply_status;
  logic [31:0] reply_address;
  logic [31:0] reply_count;

  // UDP bridge to a host program on 127.0.0.1
  localparam realtime BRIDGE_POLL = 1000.0;

  bit          bridge_wanted = 1'b0;
  int          bridge_port = 0;
  int          bridge_data_port = 0;
  int          bridge_control_port = 0;
  bit          bridge_on = 1'b0;
  bit          bridge_ended = 1'b0;
  bit          bridge_rows_done = 1'b0;
  int          bridge_rows = 0;
  int          bridge_requests = 0;
  int          bridge_commands = 0;
  int          bridge_replies = 0;
  int          bridge_datagrams = 0;
  int          bridge_send_errors = 0;
  logic [15:0] bridge_identification = 16'd1;
  int          rows_sent = 0;

  // Echo drops, for the arm and the enable each: 0 waiting for the first
  // write, 1 its reply due, 2 reply dropped, 3 next command seen.
  bit          drop_arm = 1'b0;
  bit          drop_enable = 1'b0;
  int          arm_drop_state = 0;
  int          enable_drop_state = 0;
  logic [31:0] arm_drop_sequence;
  logic [31:0] enable_drop_sequence;
  int          arm_drop_port;
  int          enable_drop_port;
  int          drop_decisions = 0;

  task automatic report(input string message);
    errors++;
    if (errors <= 40) $display("rgmii_host: error at %0.1f ns: %s", $realtime, message);
    if (log_file != 0) $fdisplay(log_file, "host_error %s", message);
  endtask

  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc;
    for (int i = 0; i < 8; i++)
      value = (value[0] ^ data[i]) ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  // ---------------------------------------------------------------
  // transmit to the device, 125 MHz, clock 2 ns after the data
  // ---------------------------------------------------------------

  int wire_bytes[$];
  bit hold_wire = 1'b0;

  // Wait for quarter periods from their ideal time, not from the last
  // rounded step, so that an offset of a few ppm drifts on the 1 ps step.
  realtime next_step = 0.0;
  task automatic quarter_steps(input int count);
    next_step += count * 2.0 * (1.0 + ppm * 1.0e-6);
    #(next_step - $realtime);
  endtask

  initial begin
    rgmii_rxc = 1'b0;
    rgmii_rx_ctl = 1'b0;
    rgmii_rxd = 4'h0;
    forever begin
      int value;
      value = (!hold_wire && wire_bytes.size() > 0) ? wire_bytes.pop_front() : -1;
      rgmii_rx_ctl = value >= 0;
      rgmii_rxd = (value >= 0) ? 4'(value & 15) : 4'h0;
      quarter_steps(1);
      rgmii_rxc = 1'b1;

      // skip the second nibble of an idle cycle, which stays zero
      if (value >= 0) begin
        quarter_steps(1);
        rgmii_rxd = 4'((value >> 4) & 15);
        quarter_steps(1);
      end else begin
        quarter_steps(2);
      end
      rgmii_rxc = 1'b0;
      quarter_steps(1);
    end
  end

  task automatic send_frame(input logic [7:0] frame[], input int length, input string flaw = "");
    logic [31:0] crc;
    int          padded;
    padded = (length < 60 && flaw != "runt") ? 60 : length;
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < padded; i++) begin
      logic [7:0] data;
      data = (i < length) ? frame[i] : 8'h00;
      wire_bytes.push_back(int'(data));
      crc = crc32_byte(crc, data);
    end
    crc = ~crc;
    if (flaw == "fcs") crc[0] = !crc[0];
    for (int i = 0; i < 4; i++) wire_bytes.push_back(int'(crc[8*i +: 8]));
    for (int i = 0; i < 12; i++) wire_bytes.push_back(-1);
    frames_out++;
  endtask

  function automatic logic [15:0] ip_checksum(input logic [7:0] header[], input int offset);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2) sum += {header[offset + i], header[offset + i + 1]};
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  task automatic put16(inout logic [7:0] frame[], input int offset, input logic [15:0] value);
    frame[offset] = value[15:8];
    frame[offset + 1] = value[7:0];
  endtask

  task automatic put32(inout logic [7:0] frame[], input int offset, input logic [31:0] value);
    for (int i = 0; i < 4; i++) frame[offset + i] = value[31 - 8*i -: 8];
  endtask

  task automatic send_arp_request();
    logic [7:0] frame[];
    frame = new[42];
    for (int i = 0; i < 6; i++) frame[i] = 8'hFF;
    for (int i = 0; i < 6; i++) frame[6 + i] = HOST_MAC[47 - 8*i -: 8];
    put16(frame, 12, 16'h0806);
    put16(frame, 14, 16'h0001);
    put16(frame, 16, 16'h0800);
    frame[18] = 8'd6;
    frame[19] = 8'd4;
    put16(frame, 20, 16'h0001);
    for (int i = 0; i < 6; i++) frame[22 + i] = HOST_MAC[47 - 8*i -: 8];
    put32(frame, 28, HOST_IP);
    for (int i = 0; i < 6; i++) frame[32 + i] = 8'h00;
    put32(frame, 38, device_ip);
    send_frame(frame, 42);
  endtask

  // Ethernet, IPv4 and UDP headers of a frame to the device, bytes 0 to 41
  task automatic put_headers(inout logic [7:0] frame[], input int udp_length, input logic [15:0] source_port,
                             input logic [15:0] identification, input string flaw = "");
    for (int i = 0; i < 6; i++) frame[i] = device_mac[47 - 8*i -: 8];
    if (flaw == "other_station") frame[5] = frame[5] ^ 8'h40;
    for (int i = 0; i < 6; i++) frame[6 + i] = HOST_MAC[47 - 8*i -: 8];
    put16(frame, 12, 16'h0800);

    // IPv4 header
    frame[14] = (flaw == "ip_options") ? 8'h46 : 8'h45;
    frame[15] = 8'h00;
    put16(frame, 16, 16'(20 + udp_length));
    put16(frame, 18, identification);
    put16(frame, 20, (flaw == "fragment") ? 16'h2000 : 16'h4000);
    frame[22] = 8'd64;
    frame[23] = 8'd17;
    put16(frame, 24, 16'h0000);
    put32(frame, 26, HOST_IP);
    put32(frame, 30, device_ip);
    put16(frame, 24, ip_checksum(frame, 14) ^ ((flaw == "ip_checksum") ? 16'h0001 : 16'h0000));

    // UDP header
    put16(frame, 34, source_port);
    put16(frame, 36, 16'd5000);
    put16(frame, 38, 16'(udp_length));
    put16(frame, 40, 16'h0000);
  endtask

  // A flaw other than "" gives a frame that the port must drop or ignore
  // (fcs, runt, ip_checksum, ip_options, fragment, short_payload,
  // other_station) or a command that it must answer as malformed (magic,
  // opcode, opcode_zero, unaligned, count_zero, count_large, short_write).
  task automatic send_command(input logic [7:0] opcode, input logic [31:0] address, input int count,
                              input int data_words, input string flaw = "");
    logic [7:0] frame[];
    int         udp_length;
    int         length;
    udp_length = 8 + 16 + 4 * data_words;
    if (flaw == "short_payload") udp_length = 8 + 12;
    if (flaw == "short_write") udp_length -= 4;
    if (flaw == "runt") udp_length = 8 + 16 - 12;
    length = 14 + 20 + udp_length;
    frame = new[length < 58 + 4 * data_words ? 58 + 4 * data_words : length];
    put_headers(frame, udp_length, HOST_PORT, 16'(sequence_number), flaw);
    put16(frame, 42, (flaw == "magic") ? 16'h4C45 : 16'h4C43);
    frame[44] = opcode;
    frame[45] = 8'h00;
    put32(frame, 46, sequence_number);
    put32(frame, 50, address);
    put32(frame, 54, 32'(count));
    for (int i = 0; i < data_words; i++) put32(frame, 58 + 4 * i, command_words[i]);
    send_frame(frame, length, flaw);
  endtask

  // resolve the device address
  task automatic arp(output bit ok);
    ok = 1'b0;
    for (int attempt = 0; attempt < 3 && !device_mac_known; attempt++) begin
      send_arp_request();
      for (int wait_us = 0; wait_us < 100 && !device_mac_known; wait_us++) #1000;
    end
    ok = device_mac_known;
    if (!ok) report("no ARP reply");
  endtask

  // Send a command and wait for the reply with its sequence number. A
  // command whose reply is lost is sent again, because commands are
  // idempotent.
  task automatic command(input logic [7:0] opcode, input logic [31:0] address, input int count,
                         output int status, output int done, input int timeout_us = 2000,
                         input int attempts = 3, input string flaw = "");
    int data_words;
    status = -1;
    done = 0;
    data_words = (opcode == 8'd2 && count <= MAX_WORDS) ? count : 0;
    for (int attempt = 0; attempt < attempts && status < 0; attempt++) begin
      if (attempt > 0) retries++;
      reply_seen = 1'b0;
      send_command(opcode, address, count, data_words, flaw);
      for (int waited = 0; waited < timeout_us * 10 && !reply_seen; waited++) #100;
      if (reply_seen) begin
        if (reply_opcode != opcode || reply_address != address)
          report($sformatf("reply %0d to 0x%06h for command %0d to 0x%06h", reply_opcode,
                           reply_address, opcode, address));
        status = int'(reply_status);
        done = int'(reply_count);
      end
    end
    sequence_number++;
    if (status < 0 && !quiet) report($sformatf("no reply to command %0d at 0x%06h", opcode, address));
  endtask

  // send a command without waiting for its reply
  task automatic send_only(input logic [7:0] opcode, input logic [31:0] address, input int count);
    send_command(opcode, address, count, 0);
    sequence_number++;
  endtask

  // a command that must get no reply
  task automatic command_unanswered(input logic [7:0] opcode, input logic [31:0] address, input int count,
                                    input string flaw, input int timeout_us, output bit answered);
    int status;
    int done;
    quiet = 1'b1;
    command(opcode, address, count, status, done, timeout_us, 1, flaw);
    quiet = 1'b0;
    answered = status >= 0;
  endtask

  // ---------------------------------------------------------------
  // receive from the device
  // ---------------------------------------------------------------

  logic [7:0] rx_frame[$];
  logic [3:0] low_nibble;
  bit         in_frame = 1'b0;

  always @(posedge rgmii_txc) begin
    low_nibble = rgmii_txd;
    if (rgmii_tx_ctl) in_frame = 1'b1;
    else if (in_frame) begin
      in_frame = 1'b0;
      handle_frame();
      rx_frame.delete();
    end
  end

  always @(negedge rgmii_txc)
    if (in_frame && rgmii_tx_ctl) rx_frame.push_back({rgmii_txd, low_nibble});

  function automatic logic [15:0] get16(input int offset);
    return {rx_frame[offset], rx_frame[offset + 1]};
  endfunction

  function automatic logic [31:0] get32(input int offset);
    return {rx_frame[offset], rx_frame[offset + 1], rx_frame[offset + 2], rx_frame[offset + 3]};
  endfunction

  task automatic handle_frame();
    int          start;
    int          length;
    logic [31:0] crc;
    logic [31:0] fcs;
    logic [7:0]  header[];

    // preamble, start delimiter and FCS
    start = 0;
    while (start < rx_frame.size() && rx_frame[start] == 8'h55) start++;
    if (start != 7 || start >= rx_frame.size() || rx_frame[start] != 8'hD5) begin
      report($sformatf("frame of %0d bytes with a bad preamble", rx_frame.size()));
      return;
    end
    start++;
    for (int i = 0; i < start; i++) void'(rx_frame.pop_front());
    length = rx_frame.size() - 4;
    if (length < 60) begin
      report($sformatf("runt frame of %0d bytes", length));
      return;
    end
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < length; i++) crc = crc32_byte(crc, rx_frame[i]);
    crc = ~crc;
    fcs = {rx_frame[length + 3], rx_frame[length + 2], rx_frame[length + 1], rx_frame[length]};
    if (crc != fcs) begin
      report("frame with a bad FCS");
      return;
    end
    frames_in++;
    if ({rx_frame[0], rx_frame[1], rx_frame[2], rx_frame[3], rx_frame[4], rx_frame[5]} != HOST_MAC) begin
      report("frame to another address");
      return;
    end

    // ARP reply
    if (get16(12) == 16'h0806) begin
      if (get16(20) == 16'h0002 && get32(28) == device_ip) begin
        device_mac = {rx_frame[22], rx_frame[23], rx_frame[24], rx_frame[25], rx_frame[26], rx_frame[27]};
        device_mac_known = 1'b1;
        if (device_mac != 48'h02_4C_56_4E_54_01)
          report($sformatf("ARP reply with station address %012h", device_mac));
      end else begin
        report("unexpected ARP frame");
      end
      return;
    end

    if (get16(12) != 16'h0800 || rx_frame[14] != 8'h45 || rx_frame[23] != 8'd17) begin
      report("frame that is not IPv4 UDP");
      return;
    end
    header = new[20];
    for (int i = 0; i < 20; i++) header[i] = rx_frame[14 + i];
    if (ip_checksum(header, 0) != 16'h0000) report("bad IPv4 header checksum");

    // the program may change the device's addresses, so follow them
    if (bridge_on) begin
      device_mac = {rx_frame[6], rx_frame[7], rx_frame[8], rx_frame[9], rx_frame[10], rx_frame[11]};
      device_ip = get32(26);
    end
    if (get32(26) != device_ip || get32(30) != HOST_IP) report("IPv4 addresses");
    if (34 + int'(get16(38)) > length) begin
      report("UDP length beyond the frame");
      return;
    end

    if (bridge_on && get16(34) == 16'd5000) bridge_reply();
    else if (get16(34) == 16'd5000 && get16(36) == HOST_PORT) handle_reply();
    else if (get16(34) == 16'd5001) begin
      handle_decisions(int'(get16(38)) - 8);
      if (bridge_on) bridge_decisions();
    end
    else report($sformatf("UDP from port %0d to %0d", get16(34), get16(36)));
  endtask

  task automatic handle_reply();
    if (get16(42) != 16'h4C43) begin
      report("reply without the LC magic");
      return;
    end
    replies++;
    reply_opcode   = rx_frame[44];
    reply_status   = rx_frame[45];
    reply_sequence = get32(46);
    reply_address  = get32(50);
    reply_count    = get32(54);
    if (reply_sequence != sequence_number) begin
      report($sformatf("reply with sequence number %0d, expected %0d", reply_sequence, sequence_number));
      return;
    end
    if (reply_opcode == 8'd1)
      for (int i = 0; i < int'(reply_count) && i < MAX_WORDS; i++) reply_words[i] = get32(58 + 4 * i);
    reply_seen = 1'b1;
  endtask

  task automatic handle_decisions(input int payload);
    int          count;
    logic [31:0] first;
    if (get16(42) != 16'h4C44) begin
      report("decision datagram without the LD magic");
      return;
    end
    count = int'(get16(44));
    first = get32(46);
    if (count < 1 || count > 64 || payload != 8 + 16 * count) begin
      report($sformatf("decision datagram of %0d records in %0d bytes", count, payload));
      return;
    end
    datagrams++;

    if (get32(50) != first) report($sformatf("datagram of first record %0d starts with record %0d", first, get32(50)));

    // Record numbers run on from the last record, restart at an epoch
    // marker, or skip forward over records that were lost.
    for (int i = 0; i < count; i++) begin
      int          offset;
      logic [31:0] number;
      logic [31:0] word1;
      logic [31:0] word2;
      logic [31:0] stamp;
      offset = 50 + 16 * i;
      number = get32(offset);
      word1  = get32(offset + 4);
      word2  = get32(offset + 8);
      stamp  = get32(offset + 12);
      if (word2[2:1] != 2'b00) report("record word 2 bits 2:1 set");
      if (word1[4:3] == 2'd3) begin
        epochs++;
        if (number != 0 || word1 != 32'h18 || word2 != 0) report("malformed epoch marker");
        if (log_file != 0) $fdisplay(log_file, "epoch %0d", longint'($realtime));
      end else begin
        if (next_record >= 0 && longint'(number) > next_record) begin
          gaps++;
          gap_records += int'(longint'(number) - next_record);
          if (log_file != 0) $fdisplay(log_file, "gap %0d %0d", next_record, number);
        end else if (next_record >= 0 && longint'(number) < next_record) begin
          report($sformatf("record %0d after record %0d", number, next_record - 1));
        end
        records++;
        if (log_file != 0)
          $fdisplay(log_file, "record %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d", number,
                    word1[31:16], word1[15:5], word1[4:3], {word2[0], word1[2:0]}, word2[31:28], word2[27],
                    word2[26], word2[25], word2[24:15], word2[14:3], stamp);
      end
      next_record = longint'(number) + 1;
    end
  endtask

  // ---------------------------------------------------------------
  // UDP bridge to a host program on 127.0.0.1
  // ---------------------------------------------------------------

`ifdef HOST_BRIDGE
  import "DPI-C" function int bridge_open(input int port, output int data_port, output int control_port);
  import "DPI-C" function void bridge_close();
  import "DPI-C" function int bridge_receive(output int source_port);
  import "DPI-C" function int bridge_byte(input int index);
  import "DPI-C" function void bridge_put(input int index, input int value);
  import "DPI-C" function int bridge_send(input int port, input int length);
  import "DPI-C" function int bridge_control();
  import "DPI-C" function void bridge_control_answer(input int rows);
`endif

  // Icarus Verilog has no string substr at run time, and no bridge either.
  initial begin
    string echoes;
    int    first;
    bridge_wanted = $value$plusargs("host_bridge=%d", bridge_port);
`ifdef HOST_BRIDGE
    if ($value$plusargs("drop_echo=%s", echoes)) begin
      first = 0;
      for (int i = 0; i <= echoes.len(); i++)
        if (i == echoes.len() || echoes[i] == ",") begin
          case (echoes.substr(first, i - 1))
            "arm": drop_arm = 1'b1;
            "enable": drop_enable = 1'b1;
            default: report({"+drop_echo takes arm and enable, not ", echoes});
          endcase
          first = i + 1;
        end
    end
`endif
    if (!$value$plusargs("drop_decisions=%d", drop_decisions)) drop_decisions = 0;
  end

  // Open the ports and start polling them. The poll runs once a
  // microsecond, since a command frame takes about that long on the wire.
  task automatic bridge_start(output bit ok);
    ok = 1'b0;
`ifdef HOST_BRIDGE
    if (bridge_open(bridge_port, bridge_data_port, bridge_control_port) == 0) ok = 1'b1;
`endif
    if (!ok) begin
      report($sformatf("the UDP bridge cannot open port %0d", bridge_port));
      return;
    end
    if (log_file != 0) $fdisplay(log_file, "bridge ports %0d %0d", bridge_data_port, bridge_control_port);
    bridge_on = 1'b1;
    fork
      forever begin
        #(BRIDGE_POLL);
        bridge_poll();
      end
    join_none
  endtask

  task automatic bridge_stop();
    bridge_on = 1'b0;
`ifdef HOST_BRIDGE
    bridge_close();
`endif
  endtask

  // answer the program's row request with the rows sent so far
  task automatic bridge_answer(input int rows);
`ifdef HOST_BRIDGE
    bridge_control_answer(rows);
`endif
  endtask

  task automatic bridge_poll();
`ifdef HOST_BRIDGE
    int length;
    int source_port;
    int request;
    if (!bridge_on) return;
    length = bridge_receive(source_port);
    while (length >= 0) begin
      bridge_command(length, source_port);
      length = bridge_receive(source_port);
    end
    request = bridge_control();
    while (request != -1) begin
      if (request == -2) begin
        bridge_ended = 1'b1;
        if (log_file != 0) $fdisplay(log_file, "bridge_end %0d", rows_sent);
      end else if (request < 0) begin
        report("unknown request on the bridge's control port");
      end else begin
        bridge_rows = request;
        bridge_requests++;
        if (bridge_rows_done) bridge_answer(rows_sent);
      end
      request = bridge_control();
    end
`endif
  endtask

  function automatic logic [31:0] datagram_word(input int offset);
    logic [31:0] value;
    value = '0;
`ifdef HOST_BRIDGE
    for (int i = 0; i < 4; i++) value = {value[23:0], 8'(bridge_byte(offset + i))};
`endif
    return value;
  endfunction

  // Wrap a datagram of the program into a frame to port 5000, and note the
  // first write that arms the trace or enables a channel.
  task automatic bridge_command(input int length, input int source_port);
    logic [7:0]  frame[];
    logic [31:0] sequence_value;
    logic [31:0] address;
    logic [31:0] count;
    logic [31:0] word;
    frame = new[42 + length];
    put_headers(frame, 8 + length, 16'(source_port), bridge_identification);
    bridge_identification++;
`ifdef HOST_BRIDGE
    for (int i = 0; i < length; i++) frame[42 + i] = 8'(bridge_byte(i));
`endif
    bridge_commands++;

    // the first command that follows a dropped echo
    if (arm_drop_state == 2 && source_port == arm_drop_port) begin
      arm_drop_state = 3;
      if (log_file != 0) $fdisplay(log_file, "command_after_drop arm %0d", rows_sent);
    end
    if (enable_drop_state == 2 && source_port == enable_drop_port) begin
      enable_drop_state = 3;
      if (log_file != 0) $fdisplay(log_file, "command_after_drop enable %0d", rows_sent);
    end

    if (length >= 16 && datagram_word(0) == 32'h4C430200) begin
      sequence_value = datagram_word(4);
      address = datagram_word(8);
      count = datagram_word(12);
      for (int i = 0; i < int'(count) && 16 + 4 * i + 4 <= length; i++) begin
        logic [31:0] word_address;
        word_address = address + 32'(4 * i);
        word = datagram_word(16 + 4 * i);
        if (drop_arm && arm_drop_state == 0 && word_address == 32'h00001C && word[16]) begin
          arm_drop_state = 1;
          arm_drop_sequence = sequence_value;
          arm_drop_port = source_port;
        end
        if (drop_enable && enable_drop_state == 0 && word_address >= 32'h010000 && word_address < 32'h018000
            && word_address[3:0] == 4'h0 && word[0]) begin
          enable_drop_state = 1;
          enable_drop_sequence = sequence_value;
          enable_drop_port = source_port;
        end
      end
    end
    send_frame(frame, 42 + length);
  endtask

  // hand a UDP payload from the device to the program's port
  task automatic bridge_forward();
    int payload;
    payload = int'(get16(38)) - 8;
`ifdef HOST_BRIDGE
    for (int i = 0; i < payload; i++) bridge_put(i, int'(rx_frame[42 + i]));
    if (bridge_send(int'(get16(36)), payload) != 0) begin
      bridge_send_errors++;
      report($sformatf("the UDP bridge cannot send to port %0d", get16(36)));
    end
`endif
  endtask

  task automatic bridge_reply();
    logic [31:0] sequence_value;
    int          port;
    bridge_replies++;
    sequence_value = get32(46);
    port = int'(get16(36));
    if (arm_drop_state == 1 && sequence_value == arm_drop_sequence && port == arm_drop_port) begin
      arm_drop_state = 2;
      $display("rgmii_host: reply to the arm dropped at %0.3f ms, %0d rows sent", $realtime / 1.0e6, rows_sent);
      if (log_file != 0) $fdisplay(log_file, "echo_dropped arm %0d %0d", sequence_value, rows_sent);
      return;
    end
    if (enable_drop_state == 1 && sequence_value == enable_drop_sequence && port == enable_drop_port) begin
      enable_drop_state = 2;
      $display("rgmii_host: reply to the enable dropped at %0.3f ms, %0d rows sent", $realtime / 1.0e6,
               rows_sent);
      if (log_file != 0) $fdisplay(log_file, "echo_dropped enable %0d %0d", sequence_value, rows_sent);
      return;
    end
    bridge_forward();
  endtask

  task automatic bridge_decisions();
    bridge_datagrams++;
    if (bridge_datagrams == drop_decisions) begin
      $display("rgmii_host: decision datagram %0d dropped, first record %0d", bridge_datagrams, get32(46));
      if (log_file != 0) $fdisplay(log_file, "decisions_dropped %0d %0d %0d", bridge_datagrams, get32(46), get16(44));
      return;
    end
    bridge_forward();
  endtask

endmodule

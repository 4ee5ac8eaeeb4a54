// Frame builders and the Ethernet FCS for the fabric unit testbenches.
package fabric_frames_pkg;

  typedef byte unsigned bytes_t[$];

  function automatic logic [31:0] crc_bytes(bytes_t data);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    foreach (data[i]) begin
      crc = crc ^ {24'd0, data[i]};
      for (int b = 0; b < 8; b++)
        crc = (crc >> 1) ^ (crc[0] ? 32'hEDB88320 : 32'd0);
    end
    return ~crc;
  endfunction

  // Pads to 60 bytes and appends the FCS, least significant byte first
  function automatic bytes_t close_frame(bytes_t data, bit pad = 1);
    bytes_t frame;
    logic [31:0] fcs;
    frame = data;
    while (pad && frame.size() < 60)
      frame.push_back(8'h00);
    fcs = crc_bytes(frame);
    for (int i = 0; i < 4; i++)
      frame.push_back(fcs[8 * i +: 8]);
    return frame;
  endfunction

  function automatic void push_mac(ref bytes_t data, input logic [47:0] mac);
    for (int i = 5; i >= 0; i--)
      data.push_back(mac[8 * i +: 8]);
  endfunction

  function automatic void push_half(ref bytes_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic bytes_t ethernet_header(logic [47:0] destination, logic [47:0] source,
                                             bit vlan_tagged, logic [2:0] pcp, logic [15:0] ether_type);
    bytes_t data;
    push_mac(data, destination);
    push_mac(data, source);
    if (vlan_tagged) begin
      push_half(data, 16'h8100);
      push_half(data, {pcp, 1'b0, 12'h05A});
    end
    push_half(data, ether_type);
    return data;
  endfunction

  // FCoE frame with content of 24 + payload_words * 4 + 4 bytes
  function automatic bytes_t fcoe_frame(bit vlan_tagged, logic [2:0] pcp, logic [15:0] domain_area,
                                        logic [7:0] sof_code, logic [7:0] eof_code,
                                        int payload_words);
    bytes_t data;
    data = ethernet_header(48'h0EFC00_010203, 48'h0EFC00_0A0B0C, vlan_tagged, pcp, 16'h8906);
    repeat (13) data.push_back(8'h00);
    data.push_back(sof_code);
    data.push_back(8'h22);
    push_half(data, domain_area);
    data.push_back(8'h01);
    repeat (24 - 4 + payload_words * 4 + 4) data.push_back(8'($urandom));
    data.push_back(eof_code);
    repeat (3) data.push_back(8'h00);
    return close_frame(data);
  endfunction

  function automatic bytes_t pfc_frame(bit vlan_tagged, logic [7:0] class_enable, logic [127:0] times);
    bytes_t data;
    data = ethernet_header(48'h0180C2000001, 48'h02_0000_00BEEF, vlan_tagged, 3'd7, 16'h8808);
    push_half(data, 16'h0101);
    push_half(data, {8'h00, class_enable});
    for (int i = 7; i >= 0; i--)
      push_half(data, times[16 * i +: 16]);
    return close_frame(data);
  endfunction

  function automatic bytes_t config_frame(bit vlan_tagged, logic [47:0] source, logic [15:0] sequence_number,
                                          logic [7:0] opcode, logic [7:0] target,
                                          logic [7:0] address, logic [31:0] value);
    bytes_t data;
    data = ethernet_header(48'h02_0000_00FC0E, source, vlan_tagged, 3'd0, 16'h88B5);
    push_half(data, sequence_number);
    data.push_back(opcode);
    data.push_back(target);
    data.push_back(address);
    push_half(data, value[31:16]);
    push_half(data, value[15:0]);
    return close_frame(data);
  endfunction

  function automatic bytes_t other_frame(logic [15:0] ether_type, int length);
    bytes_t data;
    data = ethernet_header(48'h02_0000_000001, 48'h02_0000_000002, 0, 3'd0, ether_type);
    while (data.size() < length - 4)
      data.push_back(8'($urandom));
    return close_frame(data, 0);
  endfunction

  function automatic int beats_of(bytes_t frame);
    return (frame.size() + 31) / 32;
  endfunction

  function automatic logic [255:0] beat_of(bytes_t frame, int beat);
    logic [255:0] value;
    value = '0;
    for (int i = 0; i < 32; i++)
      if (beat * 32 + i < frame.size())
        value[255 - 8 * i -: 8] = frame[beat * 32 + i];
    return value;
  endfunction

  function automatic logic [4:0] empty_of(bytes_t frame);
    return 5'((32 - frame.size() % 32) % 32);
  endfunction

endpackage

package fcoe_model_pkg;
  import fcoe_pkg::*;

  typedef logic [7:0] bytes_t[$];

  // FRAME SIZES IN BYTES
  localparam int FC_HEADER_BYTES   = 24;
  localparam int FC_MAX_PAYLOAD    = 2112;
  localparam int FCOE_HEADER_BYTES = 32;
  localparam int FCOE_TRAILER      = 8;    // EOF code, three reserved bytes, FCS
  localparam int ETH_MIN_BYTES     = 64;
  localparam int ETH_MAX_BYTES     = 2184;
  localparam int CFG_FRAME_BYTES   = 64;

  // CRC-32
  function automatic logic [31:0] crc32_register(const ref bytes_t data, input int first, input int count);
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int i = first; i < first + count; i++) begin
      crc = crc ^ {24'h0, data[i]};
      for (int bit_index = 0; bit_index < 8; bit_index++)
        crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    end
    return crc;
  endfunction

  // Appends the complemented register, least significant byte first
  function automatic void append_crc(ref bytes_t data);
    logic [31:0] value;
    value = ~crc32_register(data, 0, data.size());
    data.push_back(value[7:0]);
    data.push_back(value[15:8]);
    data.push_back(value[23:16]);
    data.push_back(value[31:24]);
  endfunction

  // True when the last four bytes are the CRC of the bytes before them
  function automatic bit crc_good(const ref bytes_t data, input int first, input int count);
    logic [31:0] value;
    int last;
    if (count < 4)
      return 0;
    value = ~crc32_register(data, first, count - 4);
    last = first + count - 4;
    return data[last] == value[7:0] && data[last+1] == value[15:8] &&
           data[last+2] == value[23:16] && data[last+3] == value[31:24];
  endfunction

  // BYTE HELPERS
  function automatic void push_field(ref bytes_t data, input logic [63:0] value, input int width_bytes);
    for (int i = width_bytes - 1; i >= 0; i--)
      data.push_back(value[8*i +: 8]);
  endfunction

  function automatic logic [47:0] get48(const ref bytes_t data, input int at);
    return {data[at], data[at+1], data[at+2], data[at+3], data[at+4], data[at+5]};
  endfunction

  function automatic logic [31:0] get32(const ref bytes_t data, input int at);
    return {data[at], data[at+1], data[at+2], data[at+3]};
  endfunction

  function automatic logic [15:0] get16(const ref bytes_t data, input int at);
    return {data[at], data[at+1]};
  endfunction

  // Deterministic payload bytes from a seed
  function automatic logic [31:0] mix32(logic [31:0] value);
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // ORDERED SETS AND CODES
  function automatic logic [31:0] sof_set(logic [7:0] code);
    case (code)
      SOF_F_CODE:  return OS_SOF_F;
      SOF_I2_CODE: return OS_SOF_I2;
      SOF_N2_CODE: return OS_SOF_N2;
      SOF_I3_CODE: return OS_SOF_I3;
      SOF_N3_CODE: return OS_SOF_N3;
      default:     return 32'hBCB5_0000 | {16'h0, code, code};
    endcase
  endfunction

  function automatic logic [31:0] eof_set(logic [7:0] code);
    case (code)
      EOF_N_CODE:  return OS_EOF_N;
      EOF_T_CODE:  return OS_EOF_T;
      EOF_NI_CODE: return OS_EOF_NI;
      EOF_A_CODE:  return OS_EOF_A;
      default:     return 32'hBC95_0000 | {16'h0, code, code};
    endcase
  endfunction

  // Receive side: byte 1 of an EOF may carry either running disparity form
  function automatic logic [31:0] eof_set_other_disparity(logic [7:0] code);
    logic [31:0] value;
    value = eof_set(code);
    value[23:16] = (value[23:16] == 8'h8A) ? 8'hAA : 8'hB5;
    return value;
  endfunction

  function automatic bit sof_code_known(logic [7:0] code);
    return code inside {SOF_F_CODE, SOF_I2_CODE, SOF_N2_CODE, SOF_I3_CODE, SOF_N3_CODE};
  endfunction

  function automatic bit eof_code_known(logic [7:0] code);
    return code inside {EOF_N_CODE, EOF_T_CODE, EOF_NI_CODE, EOF_A_CODE};
  endfunction

  // Code of a transmitted SOF, or 0 when the word is no SOF of the table
  function automatic logic [7:0] sof_code_of(logic [31:0] word);
    case (word)
      OS_SOF_F:  return SOF_F_CODE;
      OS_SOF_I2: return SOF_I2_CODE;
      OS_SOF_N2: return SOF_N2_CODE;
      OS_SOF_I3: return SOF_I3_CODE;
      OS_SOF_N3: return SOF_N3_CODE;
      default:   return 8'h00;
    endcase
  endfunction

  function automatic logic [7:0] eof_code_of(logic [31:0] word);
    case (word)
      OS_EOF_N:  return EOF_N_CODE;
      OS_EOF_T:  return EOF_T_CODE;
      OS_EOF_NI: return EOF_NI_CODE;
      OS_EOF_A:  return EOF_A_CODE;
      default:   return 8'h00;
    endcase
  endfunction

  // FC FRAME
  class fc_frame;
    logic [7:0] sof_code = SOF_N3_CODE;
    logic [7:0] eof_code = EOF_T_CODE;
    bytes_t     content;             // header, payload and CRC
    int         id;

    function logic [2:0]  priority_field(); return content[4][7:5]; endfunction
    function logic [23:0] s_id();           return {content[5], content[6], content[7]}; endfunction
    function logic [23:0] d_id();           return {content[1], content[2], content[3]}; endfunction
    function int          words();          return content.size() / 4; endfunction

    function void corrupt_crc();
      content[content.size()-1] = content[content.size()-1] ^ 8'h01;
    endfunction
  endclass

  // Frame id sits in the parameter field, header bytes 20 to 23
  function automatic fc_frame make_fc_frame(logic [23:0] d_id, logic [23:0] s_id, logic [2:0] priority_value,
                                            int payload_bytes, int id,
                                            logic [7:0] sof_code = SOF_N3_CODE,
                                            logic [7:0] eof_code = EOF_T_CODE);
    fc_frame frame;
    logic [31:0] seed;
    frame = new();
    frame.id = id;
    frame.sof_code = sof_code;
    frame.eof_code = eof_code;
    frame.content.push_back(8'h01);                         // R_CTL
    push_field(frame.content, 64'(d_id), 3);
    frame.content.push_back({priority_value, 5'b0});        // CS_CTL
    push_field(frame.content, 64'(s_id), 3);
    frame.content.push_back(8'h08);                         // TYPE
    push_field(frame.content, 64'h080000, 3);               // F_CTL
    frame.content.push_back(8'(id));                        // SEQ_ID
    frame.content.push_back(8'h00);                         // DF_CTL
    push_field(frame.content, 64'(id), 2);                  // SEQ_CNT
    push_field(frame.content, 64'(id >> 4), 2);             // OX_ID
    push_field(frame.content, 64'hFFFF, 2);                 // RX_ID
    push_field(frame.content, 64'(id), 4);                  // parameter
    seed = 32'(id) * 32'h9E3779B9 + 32'h1234567;
    for (int i = 0; i < payload_bytes; i += 4) begin
      seed = mix32(seed);
      push_field(frame.content, 64'(seed), 4);
    end
    append_crc(frame.content);
    return frame;
  endfunction

  function automatic int frame_id_of_content(const ref bytes_t content, input int at);
    if (content.size() < at + 24)
      return -1;
    return int'(get32(content, at + 20));
  endfunction

  // FCOE ENCAPSULATION
  class port_config;
    logic [23:0] fc_map    = FC_MAP_DEFAULT;
    logic [47:0] fcf_mac   = 48'h0;
    logic [11:0] vlan      = 12'h0;
    logic [15:0] port_id   = 16'h0;
    logic [3:0]  tx_credit = TX_CREDIT_DEFAULT;
  endclass

  function automatic bytes_t encapsulate(port_config settings, fc_frame frame);
    bytes_t data;
    push_field(data, 64'(settings.fcf_mac), 6);
    push_field(data, 64'(settings.fc_map), 3);
    push_field(data, 64'(frame.s_id()), 3);
    push_field(data, 64'(ETHERTYPE_VLAN), 2);
    push_field(data, 64'({frame.priority_field(), 1'b0, settings.vlan}), 2);
    push_field(data, 64'(ETHERTYPE_FCOE), 2);
    for (int i = 0; i < 13; i++)
      data.push_back(8'h00);                                // version and reserved
    data.push_back(frame.sof_code);
    foreach (frame.content[i])
      data.push_back(frame.content[i]);
    data.push_back(frame.eof_code);
    for (int i = 0; i < 3; i++)
      data.push_back(8'h00);
    append_crc(data);
    return data;
  endfunction

  // FCoE frame as the fabric sends it, with_tag or untagged
  function automatic bytes_t fabric_fcoe(logic [47:0] destination, logic [47:0] source, bit with_tag,
                                         logic [2:0] pcp, logic [11:0] vid, fc_frame frame);
    bytes_t data;
    push_field(data, 64'(destination), 6);
    push_field(data, 64'(source), 6);
    if (with_tag) begin
      push_field(data, 64'(ETHERTYPE_VLAN), 2);
      push_field(data, 64'({pcp, 1'b0, vid}), 2);
    end
    push_field(data, 64'(ETHERTYPE_FCOE), 2);
    for (int i = 0; i < 13; i++)
      data.push_back(8'h00);
    data.push_back(frame.sof_code);
    foreach (frame.content[i])
      data.push_back(frame.content[i]);
    data.push_back(frame.eof_code);
    for (int i = 0; i < 3; i++)
      data.push_back(8'h00);
    append_crc(data);
    return data;
  endfunction

  // Offset of the EtherType after an optional 802.1Q tag
  function automatic int ethertype_offset(const ref bytes_t data);
    if (data.size() >= 16 && get16(data, 12) == ETHERTYPE_VLAN)
      return 16;
    return 12;
  endfunction

  // PRIORITY FLOW CONTROL
  typedef logic [15:0] pause_times_t [8];

  function automatic bytes_t pfc_frame(logic [47:0] source, logic [15:0] class_enable, pause_times_t times);
    bytes_t data;
    push_field(data, 64'(PFC_DEST_MAC), 6);
    push_field(data, 64'(source), 6);
    push_field(data, 64'(ETHERTYPE_PAUSE), 2);
    push_field(data, 64'(PFC_OPCODE), 2);
    push_field(data, 64'(class_enable), 2);
    for (int i = 0; i < 8; i++)
      push_field(data, 64'(times[i]), 2);
    while (data.size() < ETH_MIN_BYTES - 4)
      data.push_back(8'h00);
    append_crc(data);
    return data;
  endfunction

  // CONFIGURATION
  function automatic bytes_t config_request(logic [47:0] destination, logic [47:0] source, logic [15:0] sequence_number,
                                            logic [7:0] opcode, logic [7:0] target, logic [7:0] address,
                                            logic [31:0] data_value, bit with_tag = 0);
    bytes_t data;
    push_field(data, 64'(destination), 6);
    push_field(data, 64'(source), 6);
    if (with_tag) begin
      push_field(data, 64'(ETHERTYPE_VLAN), 2);
      push_field(data, 64'h0005, 2);
    end
    push_field(data, 64'(ETHERTYPE_CONFIG), 2);
    push_field(data, 64'(sequence_number), 2);
    data.push_back(opcode);
    data.push_back(target);
    data.push_back(address);
    push_field(data, 64'(data_value), 4);
    while (data.size() < ETH_MIN_BYTES - 4)
      data.push_back(8'h00);
    append_crc(data);
    return data;
  endfunction

  function automatic bytes_t config_response(logic [47:0] destination, logic [47:0] adapter_mac, logic [15:0] sequence_number,
                                             logic [7:0] opcode, logic [7:0] target, logic [7:0] address,
                                             logic [31:0] data_value, logic [7:0] status);
    bytes_t data;
    push_field(data, 64'(destination), 6);
    push_field(data, 64'(adapter_mac), 6);
    push_field(data, 64'(ETHERTYPE_CONFIG), 2);
    push_field(data, 64'(sequence_number), 2);
    data.push_back(opcode | CFG_OP_RESPONSE);
    data.push_back(target);
    data.push_back(address);
    push_field(data, 64'(data_value), 4);
    data.push_back(status);
    while (data.size() < CFG_FRAME_BYTES - 4)
      data.push_back(8'h00);
    append_crc(data);
    return data;
  endfunction

  // BEATS
  function automatic int beats_of(int length);
    return (length + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  function automatic int cells_of(int length);
    return (beats_of(length) + CELL_BEATS - 1) / CELL_BEATS;
  endfunction

  function automatic logic [255:0] beat_of(const ref bytes_t data, input int index);
    logic [255:0] value;
    value = '0;
    for (int i = 0; i < BEAT_BYTES; i++)
      if (index * BEAT_BYTES + i < data.size())
        value[255 - 8*i -: 8] = data[index * BEAT_BYTES + i];
    return value;
  endfunction

  function automatic string hex_bytes(const ref bytes_t data, input int first, input int count);
    string text;
    text = "";
    for (int i = first; i < first + count && i < data.size(); i++)
      text = {text, $sformatf("%02x", data[i])};
    return text;
  endfunction

  // Index of the first differing byte, or -1
  function automatic int first_difference(const ref bytes_t seen, const ref bytes_t expected);
    int length;
    length = (seen.size() < expected.size()) ? seen.size() : expected.size();
    for (int i = 0; i < length; i++)
      if (seen[i] !== expected[i])
        return i;
    if (seen.size() != expected.size())
      return length;
    return -1;
  endfunction

endpackage

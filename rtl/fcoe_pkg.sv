// Shared constants of the adapter: formats, codes and register addresses.
package fcoe_pkg;

  // SIZES
  localparam int FC_WORD_BITS  = 128;
  localparam int BEAT_BITS     = 256;
  localparam int BEAT_BYTES    = 32;
  localparam int PORTS         = 4;
  localparam int PRIORITIES    = 8;
  localparam int QUEUES        = PORTS * PRIORITIES;
  localparam int CELL_BEATS    = 8;
  localparam int CELLS         = 128;
  localparam int BANK_PAIRS    = 4;
  localparam int SYNC_STAGES   = 3;
  localparam int PORT_CELL_MAX = 27;

  // FC content, header to CRC, in 32-bit words
  localparam int FC_MIN_CONTENT_WORDS = 7;
  localparam int FC_MAX_CONTENT_WORDS = 535;

  // ORDERED SETS, byte 0 first on the wire (data[127:120] of lane 0)
  localparam logic [7:0]  K28_5      = 8'hBC;
  localparam logic [31:0] OS_IDLE    = 32'hBC95B5B5;
  localparam logic [31:0] OS_R_RDY   = 32'hBC954A4A;
  localparam logic [31:0] OS_SOF_F   = 32'hBCB55858;
  localparam logic [31:0] OS_SOF_I2  = 32'hBCB55555;
  localparam logic [31:0] OS_SOF_N2  = 32'hBCB53535;
  localparam logic [31:0] OS_SOF_I3  = 32'hBCB55656;
  localparam logic [31:0] OS_SOF_N3  = 32'hBCB53636;
  localparam logic [31:0] OS_EOF_N   = 32'hBC95D5D5;
  localparam logic [31:0] OS_EOF_T   = 32'hBC957575;
  localparam logic [31:0] OS_EOF_NI  = 32'hBC8AD5D5;
  localparam logic [31:0] OS_EOF_A   = 32'hBC95F5F5;

  // FC-BB-5 CODE BYTES
  localparam logic [7:0] SOF_F_CODE  = 8'h28;
  localparam logic [7:0] SOF_I2_CODE = 8'h2D;
  localparam logic [7:0] SOF_N2_CODE = 8'h35;
  localparam logic [7:0] SOF_I3_CODE = 8'h2E;
  localparam logic [7:0] SOF_N3_CODE = 8'h36;
  localparam logic [7:0] EOF_N_CODE  = 8'h41;
  localparam logic [7:0] EOF_T_CODE  = 8'h42;
  localparam logic [7:0] EOF_NI_CODE = 8'h49;
  localparam logic [7:0] EOF_A_CODE  = 8'h50;

  // ETHERNET
  localparam logic [15:0] ETHERTYPE_VLAN   = 16'h8100;
  localparam logic [15:0] ETHERTYPE_FCOE   = 16'h8906;
  localparam logic [15:0] ETHERTYPE_PAUSE  = 16'h8808;
  localparam logic [15:0] ETHERTYPE_CONFIG = 16'h88B5;
  localparam logic [15:0] PFC_OPCODE       = 16'h0101;
  localparam logic [47:0] PFC_DEST_MAC     = 48'h0180C2000001;
  localparam logic [31:0] CRC32_RESIDUE    = 32'hC704DD7B;

  // CONFIGURATION PACKET
  localparam logic [7:0] CFG_OP_READ      = 8'h00;
  localparam logic [7:0] CFG_OP_WRITE     = 8'h01;
  localparam logic [7:0] CFG_OP_RESPONSE  = 8'h80;
  localparam logic [7:0] CFG_TARGET_TOP   = 8'h04;
  localparam logic [7:0] CFG_STATUS_OK    = 8'h00;
  localparam logic [7:0] CFG_STATUS_ERROR = 8'h01;

  // PARTITION REGISTERS (port_regs)
  localparam logic [7:0] PREG_FC_MAP       = 8'h00;
  localparam logic [7:0] PREG_FCF_MAC_HI   = 8'h04;
  localparam logic [7:0] PREG_FCF_MAC_LO   = 8'h08;
  localparam logic [7:0] PREG_VLAN         = 8'h0C;
  localparam logic [7:0] PREG_PORT_ID      = 8'h10;
  localparam logic [7:0] PREG_TX_CREDIT    = 8'h14;
  localparam logic [7:0] PREG_STATUS       = 8'h18;
  localparam logic [7:0] PREG_RX_FRAMES    = 8'h20;
  localparam logic [7:0] PREG_RX_CRC_ERR   = 8'h24;
  localparam logic [7:0] PREG_RX_LEN_ERR   = 8'h28;
  localparam logic [7:0] PREG_RX_DROPPED   = 8'h2C;
  localparam logic [7:0] PREG_TX_FRAMES    = 8'h30;
  localparam logic [7:0] PREG_TX_FCS_ERR   = 8'h34;

  localparam logic [23:0] FC_MAP_DEFAULT   = 24'h0EFC00;
  localparam logic [3:0]  TX_CREDIT_DEFAULT = 4'd3;

  // TOP REGISTERS (config)
  localparam logic [7:0] TREG_ID           = 8'h00;
  localparam logic [7:0] TREG_MAC_HI       = 8'h04;
  localparam logic [7:0] TREG_MAC_LO       = 8'h08;
  localparam logic [7:0] TREG_XOFF_CELLS   = 8'h0C;
  localparam logic [7:0] TREG_XON_CELLS    = 8'h10;
  localparam logic [7:0] TREG_PAUSE_QUANTA = 8'h14;
  localparam logic [7:0] TREG_SHARED_XOFF  = 8'h18;
  localparam logic [7:0] TREG_PFC_ENABLE   = 8'h1C;
  localparam logic [7:0] TREG_FAB_FRAMES   = 8'h20;
  localparam logic [7:0] TREG_FAB_FCS_ERR  = 8'h24;
  localparam logic [7:0] TREG_FAB_LEN_ERR  = 8'h28;
  localparam logic [7:0] TREG_FAB_DROPPED  = 8'h2C;
  localparam logic [7:0] TREG_PFC_RX       = 8'h30;
  localparam logic [7:0] TREG_PFC_TX       = 8'h34;
  localparam logic [7:0] TREG_ENC_BAD      = 8'h38;
  localparam logic [7:0] TREG_ENC_EXCESS   = 8'h3C;
  localparam logic [7:0] TREG_CFG_REQUESTS = 8'h40;
  localparam logic [7:0] TREG_DEC_DROPPED  = 8'h44;
  localparam logic [7:0] TREG_CFG_DROPPED  = 8'h48;
  localparam logic [7:0] TREG_PAUSE_QUANTUM = 8'h4C;

  localparam logic [31:0] ADAPTER_ID       = 32'hFC0E0002;

endpackage

// ============================================================================
// cck_pkg.sv : widths, verdict codes and register map
// ============================================================================

package cck_pkg;

  // Sizing
  // 81 tracked lines per bank come nearest the planned 20,000 bank cells at
  // the first synthesis. A build at another size sets CCK_BANK_LINES (64 to 128).
`ifdef CCK_BANK_LINES
  localparam int BANK_LINES = `CCK_BANK_LINES;
`else
  localparam int BANK_LINES = 81;
`endif
  localparam int SLICES     = 4;
  localparam int AGENTS     = 8;

  // Field widths
  localparam int AGENT_W   = 3;
  localparam int SEQ_W     = 14;
  localparam int VER_W     = 14;
  localparam int LINE_W    = 34;
  localparam int DATA_W    = 64;
  localparam int TS_W      = 16;
  localparam int INDEX_W   = 7;
  localparam int TAG_W     = 25;
  localparam int ENTRY_W   = SEQ_W + 1;
  localparam int FIELD_W   = SEQ_W + VER_W;
  localparam int ROW_W     = AGENTS * ENTRY_W;
  localparam int DIAG_W    = AGENTS * SEQ_W;
  localparam int CFG_ADDR_W  = 8;
  localparam int CFG_WDATA_W = 48;
  localparam int RECORD_W  = 124;

  // Verdict codes
  localparam logic [3:0] V_NONE      = 4'd0;
  localparam logic [3:0] V_PASS      = 4'd1;
  localparam logic [3:0] V_UNTRACKED = 4'd2;
  localparam logic [3:0] V_CONFIG    = 4'd3;
  localparam logic [3:0] V_CRC       = 4'd4;
  localparam logic [3:0] V_TYPE      = 4'd5;
  localparam logic [3:0] V_ADDRESS   = 4'd6;
  localparam logic [3:0] V_WRITER    = 4'd7;
  localparam logic [3:0] V_SEQUENCE  = 4'd8;
  localparam logic [3:0] V_STALE     = 4'd9;
  localparam logic [3:0] V_UNWRITTEN = 4'd10;

  // Event types
  localparam logic [1:0] T_DATA      = 2'd0;
  localparam logic [1:0] T_CFG_WRITE = 2'd1;
  localparam logic [1:0] T_CFG_READ  = 2'd2;
  localparam logic [1:0] T_RESERVED  = 2'd3;

  // Register map
  localparam logic [7:0] R_CTRL         = 8'h00;
  localparam logic [7:0] R_WINDOW       = 8'h01;
  localparam logic [7:0] R_TRACE_STATUS = 8'h03;
  localparam logic [7:0] R_ERROR_LOW    = 8'h04;
  localparam logic [7:0] R_ERROR_HIGH   = 8'h05;
  localparam logic [7:0] R_TRACE_DATA   = 8'h10;

  function automatic logic is_error(input logic [3:0] verdict);
    return verdict >= V_CRC;
  endfunction

  // Signature CRC: CRC-16/CCITT over word bits 63 to 16, written as one XOR
  // matrix so that each check bit is a balanced tree.
  localparam int CRC_W     = 16;
  localparam int PAYLOAD_W = 48;

  function automatic logic [CRC_W-1:0] crc_step(input logic [CRC_W-1:0] crc,
                                                input logic              bit_in);
    logic feedback;
    feedback = crc[CRC_W-1] ^ bit_in;
    return {crc[CRC_W-2:0], 1'b0} ^ ({CRC_W{feedback}} & 16'h1021);
  endfunction

  function automatic logic [CRC_W-1:0] crc_serial(input logic [CRC_W-1:0]     seed,
                                                  input logic [PAYLOAD_W-1:0] payload);
    logic [CRC_W-1:0] crc;
    crc = seed;
    for (int i = PAYLOAD_W - 1; i >= 0; i--) begin
      crc = crc_step(crc, payload[i]);
    end
    return crc;
  endfunction

  // Row b of the matrix (bits 48b+47:48b) selects the payload bits that
  // feed check bit b.
  function automatic logic [CRC_W*PAYLOAD_W-1:0] crc_matrix();
    logic [CRC_W*PAYLOAD_W-1:0] matrix;
    logic [CRC_W-1:0]           column;
    matrix = '0;
    for (int j = 0; j < PAYLOAD_W; j++) begin
      column = crc_serial('0, PAYLOAD_W'(1) << j);
      for (int b = 0; b < CRC_W; b++) begin
        matrix[b*PAYLOAD_W+j] = column[b];
      end
    end
    return matrix;
  endfunction

  localparam logic [CRC_W*PAYLOAD_W-1:0] CRC_MATRIX = crc_matrix();
  localparam logic [CRC_W-1:0]           CRC_SEED   = crc_serial(16'hFFFF, '0);

  function automatic logic [CRC_W-1:0] signature_crc(input logic [PAYLOAD_W-1:0] payload);
    logic [CRC_W-1:0] crc;
    for (int b = 0; b < CRC_W; b++) begin
      crc[b] = CRC_SEED[b] ^ (^(payload & CRC_MATRIX[b*PAYLOAD_W+:PAYLOAD_W]));
    end
    return crc;
  endfunction

endpackage

// ============================================================================
// four_state_bench.sv : unknown control outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_bench;

  // ==========================================================================
  // Pins
  // ==========================================================================

  localparam real PERIOD = 10.0;

  reg           clk     = 1'b0;
  reg           rst_n   = 1'b0;
  reg           scan_en = 1'b0;
  reg   [7:0]   scan_in = 8'bx;
  wire  [7:0]   scan_out;

  reg   [3:0]   ev_st_valid;
  reg   [7:0]   ev_st_type;
  reg   [11:0]  ev_st_agent;
  reg   [135:0] ev_st_line;
  reg   [255:0] ev_st_data;
  reg   [3:0]   ev_ld_valid;
  reg   [7:0]   ev_ld_type;
  reg   [11:0]  ev_ld_agent;
  reg   [135:0] ev_ld_line;
  reg   [255:0] ev_ld_data;
  reg   [15:0]  ev_timestamp;

  wire  [31:0]  out_verdict;
  wire          out_err_valid;
  wire  [123:0] out_err_record;
  wire          out_cfg_valid;
  wire  [63:0]  out_cfg_data;

  cck_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .ev_st_valid    (ev_st_valid),
    .ev_st_type     (ev_st_type),
    .ev_st_agent    (ev_st_agent),
    .ev_st_line     (ev_st_line),
    .ev_st_data     (ev_st_data),
    .ev_ld_valid    (ev_ld_valid),
    .ev_ld_type     (ev_ld_type),
    .ev_ld_agent    (ev_ld_agent),
    .ev_ld_line     (ev_ld_line),
    .ev_ld_data     (ev_ld_data),
    .ev_timestamp   (ev_timestamp),
    .out_verdict    (out_verdict),
    .out_err_valid  (out_err_valid),
    .out_err_record (out_err_record),
    .out_cfg_valid  (out_cfg_valid),
    .out_cfg_data   (out_cfg_data)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Edge count and checking
  // ==========================================================================

  localparam integer FIRST_RESET  = 1;
  localparam integer RESET_EDGES  = 5;
  localparam integer SECOND_RESET = 46;
  localparam integer MAX_REPORTS  = 10;

  // Reset sampled low at edge r clears every flop at edge r + 2 (design
  // specification, section 12)
  localparam integer CHECK_FROM   = FIRST_RESET + 2;

  integer edge_count   = 0;
  integer failures     = 0;
  integer checked      = 0;
  integer data_unknown = 0;
  integer read_unknown = 0;

  always @(posedge clk) edge_count <= edge_count + 1;

  // Outputs settle just after the edge, so they are read half a period later
  always @(negedge clk) begin
    if (edge_count >= CHECK_FROM) begin
      checked = checked + 1;
      if (^out_verdict === 1'bx)   report("out_verdict",   $sformatf("%h", out_verdict));
      if (^out_err_valid === 1'bx) report("out_err_valid", $sformatf("%b", out_err_valid));
      if (^out_cfg_valid === 1'bx) report("out_cfg_valid", $sformatf("%b", out_cfg_valid));
      if (^scan_out === 1'bx)      report("scan_out",      $sformatf("%b", scan_out));
      if (^{out_err_record, out_cfg_data} === 1'bx) data_unknown = data_unknown + 1;
      if (out_cfg_valid === 1'b1 && ^out_cfg_data === 1'bx) read_unknown = read_unknown + 1;
    end
  end

  task report(input string name, input string value);
    begin
      failures = failures + 1;
      if (failures <= MAX_REPORTS)
        $display("four-state: %0s unknown after edge %0d: %0s", name, edge_count, value);
    end
  endtask

  // ==========================================================================
  // Event words
  // ==========================================================================

  function [15:0] crc16(input [47:0] head);
    integer   bit_index;
    reg [15:0] crc;
    reg        feedback;
    begin
      crc = 16'hFFFF;
      for (bit_index = 47; bit_index >= 0; bit_index = bit_index - 1) begin
        feedback = crc[15] ^ head[bit_index];
        crc      = {crc[14:0], 1'b0};
        if (feedback) crc = crc ^ 16'h1021;
      end
      crc16 = crc;
    end
  endfunction

  function [63:0] word(input [2:0] writer, input [13:0] seq_number, input [33:0] line);
    reg [47:0] head;
    begin
      head = {writer, seq_number, line[30:0]};
      word = {head, crc16(head)};
    end
  endfunction

  function [33:0] line_of(input integer slice, input integer index);
    line_of = index * 4 + slice;
  endfunction

  function [63:0] packet(input [7:0] address, input [47:0] wdata);
    packet = {8'd0, address, wdata};
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Fields of an empty stream are driven unknown, since the design must
  // ignore them
  task clear_streams;
    begin
      ev_st_valid  = 4'd0;
      ev_ld_valid  = 4'd0;
      ev_st_type   = 8'bx;
      ev_st_agent  = 12'bx;
      ev_st_line   = 136'bx;
      ev_st_data   = 256'bx;
      ev_ld_type   = 8'bx;
      ev_ld_agent  = 12'bx;
      ev_ld_line   = 136'bx;
      ev_ld_data   = 256'bx;
    end
  endtask

  task store(input integer slice, input [1:0] kind, input [2:0] agent,
             input [33:0] line, input [63:0] data);
    begin
      ev_st_valid[slice]          = 1'b1;
      ev_st_type[2*slice +: 2]    = kind;
      ev_st_agent[3*slice +: 3]   = agent;
      ev_st_line[34*slice +: 34]  = line;
      ev_st_data[64*slice +: 64]  = data;
    end
  endtask

  task load(input integer slice, input [1:0] kind, input [2:0] agent,
            input [33:0] line, input [63:0] data);
    begin
      ev_ld_valid[slice]          = 1'b1;
      ev_ld_type[2*slice +: 2]    = kind;
      ev_ld_agent[3*slice +: 3]   = agent;
      ev_ld_line[34*slice +: 34]  = line;
      ev_ld_data[64*slice +: 64]  = data;
    end
  endtask

  task config_write(input [7:0] address, input [47:0] wdata);
    store(0, 2'd1, 3'd0, 34'd0, packet(address, wdata));
  endtask

  task config_read(input [7:0] address, input [47:0] wdata);
    store(0, 2'd2, 3'd0, 34'd0, packet(address, wdata));
  endtask

  // Drive the events that edge_count + 1 will sample
  task next_edge;
    begin
      @(negedge clk);
      clear_streams;
      ev_timestamp = edge_count + 1;
    end
  endtask

  // Mostly legal data traffic on a few lines, so that loads meet stores
  integer seed = 7;
  integer sequences [0:7];

  task random_cycle;
    integer slice;
    integer index;
    integer writer;
    begin
      for (slice = 0; slice < 4; slice = slice + 1) begin
        index  = {$random(seed)} % 6;
        writer = {$random(seed)} % 8;
        if ({$random(seed)} % 3 != 0) begin
          sequences[writer] = sequences[writer] + 1;
          store(slice, 2'd0, writer, line_of(slice, index),
                word(writer, sequences[writer], line_of(slice, index)));
        end
        if ({$random(seed)} % 3 != 0)
          load(slice, 2'd0, {$random(seed)} % 8, line_of(slice, index),
               word(writer, {$random(seed)} % 4, line_of(slice, index)));
      end

      // Now and then a bad CRC, a reserved type or a configuration read
      case ({$random(seed)} % 8)
        0: ev_st_data[64 +: 16] = ~ev_st_data[64 +: 16];
        1: load(2, 2'd3, 3'd1, line_of(2, 1), 64'd0);
        2: config_read(8'h10, {38'd0, 2'd1, 8'd0});
        3: config_read(8'h04, 48'd0);
        default: ;
      endcase
    end
  endtask

  integer writer_index;

  initial begin
    for (writer_index = 0; writer_index < 8; writer_index = writer_index + 1)
      sequences[writer_index] = 0;

    // Valid is unknown too until reset is sampled
    clear_streams;
    ev_st_valid  = 4'bx;
    ev_ld_valid  = 4'bx;
    ev_timestamp = 16'bx;

    // Reset sampled low at edges 1 to RESET_EDGES
    while (edge_count < RESET_EDGES) next_edge;
    rst_n = 1'b1;

    // Released at q = RESET_EDGES + 1: events sampled at q and q + 1 are dropped
    store(1, 2'd0, 3'd1, line_of(1, 0), word(3'd1, 14'd1, line_of(1, 0)));
    load(0, 2'd0, 3'd2, line_of(0, 0), word(3'd3, 14'd1, line_of(0, 0)));
    next_edge;
    store(2, 2'd0, 3'd2, line_of(2, 0), word(3'd2, 14'd1, line_of(2, 0)));
    next_edge;

    // First accepted cycle: loads of lines that were never written
    load(0, 2'd0, 3'd2, line_of(0, 0), word(3'd3, 14'd1, line_of(0, 0)));
    load(1, 2'd0, 3'd4, line_of(1, 0), word(3'd1, 14'd1, line_of(1, 0)));
    store(1, 2'd0, 3'd1, line_of(1, 0), word(3'd1, 14'd1, line_of(1, 0)));
    next_edge;

    store(2, 2'd0, 3'd2, line_of(2, 1), word(3'd2, 14'd1, line_of(2, 1)));
    load(1, 2'd0, 3'd5, line_of(1, 0), word(3'd1, 14'd1, line_of(1, 0)));
    next_edge;

    // Registers while the first error is held
    config_read(8'h03, 48'd0);
    next_edge;
    config_read(8'h04, 48'd0);
    next_edge;
    config_read(8'h05, 48'd0);
    next_edge;
    config_read(8'h10, {38'd0, 2'd3, 8'd7});
    next_edge;
    config_write(8'h00, 48'd3);
    next_edge;
    config_read(8'h10, {38'd0, 2'd1, 8'd0});
    next_edge;

    // Random traffic, then a one-cycle reset with events in flight
    while (edge_count < SECOND_RESET - 1) begin
      random_cycle;
      next_edge;
    end
    random_cycle;
    rst_n = 1'b0;
    next_edge;
    rst_n = 1'b1;
    random_cycle;
    next_edge;
    random_cycle;
    next_edge;

    // First accepted cycle after the second reset, then traffic and drain
    load(3, 2'd0, 3'd6, line_of(3, 2), word(3'd6, 14'd9, line_of(3, 2)));
    next_edge;
    while (edge_count < SECOND_RESET + 30) begin
      random_cycle;
      next_edge;
    end
    while (edge_count < SECOND_RESET + 46) next_edge;

    // Once a CRC error has frozen the trace, a read of an entry that was
    // never written returns the RAM's unknown power-up contents. Seeing it
    // shows that unknowns do reach the outputs in this run.
    store(3, 2'd0, 3'd2, line_of(3, 3), word(3'd2, 14'd100, line_of(3, 3)) ^ 64'd1);
    next_edge;
    while (edge_count < SECOND_RESET + 62) next_edge;
    config_read(8'h10, {38'd0, 2'd2, 8'd250});
    next_edge;
    while (edge_count < SECOND_RESET + 80) next_edge;

    $display("four-state: %0d cycles checked from edge %0d, %0d with unknown data bits",
             checked, CHECK_FROM, data_unknown);
    $display("four-state: %0d configuration reads returned unknown data", read_unknown);
    if (checked == 0 || failures != 0) begin
      $display("FOUR-STATE FAIL (%0d unknown control outputs)", failures);
      $fatal(1);
    end
    if (read_unknown == 0) begin
      $display("FOUR-STATE FAIL (no unknown reached the outputs, so the run was not four-state)");
      $fatal(1);
    end
    $display("FOUR-STATE PASS");
    $finish;
  end

endmodule

`timescale 1ns/1ps

module linen_tce_tb;

  // FIXED NUMBERS OF THE TOP
  localparam int SMEM_CREDITS = 16;
  localparam int PORT_CLEAR_EDGES = 3;  // two synchronizer stages, then the port flops clear
  localparam int READY_LIMIT = 64;      // in_ready after the later of reset release and the last smem_empty rise
  localparam int IDLE_COMMIT_LIMIT = 16; // COMMIT acknowledge with ingress empty, clk_reg cycles
  localparam int COMMIT_LIMIT = 400;    // COMMIT acknowledge behind a stalled first beat
  localparam int REG_RESET_LIMIT = 8;   // acknowledge of a request raised as the register reset ends
  localparam logic [13:0] STALL_SHIFT = 14'h1e1; // base step that keeps eight_plane's tiles clear of each other
  localparam real RATED_LIMIT = 2.01;   // cycles per block of the rated stream, two by the plan
  localparam int ZERO_RUN_RESET_DELAY = 20; // core reset this long after the long zero-run blocks are taken
  localparam int SWEEP_TRIALS = 36;     // round pairs of the workload before it runs at full rate

  // BENCH SIZES
  localparam int MAX_BEATS = 16384;
  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_WORDS = 16384;
  localparam int MAX_CONFIG = 512;
  localparam int STALL_LIMIT = 5000;    // clk_core cycles without a tile status while tiles are due
  localparam int QUIET_CYCLES = 100;
  localparam int MESSAGE_LIMIT = 20;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  real  period_ns;
  real  high_ns;

  initial begin
    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk_core = 1'b1;
      #(high_ns) clk_core = 1'b0;
    end
  end

  // Start clk_reg at an odd offset so that its edges drift against clk_core.
  initial begin
    #1.371;
    forever begin
      clk_reg = 1'b1;
      #2.5 clk_reg = 1'b0;
      #2.5;
    end
  end

  // DUT
  logic          rst_core_n = 1'b0;
  logic          rst_reg_n = 1'b0;
  logic          in_valid = 1'b0;
  logic          in_ready;
  logic [255:0]  in_data = '0;
  logic [31:0]   in_meta = '0;
  logic          in_last = 1'b0;
  logic          reg_req = 1'b0;
  logic          reg_ack;
  logic          reg_write = 1'b0;
  logic [7:0]    reg_addr = '0;
  logic [31:0]   reg_wdata = '0;
  logic [31:0]   reg_rdata;
  logic [3:0]    smem_valid;
  logic [3:0]    smem_credit = '0;
  logic [3:0]    smem_empty = '1;
  logic [47:0]   smem_addr;
  logic [31:0]   smem_mask;
  logic [511:0]  smem_data;
  logic          tile_valid;
  logic          tile_ready = 1'b1;
  logic [11:0]   tile_x;
  logic [10:0]   tile_y;
  logic          tile_error;
  logic [519:0]  tex_in = '0;
  logic [519:0]  tex_out;
  logic          scan_en = 1'b0;
  logic          scan_mode = 1'b0;
  logic [38:0]   scan_in = '0;
  logic [38:0]   scan_out;

  linen_tce dut (
    .clk_core    (clk_core),
    .clk_reg     (clk_reg),
    .rst_core_n  (rst_core_n),
    .rst_reg_n   (rst_reg_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_meta     (in_meta),
    .in_last     (in_last),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .smem_valid  (smem_valid),
    .smem_credit (smem_credit),
    .smem_empty  (smem_empty),
    .smem_addr   (smem_addr),
    .smem_mask   (smem_mask),
    .smem_data   (smem_data),
    .tile_valid  (tile_valid),
    .tile_ready  (tile_ready),
    .tile_x      (tile_x),
    .tile_y      (tile_y),
    .tile_error  (tile_error),
    .tex_in      (tex_in),
    .tex_out     (tex_out),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int    seed;
  int    gap_percent;                   // chance of an idle cycle before an ingress beat
  int    drain_percent;                 // chance that a write queue drains a word in a cycle
  int    ready_percent;                 // chance that tile_ready is high in a cycle
  bit    ready_stretches;               // tile_ready low for long stretches
  int    errors;

  // CASE FILE BUFFERS
  logic [291:0] beat_file [MAX_BEATS];
  logic [27:0]  tile_file [MAX_BLOCKS];
  logic [155:0] word_file [MAX_WORDS];
  logic [43:0]  config_file [MAX_CONFIG];

  // STREAM TABLES
  string        stream_name;
  int           beat_total;
  int           block_total;
  int           group_total;
  int           group_start [MAX_CONFIG];      // first block under the group's set
  int           group_first [MAX_CONFIG];      // first config record of the group
  int           group_last [MAX_CONFIG];       // its COMMIT record
  int           block_first_beat [MAX_BLOCKS];
  logic [22:0]  block_tile [MAX_BLOCKS];
  logic         block_error [MAX_BLOCKS];
  logic [2:0]   block_code [MAX_BLOCKS];
  int           block_wait [MAX_BLOCKS];       // last earlier block writing the same positions
  int           block_word_count [MAX_BLOCKS];
  logic [13:0]  block_word_addr [MAX_BLOCKS][10];
  logic [7:0]   block_word_mask [MAX_BLOCKS][10];
  logic [63:0]  block_word_need [MAX_BLOCKS][10]; // writes each position must have seen at the block's status
  int           accepted_cycle [MAX_BLOCKS];

  // MEMORY IMAGE
  byte unsigned expected_writes [16384][8];
  byte unsigned written_count [16384][8];
  int           written_cycle [16384][8];      // core cycle of the last write
  logic [7:0]   expected_mask [16384];
  logic [127:0] expected_data [16384];
  int           last_cover [16384][8];
  logic [127:0] image_before [16384];

  // CORE DOMAIN STATE
  int           core_cycle;
  int           core_reset_edges;
  bit           ready_wait;                    // core reset seen, in_ready not yet high
  logic [3:0]   empty_seen;
  int           release_cycle;
  bit           core_released;                 // the core reset has been released at least once
  int           ready_reference;               // later of reset release and the last smem_empty rise
  logic [3:0]   empty_before;
  bit           source_enable;
  bit           source_busy;
  bit           source_beat_first;
  logic [291:0] source_beat;
  int           source_next;
  int           source_block;
  int           source_limit;
  int           stream_accepted;
  int           stream_retired;
  int           tiles_retired;                 // since the last core reset
  int           error_tiles_retired;
  logic [31:0]  last_error_log;
  int           queue_count [4];
  bit           drain_blocked [4];
  bit           hold_tile;
  bit           ready_held;                    // tile_ready forced low
  logic [23:0]  held_tile;
  int           last_tile_cycle;
  int           words_written;
  logic [519:0] tex_history [4];
  int           ready_stretch_cycle;

  // REGISTER DOMAIN STATE
  logic [56:0]  reg_requests [$];              // write, address, data, acknowledge limit
  logic [56:0]  reg_current;
  bit           reg_busy;
  bit           request_in_reset;              // let one request rise while rst_reg_n is low
  int           reg_cycles;
  int           reg_issued;
  int           reg_finished;
  logic [31:0]  reg_result;
  bit           ack_before;
  int           reg_reset_edges;
  bit           reg_released;                  // the register reset has been released at least once
  bit           reg_power_up;
  int           reg_aborts;
  int           reg_ack_cycle;                 // core cycle of the last reg_ack

  task automatic fail(input string text);
    errors++;
    if (errors <= MESSAGE_LIMIT)
      $display("BENCH FAIL %0t ns core cycle %0d: %s", $realtime, core_cycle, text);
  endtask

  // FORMAT RULES
  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic int popcount16(input logic [15:0] value);
    int count;
    count = 0;
    for (int i = 0; i < 16; i++)
      count += int'(value[i]);
    return count;
  endfunction

  // The bench finds each block's error code itself, since the error log reports it.
  function automatic logic [2:0] format_code(input logic [31:0] meta, input int beats, input logic [1023:0] payload);
    int length;
    int bits;
    int position;
    int values;
    int count;

    length = int'(meta[8:2]);
    bits = (length + 1) * 8;
    if (beats != length / 32 + 1)
      return 3'd1;
    case (meta[1:0])
      2'd0: return length == 127 ? 3'd0 : 3'd6;
      2'd1: return length == 1 ? 3'd0 : 3'd6;
      2'd2: begin
        if (popcount16(payload[15:0]) == 16 || length != 1 + 8 * popcount16(payload[15:0]))
          return 3'd2;
        return 3'd0;
      end
      default: begin
        position = 0;
        values = 0;
        while (values < 64) begin
          if (position + 1 > bits)
            return 3'd5;
          if (!payload[position]) begin
            if (position + 17 > bits)
              return 3'd5;
            position += 17;
            values += 1;
          end
          else begin
            if (position + 2 > bits)
              return 3'd5;
            if (payload[position + 1])
              return 3'd3;
            if (position + 6 > bits)
              return 3'd5;
            count = int'(payload[position + 2 +: 4]) + 1;
            if (values + count > 64)
              return 3'd4;
            position += 6;
            values += count;
          end
        end
        return 3'd0;
      end
    endcase
  endfunction

  // CASE LOADING
  task automatic read_case_file(input string name, input string kind);
    string path;
    path = {"tests/cases/", name, kind};
    if (!file_exists(path)) begin
      fail({"missing case file ", path});
      return;
    end
    case (kind)
      ".in.hex": $readmemh(path, beat_file);
      ".tiles.hex": $readmemh(path, tile_file);
      ".mem.hex": $readmemh(path, word_file);
      default: $readmemh(path, config_file);
    endcase
  endtask

  // Load a case as the current stream. With default_set the blocks are placed by the reset values of the
  // registers, and the memory image moves down by shift words (a case of one line and pitch 0x100 then matches).
  task automatic load_stream(input string name, input bit default_set, input logic [13:0] shift);
    int block;
    int block_beats;
    int group;
    int count;
    int offset;
    int values;
    int line_words;
    int mismatches;
    logic [31:0] meta;
    logic [1023:0] payload;
    logic [13:0] address;
    logic [13:0] addr0;
    logic [13:0] addr1;
    logic [31:0] control;
    logic [31:0] base;
    logic [31:0] pitch;
    logic [63:0] need;

    stream_name = name;
    for (int i = 0; i < MAX_BEATS; i++)
      beat_file[i] = {4'hf, 288'd0};
    for (int i = 0; i < MAX_BLOCKS; i++)
      tile_file[i] = {4'hf, 24'd0};
    for (int i = 0; i < MAX_WORDS; i++)
      word_file[i] = {4'hf, 152'd0};
    for (int i = 0; i < MAX_CONFIG; i++)
      config_file[i] = {4'hf, 40'd0};
    read_case_file(name, ".in.hex");
    read_case_file(name, ".tiles.hex");
    read_case_file(name, ".mem.hex");
    if (default_set) begin
      config_file[0] = {4'h0, 8'h00, 32'h2};
      config_file[1] = {4'h0, 8'h04, 32'h0};
      config_file[2] = {4'h0, 8'h08, 32'h100};
      config_file[3] = {4'h0, 8'h0c, 32'h0};
    end
    else
      read_case_file(name, ".cfg.hex");

    // register sets
    group_total = 0;
    for (int i = 0; i < MAX_CONFIG && config_file[i][43:40] != 4'hf; i++)
      if (config_file[i][39:32] == 8'h0c) begin
        group_first[group_total] = group_total == 0 ? 0 : group_last[group_total - 1] + 1;
        group_last[group_total] = i;
        group_start[group_total] = int'(config_file[i][31:0]);
        group_total++;
      end
    if (group_total == 0 || group_start[0] != 0)
      fail($sformatf("case %s does not commit a set before its first block", name));

    // blocks and their error codes
    block = 0;
    block_beats = 0;
    payload = '0;
    meta = '0;
    beat_total = 0;
    while (beat_total < MAX_BEATS && beat_file[beat_total][291:288] != 4'hf) begin
      if (block_beats == 0) begin
        meta = beat_file[beat_total][287:256];
        block_first_beat[block] = beat_total;
      end
      if (block_beats < 4)
        payload[256 * block_beats +: 256] = beat_file[beat_total][255:0];
      block_beats++;
      if (beat_file[beat_total][291:288] == 4'h1) begin
        block_code[block] = format_code(meta, block_beats, payload);
        block++;
        block_beats = 0;
        payload = '0;
      end
      beat_total++;
    end
    block_total = block;
    block_first_beat[block_total] = beat_total;

    // tiles
    count = 0;
    while (count < MAX_BLOCKS && tile_file[count][27:24] != 4'hf) begin
      if (count < block_total) begin
        block_tile[count] = tile_file[count][22:0];
        block_error[count] = tile_file[count][24];
        if ((block_code[count] != 3'd0) != tile_file[count][24])
          fail($sformatf("case %s block %0d: error flag %0d in the case, code %0d by the format rules", name, count,
                         tile_file[count][24], block_code[count]));
      end
      count++;
    end
    if (count != block_total)
      fail($sformatf("case %s has %0d blocks but %0d tiles", name, block_total, count));

    // positions of every block under the set in force when it is sent
    for (int a = 0; a < 16384; a++)
      for (int j = 0; j < 8; j++) begin
        expected_writes[a][j] = 8'd0;
        written_count[a][j] = 8'd0;
        written_cycle[a][j] = -1;
        last_cover[a][j] = -1;
      end
    control = 32'h2;
    base = 32'h0;
    pitch = 32'h100;
    group = 0;
    for (int k = 0; k < block_total; k++) begin
      while (group < group_total && group_start[group] <= k) begin
        for (int i = group_first[group]; i < group_last[group]; i++)
          case (config_file[i][39:32])
            8'h00: control = config_file[i][31:0];
            8'h04: base = config_file[i][31:0];
            8'h08: pitch = config_file[i][31:0];
            default: ;
          endcase
        group++;
      end
      addr0 = 14'(base) + 14'(32'(block_tile[k][22:12]) * pitch) + 14'(block_tile[k][11:3]);
      addr1 = addr0 + 14'(pitch);
      offset = int'(block_tile[k][2:0]);
      values = control[0] ? 32 : 64;
      line_words = (values + offset + 7) / 8;
      count = 0;
      block_wait[k] = -1;
      for (int line = 0; line <= int'(control[0]); line++)
        for (int w = 0; w < line_words; w++) begin
          address = (line == 0 ? addr0 : addr1) + 14'(w);
          block_word_addr[k][count] = address;
          block_word_mask[k][count] = '0;
          need = '0;
          for (int j = 0; j < 8; j++)
            if (8 * w - offset + j >= 0 && 8 * w - offset + j < values) begin
              block_word_mask[k][count][j] = 1'b1;
              if (!block_error[k]) begin
                need[8 * j +: 8] = expected_writes[address][j] + 8'd1;
                if (last_cover[address][j] > block_wait[k])
                  block_wait[k] = last_cover[address][j];
                last_cover[address][j] = k;
                expected_writes[address][j]++;
              end
            end
          block_word_need[k][count] = need;
          count++;
        end
      block_word_count[k] = block_error[k] ? 0 : count;
    end

    // final image
    for (int a = 0; a < 16384; a++) begin
      expected_mask[a] = '0;
      expected_data[a] = '0;
    end
    for (int i = 0; i < MAX_WORDS && word_file[i][155:152] != 4'hf; i++) begin
      address = word_file[i][149:136] - shift;
      expected_mask[address] = word_file[i][135:128];
      expected_data[address] = word_file[i][127:0];
    end
    mismatches = 0;
    for (int a = 0; a < 16384; a++)
      for (int j = 0; j < 8; j++)
        if ((expected_writes[a][j] != 8'd0) != expected_mask[a][j]) begin
          mismatches++;
          if (mismatches <= 3)
            fail($sformatf("case %s: word %h position %0d is %0s in the image but %0d blocks write it", name, a, j,
                           expected_mask[a][j] ? "set" : "clear", expected_writes[a][j]));
        end
    $display("case %s: %0d beats, %0d blocks, %0d register sets", name, beat_total, block_total, group_total);
  endtask

  task automatic restart_stream;
    source_busy = 1'b0;
    source_beat_first = 1'b0;
    source_next = 0;
    source_block = 0;
    source_limit = group_total > 1 ? group_start[1] : block_total;
    stream_accepted = 0;
    stream_retired = 0;
    for (int a = 0; a < 16384; a++)
      for (int j = 0; j < 8; j++) begin
        written_count[a][j] = 8'd0;
        written_cycle[a][j] = -1;
      end
  endtask

  // Place blocks first and later delta words on, as a larger BASE does. No moved position may meet another tile.
  task automatic move_blocks(input int first, input logic [13:0] delta);
    logic [13:0] address;
    image_before = expected_data;
    for (int k = first; k < block_total; k++)
      for (int w = 0; w < block_word_count[k]; w++)
        for (int j = 0; j < 8; j++)
          if (block_word_mask[k][w][j])
            expected_writes[block_word_addr[k][w]][j]--;

    for (int k = first; k < block_total; k++)
      for (int w = 0; w < block_word_count[k]; w++) begin
        address = block_word_addr[k][w] + delta;
        for (int j = 0; j < 8; j++)
          if (block_word_mask[k][w][j]) begin
            if (expected_writes[address][j] != 8'd0)
              fail($sformatf("block %0d moved onto word %h position %0d of another tile", k, address, j));
            expected_writes[address][j]++;
            expected_data[address][16 * j +: 16] = image_before[block_word_addr[k][w]][16 * j +: 16];
          end
        block_word_addr[k][w] = address;
      end
  endtask

  // REGISTER PORT
  // Requests queue up for a clocked driver, so that the port is sampled before each clk_reg edge.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data, output logic [31:0] read_data,
                            input int ack_limit);
    int ticket;
    ticket = reg_issued;
    reg_issued++;
    reg_requests.push_back({write, address, data, 16'(ack_limit)});
    while (reg_finished <= ticket)
      @(negedge clk_reg);
    read_data = reg_result;
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused, address == 8'h0c ? COMMIT_LIMIT : 3);
  endtask

  task automatic reg_check(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    reg_access(1'b0, address, '0, data, 3);
    if (data !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, data, expected));
  endtask

  // A snapshot may lag, so the register is read until it shows the value.
  task automatic reg_poll(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] data;
    int tries;
    tries = 0;
    do begin
      reg_access(1'b0, address, '0, data, 3);
      tries++;
    end while (data !== expected && tries < 50);
    if (data !== expected)
      fail($sformatf("register %h reads %h after %0d reads, expected %h", address, data, tries, expected));
  endtask

  // The first set of a stream is committed with ingress empty, so its acknowledge has the short limit.
  task automatic write_group(input int group, input bit with_commit);
    logic [31:0] unused;
    for (int i = group_first[group]; i < group_last[group]; i++)
      reg_write_word(config_file[i][39:32], config_file[i][31:0]);
    if (with_commit)
      reg_access(1'b1, 8'h0c, config_file[group_last[group]][31:0], unused, IDLE_COMMIT_LIMIT + 1);
  endtask

  // An acknowledge comes one or two cycles after its request rises, for exactly one cycle.
  // At power-up reg_ack may hold any value until the register reset reaches it, at the fourth
  // edge (Interface, Resets at the ports); the gate-level run starts its flops at random.
  always @(posedge clk_reg) begin
    reg_reset_edges = rst_reg_n ? 0 : reg_reset_edges + 1;
    if (rst_reg_n)
      reg_released = 1'b1;
    reg_power_up = !reg_released && reg_reset_edges <= PORT_CLEAR_EDGES;
    if (reg_ack && !reg_req && !reg_power_up)
      fail("reg_ack without reg_req");
    if (reg_ack && ack_before && !reg_power_up)
      fail("reg_ack high for two cycles");
    ack_before = reg_ack;

    if (reg_busy) begin
      reg_cycles++;
      if (reg_ack) begin
        if (reg_cycles < 2)
          fail($sformatf("reg_ack for %h in the cycle of its request", reg_current[55:48]));
        reg_result = reg_rdata;
        reg_ack_cycle = core_cycle;
        reg_busy = 1'b0;
        reg_finished++;
      end
      // A register reset aborts the access, so the request drops once reg_ack is sure to be low.
      else if (reg_reset_edges > PORT_CLEAR_EDGES) begin
        reg_result = '0;
        reg_aborts++;
        reg_busy = 1'b0;
        reg_finished++;
      end
      else if (reg_cycles >= int'(reg_current[15:0])) begin
        fail($sformatf("no reg_ack for %h within %0d clk_reg cycles", reg_current[55:48], reg_current[15:0]));
        reg_result = '0;
        reg_busy = 1'b0;
        reg_finished++;
      end
    end

    reg_req <= 1'b0;
    if (!reg_busy && reg_requests.size() > 0 && (rst_reg_n || request_in_reset)) begin
      reg_current = reg_requests.pop_front();
      reg_busy = 1'b1;
      reg_cycles = 0;
      reg_req <= 1'b1;
      reg_write <= reg_current[56];
      reg_addr <= reg_current[55:48];
      reg_wdata <= reg_current[56] ? reg_current[47:16] : $urandom;
    end
    else if (reg_busy)
      reg_req <= 1'b1;
  end

  // CORE DOMAIN MONITOR
  task automatic check_word(input logic [13:0] address, input logic [7:0] mask, input logic [127:0] data, input int group);
    words_written++;
    if (mask == 8'd0)
      fail($sformatf("word at %h on group %0d with an empty mask", address, group));
    for (int j = 0; j < 8; j++) begin
      if (!mask[j] && data[16 * j +: 16] != 16'd0)
        fail($sformatf("word at %h carries a nonzero value at unmasked position %0d", address, j));
      if (mask[j]) begin
        if (expected_writes[address][j] == 8'd0)
          fail($sformatf("word at %h mask %h writes position %0d outside every expected tile", address, mask, j));
        else if (written_count[address][j] >= expected_writes[address][j])
          fail($sformatf("word at %h position %0d written more often than its blocks write it", address, j));
        else begin
          written_count[address][j]++;
          written_cycle[address][j] = core_cycle;
          if (written_count[address][j] == expected_writes[address][j]
              && data[16 * j +: 16] != expected_data[address][16 * j +: 16])
            fail($sformatf("word at %h position %0d holds %h, expected %h", address, j, data[16 * j +: 16],
                           expected_data[address][16 * j +: 16]));
        end
      end
    end
  endtask

  task automatic check_tile;
    int k;
    logic [63:0] need;
    logic [13:0] address;
    bit same_cycle;

    k = stream_retired;
    if (k >= block_total || k >= stream_accepted) begin
      fail($sformatf("tile status x %0d y %0d error %0d with no accepted block due", tile_x, tile_y, tile_error));
      return;
    end
    if ({tile_error, tile_y, tile_x} != {block_error[k], block_tile[k]})
      fail($sformatf("tile status %0d: x %0d y %0d error %0d, expected x %0d y %0d error %0d", k, tile_x, tile_y,
                     tile_error, block_tile[k][11:0], block_tile[k][22:12], block_error[k]));
    // A position takes at most one word a cycle, so a count above the need was reached earlier.
    same_cycle = 1'b0;
    for (int w = 0; w < block_word_count[k]; w++) begin
      address = block_word_addr[k][w];
      need = block_word_need[k][w];
      for (int j = 0; j < 8; j++)
        if (written_count[address][j] < need[8 * j +: 8])
          fail($sformatf("tile status %0d before its word at %h position %0d was written", k, address, j));
        else if (written_count[address][j] == need[8 * j +: 8] && written_cycle[address][j] == core_cycle
                 && !same_cycle) begin
          fail($sformatf("tile status %0d came in the same core cycle %0d as its last word at %h position %0d", k,
                         core_cycle, address, j));
          same_cycle = 1'b1;
        end
    end
    if (tile_error) begin
      error_tiles_retired++;
      last_error_log = {1'b1, 4'd0, block_code[k], 1'b0, tile_y, tile_x};
    end
    tiles_retired++;
    stream_retired++;
    last_tile_cycle = core_cycle;
  endtask

  task automatic core_monitor;
    bit quiet;
    bit power_up;

    if (rst_core_n)
      core_released = 1'b1;
    if (!rst_core_n) begin
      core_reset_edges++;
      if (core_reset_edges == 1) begin
        ready_wait = 1'b1;
        empty_seen = '0;
      end
    end
    else
      core_reset_edges = 0;

    // ports in reset
    if (rst_core_n && ready_wait) begin
      empty_seen |= smem_empty;
      if ((smem_empty & ~empty_before) != 4'd0 || ready_reference < release_cycle)
        ready_reference = core_cycle > release_cycle ? core_cycle : release_cycle;
      if (in_ready) begin
        if (empty_seen != 4'hf)
          fail($sformatf("in_ready rose before smem_empty was high on every group (seen %b)", empty_seen));
        if (core_cycle - ready_reference > READY_LIMIT + 1)
          fail($sformatf("in_ready rose %0d cycles after reset release and empty queues", core_cycle - ready_reference));
        if (source_enable && source_next < beat_total && !in_valid)
          fail("no beat presented in the first cycle of in_ready");
        $display("in_ready high %0d cycles after core reset release", core_cycle - release_cycle);
        ready_wait = 1'b0;
      end
    end
    empty_before = smem_empty;
    quiet = !rst_core_n && core_reset_edges > PORT_CLEAR_EDGES || rst_core_n && ready_wait;
    if (quiet && (in_ready || smem_valid != 4'd0 || tile_valid))
      fail($sformatf("port valid in reset: in_ready %b smem_valid %b tile_valid %b", in_ready, smem_valid, tile_valid));

    // ingress
    if (in_valid && in_ready) begin
      if (!source_busy)
        fail("in_ready took a beat the bench did not present");
      else if (source_beat_first) begin
        accepted_cycle[stream_accepted] = core_cycle;
        stream_accepted++;
      end
      source_busy = 1'b0;
    end

    // shared memory
    // At power-up the port flops may hold any value until the reset reaches them: the ports are
    // low from the fourth edge (Interface, Resets at the ports), and transfers at earlier edges
    // belong to no block. The gate-level run starts its flops at random.
    power_up = !core_released && core_reset_edges <= PORT_CLEAR_EDGES;
    for (int g = 0; g < 4; g++)
      if (smem_valid[g] && !power_up) begin
        if (queue_count[g] >= SMEM_CREDITS)
          fail($sformatf("word on group %0d with its write queue full", g));
        queue_count[g]++;
        check_word({smem_addr[12 * g +: 12], 2'(g)}, smem_mask[8 * g +: 8], smem_data[128 * g +: 128], g);
      end

    // tile status
    if (hold_tile && rst_core_n && !quiet && (!tile_valid || {tile_error, tile_y, tile_x} != held_tile))
      fail("tile status changed while tile_ready was low");
    hold_tile = rst_core_n && !quiet && tile_valid && !tile_ready;
    held_tile = {tile_error, tile_y, tile_x};
    if (tile_valid && tile_ready && !power_up)
      check_tile();

    // pass-through
    if (core_cycle >= 3 && tex_out !== tex_history[(core_cycle - 3) % 4])
      fail("tex_out differs from tex_in two cycles earlier");
  endtask

  // CORE DOMAIN DRIVER
  task automatic core_drive;
    logic [519:0] texture;
    bit first;
    bit credit;
    bit ready;

    // ingress
    // A first beat past the limit is withdrawn. The sender may drop in_valid while in_ready is low.
    if (source_busy && source_beat_first && stream_accepted >= source_limit) begin
      source_busy = 1'b0;
      source_next--;
      if (source_beat[291:288] == 4'h1)
        source_block--;
    end
    if (!source_busy && source_enable && source_next < beat_total) begin
      first = source_next == block_first_beat[source_block];
      if ((!first || source_block < source_limit && block_wait[source_block] < stream_retired)
          && ($urandom % 100) >= gap_percent) begin
        source_beat = beat_file[source_next];
        source_beat_first = first;
        source_busy = 1'b1;
        source_next++;
        if (source_beat[291:288] == 4'h1)
          source_block++;
      end
    end
    in_valid <= source_busy;
    in_last <= source_busy && source_beat[291:288] == 4'h1;
    in_meta <= source_busy ? source_beat[287:256] : $urandom;
    in_data <= source_beat[255:0];

    // shared memory
    for (int g = 0; g < 4; g++) begin
      credit = 1'b0;
      if (queue_count[g] > 0 && !drain_blocked[g] && ($urandom % 100) < drain_percent) begin
        queue_count[g]--;
        credit = 1'b1;
      end
      smem_credit[g] <= credit;
      smem_empty[g] <= queue_count[g] == 0;
    end

    // tile status
    if (ready_stretches) begin
      ready_stretch_cycle = (ready_stretch_cycle + 1) % 700;
      ready = ready_stretch_cycle >= 600;
    end
    else
      ready = ($urandom % 100) < ready_percent;
    tile_ready <= ready && !ready_held;

    // pass-through
    for (int i = 0; i < 17; i++)
      texture[32 * i +: 32] = $urandom;
    tex_in <= texture;
    tex_history[core_cycle % 4] = texture;
  endtask

  always @(posedge clk_core) begin
    core_monitor();
    core_drive();
    core_cycle++;
  end

  // SEQUENCE HELPERS
  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Commit the first set and let the stream go. Later sets are written while the stream runs and
  // committed right behind the last beat before their first block.
  task automatic start_stream(input string name, input bit default_set, input logic [13:0] shift, input bit write_first);
    @(negedge clk_core);
    source_enable = 1'b0;
    load_stream(name, default_set, shift);
    restart_stream();
    if (write_first)
      write_group(0, 1'b1);
    @(negedge clk_core);
    source_enable = 1'b1;
  endtask

  task automatic commit_groups;
    int start;
    for (int n = 1; n < group_total; n++) begin
      write_group(n, 1'b0);
      start = core_cycle;
      while ((source_busy || source_block < group_start[n]) && core_cycle < start + STALL_LIMIT)
        @(posedge clk_reg);
      reg_write_word(8'h0c, config_file[group_last[n]][31:0]);
      @(negedge clk_core);
      source_limit = n + 1 < group_total ? group_start[n + 1] : block_total;
    end
  endtask

  // Wait for every beat and tile status and for the write queues to drain, then check the image.
  task automatic finish_stream;
    int start;
    int missing;
    last_tile_cycle = core_cycle;
    while (source_next < beat_total || source_busy || stream_retired < block_total) begin
      @(negedge clk_core);
      if (core_cycle > last_tile_cycle + STALL_LIMIT) begin
        fail($sformatf("watchdog in %s: %0d of %0d beats sent, %0d of %0d blocks accepted, %0d tiles", stream_name,
                       source_next, beat_total, stream_accepted, block_total, stream_retired));
        return;
      end
    end
    core_cycles(QUIET_CYCLES);
    for (int g = 0; g < 4; g++)
      if (drain_blocked[g])
        fail($sformatf("group %0d still blocked at the end of %s", g, stream_name));
    start = core_cycle;
    while (queue_count[0] + queue_count[1] + queue_count[2] + queue_count[3] > 0 && core_cycle < start + STALL_LIMIT)
      @(negedge clk_core);
    missing = 0;
    for (int a = 0; a < 16384; a++)
      for (int j = 0; j < 8; j++)
        if (written_count[a][j] != expected_writes[a][j]) begin
          missing++;
          if (missing <= 5)
            fail($sformatf("%s: word %h position %0d written %0d times, expected %0d", stream_name, a, j,
                           written_count[a][j], expected_writes[a][j]));
        end
    $display("%s: done at core cycle %0d, %0d words written in all", stream_name, core_cycle, words_written);
  endtask

  task automatic print_rate(input string figure, input int from, input int to);
    if (to >= stream_accepted || to <= from) begin
      fail($sformatf("too few blocks for %s", figure));
      return;
    end
    $display("FIGURE %s %0.3f", figure, real'(accepted_cycle[to] - accepted_cycle[from]) / real'(to - from));
  endtask

  task automatic check_rate(input int from, input int to, input real limit);
    real rate;
    if (to >= stream_accepted || to <= from) begin
      fail($sformatf("too few blocks of %s for its rate", stream_name));
      return;
    end
    rate = real'(accepted_cycle[to] - accepted_cycle[from]) / real'(to - from);
    if (rate > limit)
      fail($sformatf("%s runs at %0.3f cycles per block, the limit is %0.2f", stream_name, rate, limit));
  endtask

  task automatic run_stream(input string name, input string figure);
    int count;
    start_stream(name, 1'b0, '0, 1'b1);
    commit_groups();
    finish_stream();

    // first register set only, well inside it
    count = group_total > 1 ? group_start[1] : block_total;
    if (figure != "")
      print_rate(figure, count / 4, count - 1 - count / 20);
  endtask

  task automatic assert_core_reset(input int cycles);
    @(posedge clk_core);
    #(period_ns * 0.37);
    rst_core_n = 1'b0;
    repeat (cycles) @(posedge clk_core);
    #(period_ns * 0.61);
    rst_core_n = 1'b1;
    release_cycle = core_cycle;
  endtask

  task automatic wait_ready(input int limit);
    int start;
    start = core_cycle;
    while (ready_wait && core_cycle < start + limit)
      @(negedge clk_core);
    if (ready_wait)
      fail($sformatf("in_ready still low %0d cycles after core reset release", core_cycle - start));
  endtask

  task automatic wait_retired(input int count);
    int start;
    start = core_cycle;
    while (stream_retired < count && core_cycle < start + STALL_LIMIT)
      @(negedge clk_core);
    if (stream_retired < count)
      fail($sformatf("watchdog in %s: %0d tiles, waiting for %0d", stream_name, stream_retired, count));
  endtask

  task automatic wait_accepted(input int count);
    int start;
    start = core_cycle;
    while (stream_accepted < count && core_cycle < start + STALL_LIMIT)
      @(negedge clk_core);
    if (stream_accepted < count)
      fail($sformatf("watchdog: %0d blocks accepted, waiting for %0d", stream_accepted, count));
  endtask

  task automatic quiet_core_reset;
    assert_core_reset(20);
    tiles_retired = 0;
    error_tiles_retired = 0;
    last_error_log = '0;
    wait_ready(READY_LIMIT + 40);
  endtask

  // TESTS
  task automatic test_credits;
    start_stream("workload", 1'b0, '0, 1'b1);
    core_cycles(300);
    drain_blocked[1] = 1'b1;
    core_cycles(500);
    drain_blocked[1] = 1'b0;
    for (int g = 0; g < 4; g++) begin
      core_cycles(60);
      drain_blocked[g] = 1'b1;
      core_cycles(200);
      drain_blocked[g] = 1'b0;
    end
    finish_stream();
  endtask

  task automatic test_errors;
    run_stream("errors", "");
    reg_poll(8'h10, 32'(tiles_retired));
    reg_poll(8'h14, 32'(error_tiles_retired));
    reg_poll(8'h18, last_error_log);

    // working copies, unused and read-only addresses
    reg_write_word(8'h00, 32'hffff_fffd);
    reg_check(8'h00, 32'h1);
    reg_write_word(8'h04, 32'hffff_ffff);
    reg_check(8'h04, 32'h3fff);
    reg_write_word(8'h08, 32'h0001_4321);
    reg_check(8'h08, 32'h0000_0321);
    reg_write_word(8'h1c, 32'hffff_ffff);
    reg_check(8'h1c, 32'd0);
    reg_check(8'h0c, 32'd0);
    reg_write_word(8'h14, 32'h1234_5678);
    reg_poll(8'h14, 32'(error_tiles_retired));
  endtask

  // The first beat held in ingress keeps the old set, and every block after the acknowledge takes the new BASE.
  task automatic test_commit_stall;
    int start;
    int stalled;
    int waiting;
    logic [31:0] unused;

    ready_held = 1'b1;
    start_stream("eight_plane", 1'b0, '0, 1'b1);
    reg_write_word(8'h04, 32'h321 + 32'(STALL_SHIFT));

    // scoreboard full, ingress stalled
    start = core_cycle;
    stalled = 0;
    while (stalled < 64 && core_cycle < start + STALL_LIMIT) begin
      @(negedge clk_core);
      stalled = in_valid && !in_ready ? stalled + 1 : 0;
    end
    waiting = stream_accepted;
    $display("ingress stalled with %0d blocks accepted, %0d beats taken", waiting, source_next - int'(source_busy));
    if (stalled < 64 || stream_retired != 0)
      fail("ingress did not stall behind the held tile status");
    source_limit = waiting;
    move_blocks(waiting, STALL_SHIFT);

    fork
      reg_access(1'b1, 8'h0c, '0, unused, IDLE_COMMIT_LIMIT + 1);
      begin
        repeat (IDLE_COMMIT_LIMIT + 2)
          @(posedge clk_reg);
        if (stream_accepted != waiting || in_ready)
          fail("ingress moved while the tile status was held");
        ready_held = 1'b0;
      end
    join
    @(negedge clk_core);
    source_limit = block_total;
    finish_stream();
  endtask

  task automatic test_reset_core;
    start_stream("mixed", 1'b0, '0, 1'b1);
    wait_accepted(block_total / 3);

    // hold one group's queue across the reset
    drain_blocked[2] = 1'b1;
    core_cycles(12);
    if (queue_count[2] == 0)
      fail("the held write queue is empty at the core reset");
    fork
      assert_core_reset(30);
      begin
        while (core_reset_edges < PORT_CLEAR_EDGES)
          @(negedge clk_core);

        // the whole stream again, presented from the first cycle the ports are clear
        restart_stream();
        tiles_retired = 0;
        error_tiles_retired = 0;
      end
    join
    core_cycles(150);
    if (!ready_wait)
      fail("in_ready rose while a write queue held words from before the reset");
    drain_blocked[2] = 1'b0;
    wait_ready(READY_LIMIT + 40);
    finish_stream();
    reg_poll(8'h10, 32'(tiles_retired));

    // raw core reset in scan mode
    if (!in_ready)
      fail("in_ready low before the scan-mode core reset");
    scan_mode = 1'b1;
    fork
      assert_core_reset(20);
      begin
        while (core_reset_edges < 1)
          @(negedge clk_core);
        if (in_ready)
          fail("in_ready high after the first edge of a raw core reset in scan mode");
      end
    join
    core_cycles(4);
    scan_mode = 1'b0;
    wait_ready(READY_LIMIT + 40);

    // registers and COMMIT during a core reset
    load_stream("eight_plane", 1'b0, '0);
    fork
      assert_core_reset(300);
      begin
        while (core_reset_edges < 1)
          @(negedge clk_core);
        reg_check(8'h04, 32'h800);
        write_group(0, 1'b0);
        reg_check(8'h00, 32'h1);
        reg_check(8'h04, 32'h321);
        if (rst_core_n)
          fail("the register accesses outlasted the core reset");
        reg_write_word(8'h0c, 32'h0);
      end
    join
    if (reg_ack_cycle <= release_cycle)
      fail($sformatf("COMMIT acknowledged in core cycle %0d, before the core reset ended in %0d", reg_ack_cycle,
                     release_cycle));
    tiles_retired = 0;
    error_tiles_retired = 0;
    last_error_log = '0;
    wait_ready(READY_LIMIT + 40);
    start_stream("eight_plane", 1'b0, '0, 1'b0);
    finish_stream();
    reg_poll(8'h10, 32'(tiles_retired));
  endtask

  // Each register set of slices is one group of blocks, sent to an idle engine so that the
  // round robin gives every slice the same sequence. A group that retires an error is
  // followed by a read of the error log, which carries the code.
  task automatic test_slices;
    int errors_before;

    // core reset while every slice decodes a long zero-run block
    start_stream("slices", 1'b0, '0, 1'b1);
    wait_accepted(group_start[1]);
    core_cycles(ZERO_RUN_RESET_DELAY);
    fork
      assert_core_reset(20);
      begin
        while (core_reset_edges < PORT_CLEAR_EDGES)
          @(negedge clk_core);
        restart_stream();
        tiles_retired = 0;
        error_tiles_retired = 0;
        last_error_log = '0;
      end
    join
    wait_ready(READY_LIMIT + 40);

    // groups from an idle engine
    for (int n = 0; n < group_total && errors == 0; n++) begin
      wait_retired(group_start[n]);
      if (n > 0)
        write_group(n, 1'b1);
      errors_before = error_tiles_retired;
      source_limit = n + 1 < group_total ? group_start[n + 1] : block_total;
      wait_retired(source_limit);
      if (error_tiles_retired != errors_before)
        reg_poll(8'h18, last_error_log);
    end
    if (errors != 0)
      return;
    finish_stream();
    reg_poll(8'h10, 32'(tiles_retired));
    reg_poll(8'h14, 32'(error_tiles_retired));

    // Pairs of rounds from an idle engine, with a gap that grows by one cycle, so that a block
    // start meets a slot release of the same slice. The rest of the stream must still run at
    // the rated rate.
    start_stream("workload", 1'b0, '0, 1'b1);
    for (int trial = 0; trial < SWEEP_TRIALS && errors == 0; trial++) begin
      source_limit = 16 * trial + 8;
      wait_accepted(source_limit);
      core_cycles(trial);
      source_limit += 8;
      wait_retired(source_limit);
    end
    source_limit = block_total;
    finish_stream();
    check_rate(16 * SWEEP_TRIALS + 64, block_total - 1 - block_total / 20, RATED_LIMIT);
  endtask

  // Writes raised in the first three clk_reg cycles after the register reset ends
  // (Interface, Where requests meet: register access after a register reset). The request
  // rises after edge `offset`, counting the first rising edge after rst_reg_n rises as edge 1,
  // and must be acknowledged no later than edge 8 or two cycles after the request, whichever is
  // later, and then read back. The reset spans `length` rising edges.
  task automatic reset_register_writes;
    int lengths [4] = '{2, 3, 5, 8};
    logic [7:0] addresses [3] = '{8'h00, 8'h04, 8'h08};
    logic [31:0] values [3] = '{32'h1, 32'h1234, 32'h240};
    logic [31:0] data;
    int aborts;
    int limit;
    foreach (lengths[l])
      for (int offset = 1; offset <= 3; offset++)
        foreach (addresses[a]) begin
          aborts = reg_aborts;
          @(negedge clk_reg);
          rst_reg_n = 1'b0;
          repeat (lengths[l]) @(posedge clk_reg);
          @(negedge clk_reg);
          rst_reg_n = 1'b1;
          repeat (offset - 1) @(posedge clk_reg);
          #1.1;
          limit = 8 - offset < 2 ? 2 : 8 - offset;
          reg_access(1'b1, addresses[a], values[a], data, limit);
          if (reg_aborts != aborts)
            fail($sformatf("write of %h after a register reset of %0d edges was aborted", addresses[a], lengths[l]));
          reg_access(1'b0, addresses[a], '0, data, 3);
          if (data !== values[a])
            fail($sformatf("%h reads %h after a write raised in cycle %0d after a register reset of %0d edges, expected %h",
                           addresses[a], data, offset, lengths[l], values[a]));
        end
  endtask

  task automatic test_reset_register;
    logic [31:0] data;
    int aborts;

    start_stream("formats", 1'b0, '0, 1'b1);
    wait_accepted(block_total / 3);
    reset_register_writes();

    // register reset alone, then a read in the first cycle after it
    @(posedge clk_reg);
    #1.3;
    rst_reg_n = 1'b0;
    repeat (6) @(posedge clk_reg);
    fork
      reg_access(1'b0, 8'h00, '0, data, REG_RESET_LIMIT);
      begin
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    if (data !== 32'h2)
      fail($sformatf("CONTROL reads %h after the register reset, expected 00000002", data));
    reg_check(8'h04, 32'h0);
    reg_check(8'h08, 32'h100);
    finish_stream();
    reg_poll(8'h10, 32'(tiles_retired));

    // The register defaults differ from the workload's set only by its base of 0x105.
    quiet_core_reset();
    start_stream("workload", 1'b1, 14'h105, 1'b0);
    finish_stream();

    // a new commit is loaded at the next core reset
    load_stream("formats", 1'b0, '0);
    write_group(0, 1'b1);
    quiet_core_reset();
    start_stream("formats", 1'b0, '0, 1'b0);
    finish_stream();

    // COMMIT aborted by a register reset
    // The reset is synchronized on assertion too, so a COMMIT taken within the synchronizer's
    // delay may still complete. This case raises the request once the reset has reached the
    // register block, which must then give no reg_ack and leave the core's set alone.
    reg_write_word(8'h00, 32'h3);
    reg_write_word(8'h04, 32'h1234);
    reg_write_word(8'h08, 32'h240);
    aborts = reg_aborts;
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (PORT_CLEAR_EDGES) @(posedge clk_reg);
    request_in_reset = 1'b1;
    fork
      reg_access(1'b1, 8'h0c, '0, data, COMMIT_LIMIT);
      begin
        @(posedge reg_req);
        request_in_reset = 1'b0;
        repeat (8) @(posedge clk_reg);
        @(negedge clk_reg);
        rst_reg_n = 1'b1;
      end
    join
    if (reg_aborts != aborts + 1)
      fail("COMMIT acknowledged across a register reset");
    reg_access(1'b0, 8'h00, '0, data, REG_RESET_LIMIT);
    if (data !== 32'h2)
      fail($sformatf("CONTROL reads %h after the aborted COMMIT, expected 00000002", data));
    reg_check(8'h04, 32'h0);
    reg_check(8'h08, 32'h100);
    start_stream("formats", 1'b0, '0, 1'b0);
    finish_stream();
  endtask

  // SETTINGS BY TEST
  task automatic settings;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    gap_percent = 0;
    drain_percent = 100;
    ready_percent = 100;
    ready_stretches = 1'b0;
    case (test_name)
      "formats": begin
        gap_percent = 20;
        ready_percent = 70;
        drain_percent = 80;
        seed = 2;
      end
      "geometry": begin
        gap_percent = 3;
        seed = 3;
      end
      "credits": begin
        drain_percent = 90;
        seed = 4;
      end
      "tile_ready": begin
        ready_stretches = 1'b1;
        seed = 5;
      end
      "errors": begin
        gap_percent = 30;
        ready_percent = 80;
        seed = 6;
      end
      "commit": begin
        ready_percent = 90;
        seed = 7;
      end
      "reset_core": seed = 8;
      "reset_register": begin
        gap_percent = 10;
        seed = 9;
      end
      "slices": seed = 10;
      default: ;
    endcase
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    core_cycle = 0;
    core_reset_edges = 0;
    ready_wait = 1'b1;
    empty_seen = '0;
    release_cycle = 0;
    ready_reference = 0;
    empty_before = '1;
    source_enable = 1'b0;
    beat_total = 0;
    block_total = 0;
    group_total = 0;
    block_first_beat[0] = 0;
    tiles_retired = 0;
    error_tiles_retired = 0;
    last_error_log = '0;
    hold_tile = 1'b0;
    ready_held = 1'b0;
    held_tile = '0;
    last_tile_cycle = 0;
    words_written = 0;
    ready_stretch_cycle = 0;
    reg_busy = 1'b0;
    reg_cycles = 0;
    reg_issued = 0;
    reg_finished = 0;
    reg_result = '0;
    reg_current = '0;
    ack_before = 1'b0;
    reg_reset_edges = 0;
    reg_aborts = 0;
    reg_ack_cycle = 0;
    for (int g = 0; g < 4; g++) begin
      queue_count[g] = 0;
      drain_blocked[g] = 1'b0;
    end
    for (int i = 0; i < 4; i++)
      tex_history[i] = '0;
    restart_stream();
    settings();

    // both resets from time zero, released apart
    #20.3;
    rst_reg_n = 1'b1;
    #7.1;
    rst_core_n = 1'b1;
    release_cycle = core_cycle;
    wait_ready(READY_LIMIT + 40);

    case (test_name)
      "workload": begin
        run_stream("workload", "cycles_per_block");
        check_rate(block_total / 4, block_total - 1 - block_total / 20, RATED_LIMIT);
        $display("FIGURE cycles %0d", core_cycle);
      end
      "formats": run_stream("formats", "");
      "mixed": run_stream("mixed", "mixed_cycles_per_block");
      "planes8": run_stream("eight_plane", "planes8_cycles_per_block");
      "geometry": begin
        run_stream("pitches", "pitches_cycles_per_block");
        run_stream("unaligned", "unaligned_cycles_per_block");
      end
      "credits": test_credits();
      "tile_ready": begin
        run_stream("same_tile", "");
        run_stream("mixed", "");
      end
      "errors": test_errors();
      "commit": begin
        run_stream("commit", "");
        run_stream("same_tile", "");
        test_commit_stall();
      end
      "reset_core": test_reset_core();
      "reset_register": test_reset_register();
      "slices": test_slices();
      default: fail({"unknown test ", test_name});
    endcase

    core_cycles(20);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #300us;
    fail("watchdog: the run did not finish");
    $display("BENCH FAIL with %0d errors", errors);
    $finish;
  end

endmodule

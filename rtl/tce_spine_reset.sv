// Reset synchronizers, stretch and reset pipelines of the spine.
module tce_spine_reset (
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,
  input  logic scan_mode,
  input  logic set_loaded,
  input  logic queues_empty,
  output logic core_port_reset_n,
  output logic core_port_enable,
  output logic core_reset_n,
  output logic returns_enabled,
  output logic running,
  output logic reg_port_reset_n,
  output logic reg_port_enable,
  output logic reg_reset_n
);

  localparam logic [3:0] STRETCH_LAST = 4'd15;  // 16 cycles after release
  localparam logic [3:0] RELEASE_LAST = 4'd7;   // 8 cycles after release

  // CORE RESET SYNCHRONIZER
  logic core_synchronized_n;

  tce_sync u_core_reset_sync (
    .clk      (clk_core),
    .data_in  (rst_core_n),
    .data_out (core_synchronized_n)
  );

  assign core_port_reset_n = scan_mode ? rst_core_n : core_synchronized_n;

  // CORE RESET STRETCH
  logic [3:0] stretch_count;
  logic       stretch_n;

  always_ff @(posedge clk_core) begin
    if (!core_port_reset_n) begin
      stretch_count <= 4'd0;
      stretch_n <= 1'b0;
    end else if (stretch_count != STRETCH_LAST) begin
      stretch_count <= stretch_count + 4'd1;
    end else begin
      stretch_n <= 1'b1;
    end
  end

  // CORE RESET PIPELINE
  // One pipeline feeds the spine logic and every slice's rst_core_n, so both leave reset
  // in the same cycle. The stages carry no reset of their own.
  logic core_pipeline_stage;

  always_ff @(posedge clk_core) begin
    core_pipeline_stage <= stretch_n;
    core_reset_n <= core_pipeline_stage;
  end

  // Port flops are held low from the first edge of a reset until the logic behind them has
  // left its own reset, which comes later down the pipeline: the enable rises only once both
  // pipeline stages are high.
  always_ff @(posedge clk_core) begin
    if (!core_port_reset_n) begin
      core_port_enable <= 1'b0;
    end else if (core_pipeline_stage && core_reset_n) begin
      core_port_enable <= 1'b1;
    end
  end

  // RELEASE COUNTER
  logic [3:0] release_count;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      release_count <= 4'd0;
      returns_enabled <= 1'b0;
    end else if (release_count != RELEASE_LAST) begin
      release_count <= release_count + 4'd1;
    end else begin
      returns_enabled <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      running <= 1'b0;
    end else if (returns_enabled && set_loaded && queues_empty) begin
      running <= 1'b1;
    end
  end

  // REGISTER RESET SYNCHRONIZER
  logic reg_synchronized_n;

  tce_sync u_reg_reset_sync (
    .clk      (clk_reg),
    .data_in  (rst_reg_n),
    .data_out (reg_synchronized_n)
  );

  assign reg_port_reset_n = scan_mode ? rst_reg_n : reg_synchronized_n;

  // REGISTER RESET PIPELINE
  // Two stages put two clk_reg cycles between the drop of the set request and the change
  // of the held set, longer than the request takes to leave the core's synchronizer.
  logic reg_pipeline_stage;

  always_ff @(posedge clk_reg) begin
    reg_pipeline_stage <= reg_port_reset_n;
    reg_reset_n <= reg_pipeline_stage;
  end

  // As on the core side, the port enable rises only once both pipeline stages are high, so
  // a request is never taken while the register logic behind the port is still in reset.
  always_ff @(posedge clk_reg) begin
    if (!reg_port_reset_n) begin
      reg_port_enable <= 1'b0;
    end else if (reg_pipeline_stage && reg_reset_n) begin
      reg_port_enable <= 1'b1;
    end
  end

endmodule

// Boundary registers of one slice at its row: slot announcements out, returns in.
module tce_spine_slice_port #(
  parameter int SLICE = 0
) (
  input  logic         clk_core,
  input  logic         reset_n,
  input  logic         returns_enabled,
  input  logic [2:0]   grant_phase,
  input  logic [3:0]   grant_register,
  output logic         wr_slot,
  output logic         wr_grant,
  output logic [1:0]   wr_group,
  input  logic         wr_valid,
  input  logic [11:0]  wr_addr,
  input  logic [7:0]   wr_mask,
  input  logic [127:0] wr_data,
  input  logic         done_valid,
  input  logic [5:0]   done_tag,
  input  logic         done_error,
  input  logic [2:0]   done_code,
  input  logic         dis_release,
  output logic         word_valid,
  output logic [11:0]  word_addr,
  output logic [7:0]   word_mask,
  output logic [127:0] word_data,
  output logic         finish_valid,
  output logic [5:0]   finish_tag,
  output logic         finish_error,
  output logic [2:0]   finish_code,
  output logic         slot_release
);

  // SLOT REGISTERS
  // Group g serves this slice when the grant phase minus the slice number is 2g.
  logic [2:0] distance;

  assign distance = grant_phase - 3'(SLICE);

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      wr_slot <= 1'b0;
      wr_grant <= 1'b0;
      wr_group <= 2'd0;
    end else begin
      wr_slot <= !distance[0];
      wr_grant <= !distance[0] && grant_register[distance[2:1]];
      wr_group <= distance[2:1];
    end
  end

  // RETURN CONTROL
  // Words need no gate here, since the crossbar takes a word only in a granted slot and
  // grants start after the release counter.
  // A slice reports a block done with its last word. The word takes four registers from here to
  // the shared-memory port and the report, through the scoreboard, three. The report waits two
  // cycles (done_held, done_late), so its tile status comes one cycle after the last word is at
  // smem_*, as the interface requires.
  logic       done_held_valid;
  logic [5:0] done_held_tag;
  logic       done_held_error;
  logic [2:0] done_held_code;
  logic       done_late_valid;
  logic [5:0] done_late_tag;
  logic       done_late_error;
  logic [2:0] done_late_code;

  always_ff @(posedge clk_core) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
      done_held_valid <= 1'b0;
      done_late_valid <= 1'b0;
      finish_valid <= 1'b0;
      slot_release <= 1'b0;
    end else begin
      word_valid <= wr_valid;
      done_held_valid <= returns_enabled && done_valid;
      done_late_valid <= done_held_valid;
      finish_valid <= done_late_valid;
      slot_release <= returns_enabled && dis_release;
    end
  end

  // RETURN DATA
  always_ff @(posedge clk_core) begin
    word_addr <= wr_addr;
    word_mask <= wr_mask;
    word_data <= wr_data;
    done_held_tag <= done_tag;
    done_held_error <= done_error;
    done_held_code <= done_code;
    done_late_tag <= done_held_tag;
    done_late_error <= done_held_error;
    done_late_code <= done_held_code;
    finish_tag <= done_late_tag;
    finish_error <= done_late_error;
    finish_code <= done_late_code;
  end

endmodule

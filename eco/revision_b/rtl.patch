diff --git a/rtl/tce_slice_assembly.sv b/rtl/tce_slice_assembly.sv
index 51cdf52..88d41b3 100644
--- a/rtl/tce_slice_assembly.sv
+++ b/rtl/tce_slice_assembly.sv
@@ -35,7 +35,9 @@ module tce_slice_assembly (
   logic [7:0]   pending;          // row complete and not yet cleared
   logic [7:0]   clear_next;
   logic [7:0]   clear_rows;       // rows cleared at the next edge
+  logic [7:0]   row_reach;        // rows that the registered fill completes
   logic [7:0]   row_set;
+  logic         write_held;       // registered fill waits for rows of the last block
   logic [63:0]  value_write;
   logic         write_valid;      // fill registered on its way to the values
   logic [5:0]   write_index;
@@ -56,13 +58,14 @@ module tce_slice_assembly (
 
   // FILL STALL
   // The check covers the three rows that a run of 16 can reach, whatever the token is, so
-  // that the stall depends on registers alone and stays out of the pointer loop.
+  // that the stall depends on registers alone and stays out of the pointer loop. An escape
+  // reaches further, and a held fill stalls the decoder until its rows are free.
   assign fill_row = fill_start[5:3];
   assign fill_row_next = fill_row + 3'd1;
   assign fill_row_after = fill_row + 3'd2;
 
   always_comb begin
-    fill_stall = pending[fill_row];
+    fill_stall = write_held | pending[fill_row];
     if (fill_row != 3'd7) begin
       fill_stall = fill_stall | pending[fill_row_next];
     end
@@ -104,7 +107,7 @@ module tce_slice_assembly (
       write_done <= 1'b0;
     end else begin
       write_valid <= fill_write;
-      write_done <= fill_valid;
+      write_done <= fill_valid | write_held;
     end
   end
 
@@ -117,12 +120,19 @@ module tce_slice_assembly (
   end
 
   // ROW COMPLETION
+  // An escape can complete rows that the last block has not sent yet. Its fill is then held
+  // until their clears land, and its rows are marked at the edge where the last one lands. A
+  // row marked before its clear loses the mark and keeps the old values, and one marked a
+  // cycle after it misses the next write slot, which costs two cycles a block.
   always_comb begin
     for (int r = 0; r < 8; r++) begin
-      row_set[r] = write_done & (write_index[5:3] <= 3'(r)) & (write_end_row > 4'(r));
+      row_reach[r] = write_done & (write_index[5:3] <= 3'(r)) & (write_end_row > 4'(r));
     end
   end
 
+  assign write_held = |(row_reach & pending & ~clear_rows);
+  assign row_set = write_held ? 8'd0 : row_reach;
+
   // VALUE STORAGE
   always_comb begin
     for (int v = 0; v < 64; v++) begin
diff --git a/rtl/tce_slice_zero_run.sv b/rtl/tce_slice_zero_run.sv
index 22ce426..f09b08c 100644
--- a/rtl/tce_slice_zero_run.sv
+++ b/rtl/tce_slice_zero_run.sv
@@ -31,6 +31,7 @@ module tce_slice_zero_run (
 
   localparam logic [6:0] LITERAL_BITS = 7'd17;
   localparam logic [6:0] RUN_BITS = 7'd6;
+  localparam logic [6:0] ESCAPE_BITS = 7'd8;
 
   logic         queued;             // started block waiting for the window
   logic         queued_slot;
@@ -57,6 +58,8 @@ module tce_slice_zero_run (
   logic [6:0]   pointer_literal;
   (* keep *)
   logic [6:0]   pointer_run;
+  (* keep *)
+  logic [6:0]   pointer_escape;
   logic [6:0]   pointer_next;
   logic [6:0]   field_pointer;      // copy of pointer for the token fields and the refill
   (* keep *)
@@ -76,8 +79,8 @@ module tce_slice_zero_run (
   logic [16:0]  token_field;
   logic         token_literal;
   logic         token_run;
-  logic         token_reserved;
-  logic [3:0]   run_count;
+  logic         token_escape;
+  logic [5:0]   run_count;          // zeros of a run or an escape, less one
   logic [6:0]   run_end;
   logic [6:0]   literal_end;
   logic [6:0]   fill_end;
@@ -85,9 +88,8 @@ module tce_slice_zero_run (
   logic         block_full;
   logic         fits_literal;
   logic         fits_run;
-  logic         fits_code;
+  logic         fits_escape;
   logic         payload_overrun;
-  logic         reserved_code;
   logic         value_overrun;
   logic         token_error;
   logic [2:0]   token_code;
@@ -196,20 +198,20 @@ module tce_slice_zero_run (
   assign window_second = {window[0], window[127:1]};
 
   // POINTER LOOP
-  // The loop is pointer, the two code bits selected at the pointer, and the three-way
+  // The loop is pointer, the two code bits selected at the pointer, and the four-way
   // select of the precomputed sums. The code bits feed this select alone, and the token
-  // checks take the same bits from the rotation. The reserved leg holds the pointer, as
-  // its block ends there. The sums and the code bits carry keep, because synthesis
-  // otherwise moves one shared adder behind the select.
+  // checks take the same bits from the rotation. The sums and the code bits carry keep,
+  // because synthesis otherwise moves one shared adder behind the select.
   assign code_first = window[pointer];
   assign code_second = window_second[pointer];
   assign pointer_literal = pointer + LITERAL_BITS;
   assign pointer_run = pointer + RUN_BITS;
+  assign pointer_escape = pointer + ESCAPE_BITS;
 
   always_comb begin
     case ({code_second, code_first})
       2'b01:   pointer_next = pointer_run;
-      2'b11:   pointer_next = pointer;
+      2'b11:   pointer_next = pointer_escape;
       default: pointer_next = pointer_literal;
     endcase
   end
@@ -241,7 +243,7 @@ module tce_slice_zero_run (
   always_comb begin
     case (token_field[1:0])
       2'b01:   remaining_next = remaining - 11'(RUN_BITS);
-      2'b11:   remaining_next = remaining;
+      2'b11:   remaining_next = remaining - 11'(ESCAPE_BITS);
       default: remaining_next = remaining - 11'(LITERAL_BITS);
     endcase
   end
@@ -256,10 +258,11 @@ module tce_slice_zero_run (
 
   assign fits_literal = remaining >= 11'(LITERAL_BITS);
   assign fits_run = remaining >= 11'(RUN_BITS);
-  assign fits_code = remaining >= 11'd2;
+  assign fits_escape = remaining >= 11'(ESCAPE_BITS);
 
   // TOKEN FIELDS
-  // One rotation at the pointer gives the literal value and the run count, outside the loop.
+  // One rotation at the pointer gives the literal value and the run and escape counts,
+  // outside the loop.
   always_comb begin
     for (int k = 0; k < 80; k++) begin
       rotate_64[k] = field_pointer[6] ? window[(k + 64) % 128] : window[k];
@@ -288,28 +291,26 @@ module tce_slice_zero_run (
   // A token that does not fit the payload is reported as such before its meaning is looked at.
   assign token_literal = !token_field[0];
   assign token_run = token_field[0] & !token_field[1];
-  assign token_reserved = token_field[0] & token_field[1];
-  assign run_count = token_field[5:2];
-  assign run_end = {1'b0, index} + {3'd0, run_count} + 7'd1;
+  assign token_escape = token_field[0] & token_field[1];
+  assign run_count = {token_field[7:6] & {2{token_field[1]}}, token_field[5:2]};
+  assign run_end = {1'b0, index} + {1'b0, run_count} + 7'd1;
   assign literal_end = {1'b0, index} + 7'd1;
   assign fill_end = token_literal ? literal_end : run_end;
 
-  // The room left after the first value of a run comes from the index alone, so the count
-  // is compared with it and not added first.
+  // The room left after the first zero of a run or an escape comes from the index alone, so
+  // the count is compared with it and not added first.
   assign run_room = 6'd63 - index;
-  assign block_full = token_literal ? (index == 6'd63) : ({2'd0, run_count} == run_room);
+  assign block_full = token_literal ? (index == 6'd63) : (run_count == run_room);
 
-  assign payload_overrun = token_literal ? !fits_literal : (token_run ? !fits_run : !fits_code);
-  assign reserved_code = token_reserved & fits_code;
-  assign value_overrun = token_run & fits_run & ({2'd0, run_count} > run_room);
-  assign token_error = payload_overrun | reserved_code | value_overrun;
+  assign payload_overrun = (token_literal & !fits_literal) | (token_run & !fits_run)
+                         | (token_escape & !fits_escape);
+  assign value_overrun = !token_literal & !payload_overrun & (run_count > run_room);
+  assign token_error = payload_overrun | value_overrun;
 
   always_comb begin
     token_code = 3'd0;
     if (payload_overrun) begin
       token_code = 3'd5;
-    end else if (reserved_code) begin
-      token_code = 3'd3;
     end else if (value_overrun) begin
       token_code = 3'd4;
     end

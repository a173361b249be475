// Round-robin allocation of one crossbar output, held for a whole packet.
module output_allocator #(
  parameter int INPUTS = 7,
  parameter int COPIES = 6
) (
  input  logic                           clk,
  input  logic                           rst_n,

  input  logic [INPUTS-1:0]              request,     // head word is a start for this output
  input  logic [INPUTS-1:0]              head_valid,
  input  logic [INPUTS-1:0]              head_start,
  input  logic [INPUTS-1:0]              head_end,
  input  logic                           load,        // the output register can load

  output logic [COPIES-1:0][INPUTS-1:0]  select,      // one-hot, one copy a slice of the bus
  output logic [INPUTS-1:0]              take,        // the input's head word moves here
  output logic                           move
);

  logic [INPUTS-1:0] priority_mask;                   // inputs after the last one granted
  logic [INPUTS-1:0][INPUTS-1:0] ahead;               // [i][j]: input j goes before input i
  logic [INPUTS-1:0] new_grant;
  logic [INPUTS-1:0] next_mask;
  logic [INPUTS-1:0] grant;
  logic              locked;
  logic [INPUTS-1:0] held_grant;
  logic              moved_end;

  logic [COPIES-1:0]             locked_copy;
  logic [COPIES-1:0][INPUTS-1:0] held_copy;

  // ROUND ROBIN
  // The order of the inputs is decoded from the pointer alone, so a new grant is one
  // AND-OR level behind the requests. Inputs after the last grant come first, and lower
  // inputs go first within each of the two ranges.
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      for (int j = 0; j < INPUTS; j++) begin
        if (priority_mask[j] != priority_mask[i]) begin
          ahead[i][j] = priority_mask[j];
        end else begin
          ahead[i][j] = j < i;
        end
      end
    end
  end

  for (genvar i = 0; i < INPUTS; i++) begin : g_grant
    assign new_grant[i] = request[i] && ((request & ahead[i]) == '0);
  end

  // GRANT
  // Copy 0 of the held state steers the control, every copy steers its slice of the select.
  assign locked     = locked_copy[0];
  assign held_grant = held_copy[0];
  assign grant      = locked ? held_grant : new_grant;
  assign take       = grant & head_valid & {INPUTS{load}};
  assign move       = take != '0;
  assign moved_end  = (take & head_end) != '0;

  // The held grant follows the select in every cycle, as it is only read while locked,
  // which keeps the late move signal off its enable.
  for (genvar c = 0; c < COPIES; c++) begin : g_copy
    assign select[c] = locked_copy[c] ? held_copy[c] : new_grant;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        locked_copy[c] <= 1'b0;
        held_copy[c]   <= '0;
      end else begin
        held_copy[c] <= select[c];
        if (move) begin
          locked_copy[c] <= !moved_end;
        end
      end
    end
  end

  // POINTER
  assign next_mask[0] = 1'b0;

  for (genvar i = 1; i < INPUTS; i++) begin : g_mask
    assign next_mask[i] = grant[i-1:0] != '0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (move && !locked) begin
      priority_mask <= next_mask;
    end
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert ((grant & (grant - INPUTS'(1))) == '0);
      assert (!(move && locked && ((take & head_start) != '0)));
      assert (!(move && !locked && ((take & head_start) == '0)));
    end
  end

  grant_held_in_packet : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    locked |-> ((take & ~held_grant) == '0)
  );

  copies_agree : assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1)
    (locked_copy == {COPIES{locked}}) && (held_copy == {COPIES{held_grant}})
  );

endmodule

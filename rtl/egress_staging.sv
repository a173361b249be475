// Four-word write-staging queue in front of the egress banks.
module egress_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         push,
  input  logic [1:0]   push_port,
  input  logic         push_bank,
  input  logic [7:0]   push_addr,
  input  logic [127:0] push_data,

  input  logic         retire_head,
  input  logic         retire_second,

  output logic         full,
  output logic         room,             // two more pushes fit, whatever is retired
  output logic         head_valid,
  output logic [1:0]   head_port,
  output logic         head_bank,
  output logic [7:0]   head_addr,
  output logic [127:0] head_data,
  output logic         second_valid,
  output logic [1:0]   second_port,
  output logic         second_bank,
  output logic [7:0]   second_addr,
  output logic [127:0] second_data
);

  localparam int DEPTH = 4;

  logic [1:0]   entry_port [DEPTH];
  logic         entry_bank [DEPTH];
  logic [7:0]   entry_addr [DEPTH];
  logic [127:0] entry_data [DEPTH];

  logic [1:0] head_index;
  logic [1:0] second_index;
  logic [1:0] tail_index;
  logic [2:0] count;
  logic [1:0] retire_count;
  logic [2:0] count_next;

  // ENTRY SELECTION
  assign second_index = head_index + 2'd1;
  assign tail_index = head_index + count[1:0];
  assign retire_count = {1'b0, retire_head} + {1'b0, retire_second};

  assign count_next = count + {2'b00, push} - {1'b0, retire_count};
  assign full = (count == 3'd4);
  // Room leaves out this cycle's retires, which come late from the bank
  // arbitration, so that the crossbar ready needs only the count and the push.
  assign room = (count + {2'b00, push} <= 3'd2);
  assign head_valid = (count != 3'd0);
  assign second_valid = (count > 3'd1);

  assign head_port = entry_port[head_index];
  assign head_bank = entry_bank[head_index];
  assign head_addr = entry_addr[head_index];
  assign head_data = entry_data[head_index];
  assign second_port = entry_port[second_index];
  assign second_bank = entry_bank[second_index];
  assign second_addr = entry_addr[second_index];
  assign second_data = entry_data[second_index];

  // QUEUE STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_index <= 2'd0;
      count <= 3'd0;
    end else begin
      head_index <= head_index + retire_count;
      count <= count_next;
    end
  end

  // When the queue is full, the push lands in the slot that the head leaves
  // in the same cycle, since a full queue always writes its head.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (tail_index == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [1:0]   port;
    logic         bank;
    logic [7:0]   addr;
    logic [127:0] data;

    always_ff @(posedge entry_clk) begin
      port <= push_port;
      bank <= push_bank;
      addr <= push_addr;
      data <= push_data;
    end

    assign entry_port[i] = port;
    assign entry_bank[i] = bank;
    assign entry_addr[i] = addr;
    assign entry_data[i] = data;
  end

  // CHECKS
  staging_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(push && full && !retire_head));

  second_in_order: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    !(retire_second && !retire_head));

endmodule

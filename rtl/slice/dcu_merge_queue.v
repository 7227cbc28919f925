// Lane queue of the merge with a registered head and a small circular body.
module dcu_merge_queue #(
  parameter WIDTH    = 66,
  parameter WRITES   = 1,
  parameter CAPACITY = 3
) (
  input                     clk,
  input                     rst_n,
  input  [1:0]              write_count,  // entries written this cycle, oldest at slot 0
  input  [WRITES*WIDTH-1:0] write_data,
  input                     dequeue,
  output                    head_valid,
  output [WIDTH-1:0]        head_data,
  output                    room,         // a full beat fits in the next cycle
  output                    crowded       // a full beat does not fit now
);

  localparam integer BODY  = CAPACITY - 1;
  localparam integer PTR   = (BODY > 2) ? 2 : 1;
  localparam integer SPARE = CAPACITY - WRITES;
  localparam [2:0]   SIZE  = BODY[2:0];
  localparam [2:0]   FILL  = SPARE[2:0];

  // STATE
  reg                   head_valid_q;
  reg  [WIDTH-1:0]      head_q;
  wire [BODY*WIDTH-1:0] body;
  reg  [PTR-1:0]        read_ptr;
  reg  [PTR-1:0]        write_ptr;
  reg  [2:0]            body_count;

  wire [2:0]            read_at  = {{(3-PTR){1'b0}}, read_ptr};
  wire [2:0]            write_at = {{(3-PTR){1'b0}}, write_ptr};

  function [PTR-1:0] wrap;
    input [2:0] position;
    reg   [2:0] folded;
    begin
      folded = (position >= SIZE) ? position - SIZE : position;
      wrap   = folded[PTR-1:0];
    end
  endfunction

  // HEAD REFILL
  // Incoming entries are always written to the body, and the head takes the
  // oldest of body and input by moving the read pointer. This keeps dequeue
  // off the body write enables.
  wire             body_empty = (body_count == 3'd0);
  wire             refill     = dequeue | ~head_valid_q;
  wire             consume    = refill & (~body_empty | (write_count != 2'd0));
  wire [WIDTH-1:0] next_head  = body_empty ? write_data[WIDTH-1:0] : body[read_ptr*WIDTH +: WIDTH];

  always @(posedge clk) begin
    if (refill)
      head_q <= next_head;
  end

  // BODY WRITES
  // Entry e takes the input slot that lands on it, counted from write_ptr.
  genvar entry;
  generate
    for (entry = 0; entry < BODY; entry = entry + 1) begin : stored
      wire [2:0]       place    = entry;
      wire [2:0]       distance = (place >= write_at) ? place - write_at : place + SIZE - write_at;
      wire             slot     = (WRITES > 1) & distance[0];
      wire [WIDTH-1:0] incoming = slot ? write_data[(WRITES-1)*WIDTH +: WIDTH] : write_data[WIDTH-1:0];
      reg  [WIDTH-1:0] value_q;

      always @(posedge clk) begin
        if (distance < {1'b0, write_count})
          value_q <= incoming;
      end

      assign body[entry*WIDTH +: WIDTH] = value_q;
    end
  endgenerate

  // POINTERS
  wire [2:0] count_kept  = body_count + write_count;
  wire [2:0] count_taken = count_kept - 3'd1;

  always @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      read_ptr     <= {PTR{1'b0}};
      write_ptr    <= {PTR{1'b0}};
      body_count   <= 3'd0;
    end else begin
      head_valid_q <= (head_valid_q & ~dequeue) | consume;
      read_ptr     <= consume ? wrap(read_at + 3'd1) : read_ptr;
      write_ptr    <= wrap(write_at + write_count);
      body_count   <= consume ? count_taken : count_kept;
    end
  end

  // OCCUPANCY
  wire [2:0] occupancy = body_count + head_valid_q;
  wire [2:0] filled    = occupancy + write_count;

  assign room       = dequeue ? (filled <= FILL + 3'd1) : (filled <= FILL);
  assign crowded    = (occupancy > FILL);
  assign head_valid = head_valid_q;
  assign head_data  = head_q;

endmodule

// Input side of one merge stream: beats dealt round-robin to the lane queues.
module dcu_merge_stream #(
  parameter LANES = 8
) (
  input                  clk,
  input                  rst_n,
  input                  beat_valid,
  output                 beat_ready,
  input  [511:0]         beat_data,
  input  [3:0]           beat_count,
  input                  beat_last,
  input  [7:0]           beat_owned,
  input  [LANES-1:0]     dequeue,
  input                  finish,      // the merge closes its current run
  output [LANES-1:0]     head_valid,
  output [LANES*66-1:0]  head_data,   // per lane {run tag, owned, key, value}
  output [1:0]           run_ends,    // runs delivered in full and not yet closed
  output                 hazard       // lanes wait on a beat that cannot enter
);

  // A queue holds two entries more than a beat brings it. The ready flop
  // answers a cycle late, and a lane can use up its head in that cycle, so a
  // smaller queue starves the lanes whenever A and B interleave.
  localparam WRITES   = 8 / LANES;
  localparam CAPACITY = WRITES + 2;
  localparam ENTRY    = 66;

  // ACCEPT
  reg        ready_q;
  reg        enqueue_tag;
  reg [1:0]  ends_q;

  // Beats without last hold eight records whatever count says, and a count
  // above eight counts as eight.
  wire       accept = beat_valid & ready_q;
  wire [3:0] size   = !beat_last ? 4'd8 : beat_count[3] ? 4'd8 : beat_count;

  function [1:0] slots_filled;
    input [3:0] beat_size;
    input integer first;
    integer slot;
    begin
      slots_filled = 2'd0;
      for (slot = 0; slot < WRITES; slot = slot + 1) begin
        if (first + slot * LANES < beat_size)
          slots_filled = slots_filled + 2'd1;
      end
    end
  endfunction

  // LANE QUEUES
  wire [LANES-1:0] room;
  wire [LANES-1:0] crowded;

  genvar lane;
  genvar slot;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : queue
      wire [WRITES*ENTRY-1:0] write_data;
      wire [1:0]              write_count = accept ? slots_filled(size, lane) : 2'd0;

      // Record lane + slot * LANES of the beat is the queue's slot-th entry.
      for (slot = 0; slot < WRITES; slot = slot + 1) begin : record
        assign write_data[slot*ENTRY +: ENTRY] = {enqueue_tag, beat_owned[lane + slot*LANES], beat_data[64*(lane + slot*LANES) +: 64]};
      end

      dcu_merge_queue #(
        .WIDTH    (ENTRY),
        .WRITES   (WRITES),
        .CAPACITY (CAPACITY)
      ) u_queue (
        .clk         (clk),
        .rst_n       (rst_n),
        .write_count (write_count),
        .write_data  (write_data),
        .dequeue     (dequeue[lane]),
        .head_valid  (head_valid[lane]),
        .head_data   (head_data[lane*ENTRY +: ENTRY]),
        .room        (room[lane]),
        .crowded     (crowded[lane])
      );
    end
  endgenerate

  // RUN ENDS
  // Records carry one bit of run parity, so a stream may queue at most one
  // whole run beyond the one being merged. Ready stays low after that run's
  // last beat until the merge closes its current run.
  wire       run_in    = accept & beat_last;
  wire [1:0] ends_next = ends_q + {1'b0, run_in} - {1'b0, finish};

  always @(posedge clk) begin
    if (!rst_n) begin
      ready_q     <= 1'b0;
      enqueue_tag <= 1'b0;
      ends_q      <= 2'd0;
    end else begin
      ready_q     <= (&room) & ~ends_next[1];
      enqueue_tag <= enqueue_tag ^ run_in;
      ends_q      <= ends_next;
    end
  end

  // A lane waits while its queue is empty and the run is still open. If
  // another queue of the stream is then too full for a beat, the stream can
  // only move again by forced progress. In-order input never gets here.
  assign hazard     = (ends_q == 2'd0) & ~(&head_valid) & (|crowded);
  assign beat_ready = ready_q;
  assign run_ends   = ends_q;

endmodule

// Picks the first four set bits of a mask for the four result slots.
module dcu_slice_pick #(
  parameter WIDTH = 10
) (
  input      [WIDTH-1:0]   mask,
  output reg [4*WIDTH-1:0] pick,        // slot k in bits WIDTH*k and up, one-hot or zero
  output reg [2:0]         count,       // slots used, at most 4
  output reg               multiple     // more than four bits set
);

  // Each position counts the set bits below it on its own tree, rather than
  // through a chain from bit 0.
  function [3:0] ones_below;
    input [WIDTH-1:0] bits;
    input integer     limit;
    integer position;
    begin
      ones_below = 4'd0;
      for (position = 0; position < WIDTH; position = position + 1) begin
        if (position < limit) begin
          ones_below = ones_below + {3'd0, bits[position]};
        end
      end
    end
  endfunction

  integer position;
  integer slot;

  reg [3:0] rank;
  reg [3:0] total;

  always @(*) begin
    for (position = 0; position < WIDTH; position = position + 1) begin
      rank = ones_below(mask, position);
      for (slot = 0; slot < 4; slot = slot + 1) begin
        pick[WIDTH*slot+position] = mask[position] & ({28'd0, rank} == slot);
      end
    end
    total = ones_below(mask, WIDTH);
    count = (total > 4'd4) ? 3'd4 : total[2:0];
    multiple = total > 4'd4;
  end

endmodule

// Compare-exchange of two lane records, with empty lanes sorted last.
module dcu_merge_exchange (
  input         lower_valid,
  input  [65:0] lower,        // {key, from_b, owned, value}
  input         upper_valid,
  input  [65:0] upper,
  output        low_valid,
  output [65:0] low,
  output        high_valid,
  output [65:0] high
);

  // Valid bits gate the key compare, so unwritten lanes never decide a swap.
  wire swap = upper_valid & (~lower_valid | (upper[65:33] < lower[65:33]));

  assign low_valid  = swap ? upper_valid : lower_valid;
  assign low        = swap ? upper : lower;
  assign high_valid = swap ? lower_valid : upper_valid;
  assign high       = swap ? lower : upper;

endmodule

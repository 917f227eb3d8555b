module meter_policer (
  input  logic clk,

  // engine stage 1
  input  logic [23:0] elapsed,
  input  logic stale,
  input  logic [7:0] mantissa,
  input  logic [4:0] exponent,
  input  logic [33:0] bucket,
  input  logic [10:0] length,

  // engine stage 2
  input  logic [23:0] burst,
  input  logic full_start,
  input  logic keep,

  output logic certain,
  output logic room,

  // engine stage 3
  output logic short,
  output logic [33:0] refilled,
  output logic [33:0] taken
);

  // A bucket is full when its sum reaches the burst size, which also covers a
  // credit held at 2^34 and a bucket above a lowered burst size. With keep
  // set both results are the bucket unchanged.

  // stage 1: each mantissa nibble gives a sum of four partial products
  function automatic logic [27:0] nibble_sum(logic [23:0] value, logic [3:0] bits);
    logic [27:0] terms [4];
    logic [27:0] parity, carry, sum, carry_out;
    for (int i = 0; i < 4; i++) terms[i] = bits[i] ? (28'(value) << i) : '0;
    parity = terms[0] ^ terms[1] ^ terms[2];
    carry = ((terms[0] & terms[1]) | (terms[0] & terms[2]) | (terms[1] & terms[2])) << 1;
    sum = parity ^ carry ^ terms[3];
    carry_out = ((parity & carry) | (parity & terms[3]) | (carry & terms[3])) << 1;
    return sum + carry_out;
  endfunction

  // a sum bit at or above these positions lands at 2^34 or more after the
  // exponent shift, so the limits are a table of the exponent
  function automatic logic [31:0][27:0] limits(int top);
    logic [31:0][27:0] table_bits;
    for (int exponent_value = 0; exponent_value < 32; exponent_value++)
      for (int j = 0; j < 28; j++) table_bits[exponent_value][j] = j + exponent_value >= top;
    return table_bits;
  endfunction

  localparam logic [31:0][27:0] HIGH_LIMITS = limits(30);
  localparam logic [31:0][27:0] LOW_LIMITS = limits(34);

  logic [27:0] low_2, high_2;
  logic [4:0] exponent_2;
  logic [27:0] high_limit, low_limit;
  logic [36:0] bucket_2, take_base_2;
  logic [10:0] length_2;

  // after 128 s idle the elapsed time is 2^24 - 1, set ahead of the partial
  // products to keep a select off the end of the carry chain
  always_ff @(posedge clk) begin
    logic [23:0] span;
    span = elapsed | {24{stale}};
    low_2 <= nibble_sum(span, mantissa[3:0]);
    high_2 <= nibble_sum(span, mantissa[7:4]);
    exponent_2 <= exponent;
    high_limit <= HIGH_LIMITS[exponent];
    low_limit <= LOW_LIMITS[exponent];
    bucket_2 <= {3'b000, bucket};
    take_base_2 <= {3'b000, bucket} - {16'd0, length, 10'b0};
    length_2 <= length;
  end

  // stage 2: the exponent shift, a flag for a credit of 2^34 or more, and
  // each sum against the bucket as a carry-save pair
  logic [33:0] high_shifted, low_shifted;
  logic saturated;
  logic [36:0] full_base;
  logic [24:0] burst_left;

  assign high_shifted = 34'({high_2, 4'b0000}) << exponent_2;
  assign low_shifted = 34'(low_2) << exponent_2;
  assign saturated = (high_2 & high_limit) != '0 || (low_2 & low_limit) != '0;

  assign full_base = bucket_2 - {3'b000, burst, 10'b0};
  assign burst_left = {1'b0, burst} - {14'd0, length_2};

  function automatic logic [73:0] carry_save(logic [36:0] base, logic [33:0] high, logic [33:0] low);
    logic [36:0] a, b;
    a = {3'b000, high};
    b = {3'b000, low};
    return {base ^ a ^ b, ((base & a) | (base & b) | (a & b)) << 1};
  endfunction

  // The bucket has enough for the frame exactly when the burst size has
  // room for it and the bucket is certainly full or its sum is not short,
  // because a sum that reaches the burst size also reaches the frame length.
  // The engine forms the colour from certain and room a cycle ahead, so only
  // the short flag of this stage's sums reaches it. Keep is left out of
  // certain, because without a context the engine ignores the colour.
  assign certain = full_start || saturated;
  assign room = !burst_left[24];

  logic [73:0] gained_3, over_burst_3, after_take_3;
  logic full_3;
  logic [33:0] full_value_3, full_taken_3;

  always_ff @(posedge clk) begin
    gained_3 <= carry_save(bucket_2, high_shifted, low_shifted);
    over_burst_3 <= carry_save(full_base, high_shifted, low_shifted);
    after_take_3 <= carry_save(take_base_2, high_shifted, low_shifted);
    full_3 <= keep || certain;
    full_value_3 <= keep ? bucket_2[33:0] : {burst, 10'd0};
    full_taken_3 <= keep ? bucket_2[33:0] : {burst_left[23:0], 10'd0};
  end

  // stage 3: gain, saturation and the frame's take
  logic [36:0] gained, over_burst, after_take;
  logic full;

  always_comb begin
    gained = gained_3[73:37] + gained_3[36:0];
    over_burst = over_burst_3[73:37] + over_burst_3[36:0];
    after_take = after_take_3[73:37] + after_take_3[36:0];
    full = full_3 || !over_burst[36];
    short = after_take[36];
    refilled = full ? full_value_3 : gained[33:0];
    taken = full ? full_taken_3 : after_take[33:0];
  end

endmodule

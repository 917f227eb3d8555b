module meter_engine import ct_pkg::*; (
  input  logic clk,
  input  request_t request,
  input  sector_t forward_sector,
  input  sector_t sector,
  input  logic [15:0] now_seconds,
  input  logic [23:0] now_units,
  input  meter_config_t meter_settings,
  // stage 4
  input  logic context_present,
  output logic expired,
  // stage 5
  output logic pass,
  output reason_t reason,
  output logic write,
  input  logic move_free,
  output logic move_claim,
  // stage 6
  output sector_t new_sector,
  output logic move_valid,
  output meter_move_t move
);

  // The request arrives at the address stage, the forwarded sector in stage
  // 2 and the sector in stage 3, as for the firewall engine, and the tag
  // compare a stage later from the bank's registers. The elapsed time
  // and the profile's rates are taken from the forwarded sector, so the
  // policer runs over stages 3 to 5. The verdict and the move are decided in
  // stage 5 and the new sector is assembled from registers in stage 6.

  // profile copies, written one word a cycle by the register block
  meter_rates_t rates_memory [16];
  logic [23:0] committed_burst_memory [16];
  logic [23:0] peak_burst_memory [16];

  always_ff @(posedge clk)
    if (meter_settings.profile_write)
      unique case (meter_settings.profile_word)
        PROFILE_RATES: rates_memory[meter_settings.profile_index] <= meter_settings.profile_data;
        PROFILE_COMMITTED_BURST:
          committed_burst_memory[meter_settings.profile_index] <= meter_settings.profile_data[23:0];
        PROFILE_PEAK_BURST: peak_burst_memory[meter_settings.profile_index] <= meter_settings.profile_data[23:0];
        default: ;
      endcase

  // request stages
  logic [10:0] length_1, length_2, length_3;
  logic [3:0] port_profile_1, port_profile_2, port_profile_3;

  always_ff @(posedge clk) begin
    length_1 <= request.frame_length;
    port_profile_1 <= meter_settings.port_profile[request.port];
    length_2 <= length_1;
    port_profile_2 <= port_profile_1;
    length_3 <= length_2;
    port_profile_3 <= port_profile_2;
  end

  // stage 2: elapsed time and rates from the forwarded sector
  // the unit count wraps every 183 s, so a longer idle time is taken as the largest
  logic [23:0] elapsed_3;
  logic stale_3;
  meter_rates_t rates_3;
  logic [23:0] units_3;

  always_ff @(posedge clk) begin
    meter_sector_t early;
    logic [15:0] idle_seconds;
    early = forward_sector;
    idle_seconds = now_seconds - early.last_seen;
    stale_3 <= idle_seconds[15:7] != '0;
    elapsed_3 <= now_units - early.update_time;
    rates_3 <= rates_memory[early.profile];
    units_3 <= now_units;
  end

  // stage 3: counts and the first policer stage
  // the last-seen time is the seconds count of stage 3, as in the firewall,
  // which the key sector's creation time also takes; the 128 s rule uses the
  // count of stage 2
  meter_sector_t stored_3;
  assign stored_3 = sector;

  // A new context takes the port's profile and a stored one keeps its own.
  // Without a context the policers keep the bucket and the bursts go unused,
  // so the in-use bit alone picks the profile, which keeps the tag compare
  // off the burst address.
  meter_sector_t stored_4;
  logic [3:0] profile_4;
  logic [23:0] units_4;
  logic [15:0] seconds_4;
  logic [15:0] idle_4;
  logic [31:0] packets_4;
  logic [39:0] bytes_4;
  logic [15:0] yellow_4, red_4;

  always_ff @(posedge clk) begin
    stored_4 <= stored_3;
    profile_4 <= stored_3.in_use ? stored_3.profile : port_profile_3;
    units_4 <= units_3;
    seconds_4 <= now_seconds;
    idle_4 <= now_seconds - stored_3.last_seen;
    packets_4 <= stored_3.packets + 32'd1;
    bytes_4 <= stored_3.bytes + 40'(length_3);
    yellow_4 <= stored_3.yellow + 16'd1;
    red_4 <= stored_3.red + 16'd1;
  end

  // aging: an entry whose first packet has not been marked never expires here
  assign expired = stored_4.in_use && idle_4 > {1'b0, meter_settings.idle_timeout};

  // stage 4: bursts of the profile, full start of a new context
  logic present_4;
  logic fresh_4;
  logic [23:0] committed_burst_4, peak_burst_4;
  assign present_4 = context_present;
  assign fresh_4 = !stored_4.in_use;
  assign committed_burst_4 = committed_burst_memory[profile_4];
  assign peak_burst_4 = peak_burst_memory[profile_4];

  logic committed_short, peak_short;
  logic committed_certain, peak_certain;
  logic committed_room, peak_room;
  logic [33:0] committed_refilled, committed_taken;
  logic [33:0] peak_refilled, peak_taken;

  meter_policer u_committed (
    .clk,
    .elapsed(elapsed_3),
    .stale(stale_3),
    .mantissa(rates_3.committed_mantissa),
    .exponent(rates_3.committed_exponent),
    .bucket({stored_3.committed_bucket, stored_3.committed_fraction}),
    .length(length_3),
    .burst(committed_burst_4),
    .full_start(fresh_4),
    .keep(!present_4),
    .certain(committed_certain),
    .room(committed_room),
    .short(committed_short),
    .refilled(committed_refilled),
    .taken(committed_taken)
  );

  meter_policer u_peak (
    .clk,
    .elapsed(elapsed_3),
    .stale(stale_3),
    .mantissa(rates_3.peak_mantissa),
    .exponent(rates_3.peak_exponent),
    .bucket({stored_3.peak_bucket, stored_3.peak_fraction}),
    .length(length_3),
    .burst(peak_burst_4),
    .full_start(fresh_4),
    .keep(!present_4),
    .certain(peak_certain),
    .room(peak_room),
    .short(peak_short),
    .refilled(peak_refilled),
    .taken(peak_taken)
  );

  // The colour is known only late in stage 5, from the two short flags, so
  // the colour and the totals move are registered here for each of their
  // four values and the fields that do not depend on the colour are settled.
  // An op that does not update its context takes its stored fields in every
  // choice. A count whose top bit is set after the packet hands the counts
  // over if the bank's move register is free in stage 5.
  typedef enum logic [1:0] {
    COLOUR_GREEN,
    COLOUR_YELLOW,
    COLOUR_RED
  } colour_t;

  meter_sector_t fixed_5;
  logic present_5;
  logic [31:0] packets_5;
  logic [39:0] bytes_5;
  logic [15:0] yellow_kept_5, yellow_counted_5;
  logic [15:0] red_kept_5, red_counted_5;
  colour_t colour_table [4];
  logic [3:0] move_table;
  reason_t reason_table [4];
  logic [3:0] pass_table;

  always_ff @(posedge clk) begin
    logic [2:0] move_if;
    fixed_5 <= stored_4;
    present_5 <= present_4;
    if (present_4) begin
      fixed_5.in_use <= 1'b1;
      fixed_5.profile <= profile_4;
      fixed_5.last_seen <= seconds_4;
      fixed_5.update_time <= units_4;
    end
    packets_5 <= present_4 ? packets_4 : stored_4.packets;
    bytes_5 <= present_4 ? bytes_4 : stored_4.bytes;
    yellow_kept_5 <= stored_4.yellow;
    yellow_counted_5 <= present_4 ? yellow_4 : stored_4.yellow;
    red_kept_5 <= stored_4.red;
    red_counted_5 <= present_4 ? red_4 : stored_4.red;

    move_if[COLOUR_GREEN] = present_4 && (packets_4[31] || bytes_4[39] || stored_4.yellow[15] || stored_4.red[15]);
    move_if[COLOUR_YELLOW] = present_4 && (packets_4[31] || bytes_4[39] || yellow_4[15] || stored_4.red[15]);
    move_if[COLOUR_RED] = present_4 && (packets_4[31] || bytes_4[39] || stored_4.yellow[15] || red_4[15]);

    // a bucket has enough for the frame when the burst size does and the
    // bucket is certainly full or its sum is not short
    for (int index = 0; index < 4; index++) begin
      logic peak_enough, committed_enough;
      colour_t colour;
      peak_enough = peak_room && (peak_certain || !index[1]);
      committed_enough = committed_room && (committed_certain || !index[0]);
      if (!peak_enough) colour = COLOUR_RED;
      else if (!committed_enough) colour = COLOUR_YELLOW;
      else colour = COLOUR_GREEN;
      colour_table[index] <= colour;
      move_table[index] <= move_if[colour];
      reason_table[index] <= !present_4 ? REASON_NO_CONTEXT : reason_t'(int'(REASON_METERED_GREEN) + int'(colour));
      pass_table[index] <= present_4 && meter_settings.colour_pass[colour];
    end
  end

  // stage 5: colour, verdict and move
  colour_t colour;
  logic moving;

  assign colour = colour_table[{peak_short, committed_short}];
  assign moving = move_table[{peak_short, committed_short}] && move_free;
  assign move_claim = moving;
  assign write = present_5;
  assign reason = reason_table[{peak_short, committed_short}];
  assign pass = pass_table[{peak_short, committed_short}];

  // stage 6: new sector and move
  // every field is picked by the colour and the move from registers, so the
  // bucket sums of stage 5 end in flip-flops; the bank takes the sector into
  // its write stage and forwarding history in the same cycle as before
  colour_t colour_6;
  meter_sector_t fixed_6;
  logic [33:0] committed_refilled_6, committed_taken_6;
  logic [33:0] peak_refilled_6, peak_taken_6;
  logic [31:0] packets_6;
  logic [39:0] bytes_6;
  logic [15:0] yellow_kept_6, yellow_counted_6;
  logic [15:0] red_kept_6, red_counted_6;

  always_ff @(posedge clk) begin
    move_valid <= moving;
    colour_6 <= colour;
    fixed_6 <= fixed_5;
    committed_refilled_6 <= committed_refilled;
    committed_taken_6 <= committed_taken;
    peak_refilled_6 <= peak_refilled;
    peak_taken_6 <= peak_taken;
    packets_6 <= packets_5;
    bytes_6 <= bytes_5;
    yellow_kept_6 <= yellow_kept_5;
    yellow_counted_6 <= yellow_counted_5;
    red_kept_6 <= red_kept_5;
    red_counted_6 <= red_counted_5;
  end

  always_comb begin
    move.set_index = '0;
    move.way = '0;
    move.packets = packets_6;
    move.bytes = bytes_6;
    move.yellow = colour_6 == COLOUR_YELLOW ? yellow_counted_6 : yellow_kept_6;
    move.red = colour_6 == COLOUR_RED ? red_counted_6 : red_kept_6;
  end

  always_comb begin
    meter_sector_t updated;
    updated = fixed_6;
    {updated.committed_bucket, updated.committed_fraction}
        = colour_6 == COLOUR_GREEN ? committed_taken_6 : committed_refilled_6;
    {updated.peak_bucket, updated.peak_fraction} = colour_6 == COLOUR_RED ? peak_refilled_6 : peak_taken_6;
    updated.packets = move_valid ? '0 : move.packets;
    updated.bytes = move_valid ? '0 : move.bytes;
    updated.yellow = move_valid ? '0 : move.yellow;
    updated.red = move_valid ? '0 : move.red;
    new_sector = updated;
  end

endmodule

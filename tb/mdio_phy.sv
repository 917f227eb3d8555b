`timescale 1ns / 1fs

module mdio_phy #(
  parameter int NUMBER = 0,
  parameter logic [4:0] ADDRESS = 5'd0,
  parameter realtime OUTPUT_DELAY = 0.0
) (
  input wire mdc,
  inout wire mdio
);

  import "DPI-C" function void tb_error(input string message);

  // management interface timing, IEEE 802.3 clause 22
  localparam realtime MDC_PERIOD_MIN = 400.0;
  localparam realtime MDC_HIGH_MIN = 160.0;
  localparam realtime MDC_LOW_MIN = 160.0;
  localparam realtime SETUP_MIN = 10.0;
  localparam realtime HOLD_MIN = 10.0;
  localparam realtime RELEASE_DELAY = OUTPUT_DELAY < 100.0 ? OUTPUT_DELAY : 100.0;

  localparam int PREAMBLE_BITS = 32;
  localparam int TURNAROUND = 14;
  localparam int LAST_BIT = 31;

  logic [15:0] registers [32];
  bit silent = 0;
  int reads = 0, writes = 0, answers = 0, violations = 0;
  int last_write_register = -1;
  logic [15:0] last_write_value = '0;

  logic drive_enable = 0;
  logic drive_value = 1;
  assign mdio = drive_enable ? drive_value : 1'bz;

  realtime rise_time = -1.0, fall_time = -1.0, change_time = -1.0;

  // frame decoder, position 0 is the first start bit
  int ones = 0;
  bit quiet = 0;
  bit in_frame = 0;
  int position = 0;
  logic [1:0] operation;
  logic [4:0] phy_address;
  logic [4:0] register_address;
  logic [15:0] data;
  bit read_frame = 0;
  bit answering = 0;
  bit hold_exempt = 0;

  initial
    for (int index = 0; index < 32; index++) registers[index] = '0;

  function automatic void violation(string text);
    violations++;
    tb_error($sformatf("PHY %0d (address %0d): %s at %.1f ns", NUMBER, ADDRESS, text, $realtime));
  endfunction

  function automatic void abort_frame(string text);
    violation(text);
    in_frame = 0;
    quiet = 1;
    ones = 0;
    answering = 0;
  endfunction

  task automatic drive_after(realtime delay, logic enable, logic value);
    fork
      begin
        if (delay > 0.0) #(delay);
        drive_enable = enable;
        drive_value = value;
      end
    join_none
  endtask

  // clock shape
  always @(negedge mdc) begin
    if (rise_time >= 0.0 && $realtime - rise_time < MDC_HIGH_MIN)
      violation($sformatf("MDC high for %.1f ns, minimum %.0f ns", $realtime - rise_time, MDC_HIGH_MIN));
    fall_time = $realtime;
  end

  // station hold, not checked while a PHY owns the line
  always @(mdio) begin
    if (!hold_exempt && rise_time >= 0.0 && $realtime - rise_time < HOLD_MIN)
      violation($sformatf("MDIO changed %.1f ns after the MDC rising edge, hold minimum %.0f ns",
                          $realtime - rise_time, HOLD_MIN));
    change_time = $realtime;
  end

  always @(posedge mdc) begin
    automatic logic sample = mdio;
    automatic bit phy_bit = in_frame && read_frame && position >= TURNAROUND;

    if (rise_time >= 0.0 && $realtime - rise_time < MDC_PERIOD_MIN)
      violation($sformatf("MDC period %.1f ns, minimum %.0f ns", $realtime - rise_time, MDC_PERIOD_MIN));
    if (fall_time >= 0.0 && $realtime - fall_time < MDC_LOW_MIN)
      violation($sformatf("MDC low for %.1f ns, minimum %.0f ns", $realtime - fall_time, MDC_LOW_MIN));
    if (!phy_bit && change_time >= 0.0 && $realtime - change_time < SETUP_MIN)
      violation($sformatf("MDIO changed %.1f ns before the MDC rising edge, setup minimum %.0f ns",
                          $realtime - change_time, SETUP_MIN));
    rise_time = $realtime;

    // a driving PHY sees its own bit, anything else is a second driver
    if (answering && position >= TURNAROUND && sample !== drive_value)
      violation($sformatf("MDIO reads %b while this PHY drives %b (bit %0d of the frame)", sample, drive_value,
                          position + 1));

    if (!in_frame) begin
      hold_exempt = 0;
      if (sample === 1'b1) begin
        ones++;
        if (ones >= PREAMBLE_BITS) quiet = 0;
      end else begin
        if (ones >= PREAMBLE_BITS) begin
          in_frame = 1;
          position = 0;
        end else if (!quiet) begin
          violation($sformatf("start of frame after %0d preamble ones, minimum %0d", ones, PREAMBLE_BITS));
          quiet = 1;
        end
        ones = 0;
      end
    end else begin
      position++;
      case (position)
        1: if (sample !== 1'b1) abort_frame("start of frame 00, expected 01");
        2: operation[1] = sample;
        3: begin
          operation[0] = sample;
          if (operation != 2'b10 && operation != 2'b01)
            abort_frame($sformatf("operation code %b, expected 10 (read) or 01 (write)", operation));
          read_frame = operation == 2'b10;
        end
        4, 5, 6, 7, 8: phy_address = {phy_address[3:0], sample};
        9, 10, 11, 12, 13: register_address = {register_address[3:0], sample};
        TURNAROUND: begin
          if (read_frame) begin
            hold_exempt = 1;
            if (sample !== 1'b1)
              violation("MDIO low in the first turnaround bit of a read, the station must release it");
            if (phy_address == ADDRESS) begin
              reads++;
              if (!silent) begin
                answering = 1;
                answers++;
                data = registers[register_address];
                drive_after(OUTPUT_DELAY, 1'b1, 1'b0);
              end
            end
          end else if (sample !== 1'b1) begin
            abort_frame("write turnaround 0x, expected 10");
          end
        end
        TURNAROUND + 1: begin
          if (read_frame) begin
            if (answering) drive_after(OUTPUT_DELAY, 1'b1, data[15]);
          end else begin
            if (sample !== 1'b0) abort_frame("write turnaround 11, expected 10");
          end
        end
        default: begin
          if (!read_frame) data = {data[14:0], sample};
          if (position < LAST_BIT) begin
            if (answering) drive_after(OUTPUT_DELAY, 1'b1, data[LAST_BIT - 1 - position]);
          end else begin
            if (answering) drive_after(RELEASE_DELAY, 1'b0, 1'b1);
            if (!read_frame && phy_address == ADDRESS && !silent) begin
              registers[register_address] = data;
              writes++;
              last_write_register = int'(register_address);
              last_write_value = data;
            end
            in_frame = 0;
            answering = 0;
            ones = 0;
          end
        end
      endcase
    end
  end

endmodule

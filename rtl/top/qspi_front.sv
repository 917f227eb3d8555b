module qspi_front (
  input  logic sck,
  input  logic cs_n,
  input  logic [3:0] io_in,
  output logic [3:0] io_out,
  output logic [3:0] io_release,

  // to the register block; the fields hold from the request until the next one
  output logic request,
  output logic write,
  output logic [23:0] address,
  output logic [31:0] write_data,

  // from the register block, context clock
  input  logic acknowledge,
  input  logic refused,
  input  logic [31:0] read_data,
  input  logic in_reset
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ = 8'h0B;
  localparam logic [3:0] STATUS_READY = 4'h1;
  localparam logic [3:0] STATUS_IN_RESET = 4'h2;
  localparam logic [3:0] STATUS_REFUSED = 4'h4;

  // clock numbers of the first status nibble and of the first and last read-data nibbles
  localparam logic [4:0] WRITE_STATUS_CLOCK = 5'd28;
  localparam logic [4:0] READ_STATUS_CLOCK = 5'd20;
  localparam logic [4:0] READ_DATA_FIRST = 5'd22;
  localparam logic [4:0] READ_DATA_LAST = 5'd29;

  logic [3:0] io_sample;
  logic [4:0] clock_count;
  logic [7:0] command;
  logic [23:0] address_shift;
  logic [27:0] data_shift;
  logic request_next;
  logic is_read;
  logic is_known;
  logic [4:0] status_clock;

  logic [1:0] acknowledge_sync;
  logic [1:0] in_reset_sync;
  logic acknowledged;
  logic reset_seen;
  logic captured_refused;
  logic [31:0] captured_data;
  logic [3:0] status_code;

  logic acknowledge_now;
  logic refused_now;
  logic [3:0] status_next;
  logic [3:0] out_next;
  logic drive_next;

  assign is_read = command == COMMAND_READ;
  assign is_known = is_read || command == COMMAND_WRITE;
  assign status_clock = is_read ? READ_STATUS_CLOCK : WRITE_STATUS_CLOCK;

  // input register in the pin's i/o cell, so every field below is one clock behind the pins
  for (genvar i = 0; i < 4; i++) begin : g_sample
    IFS1P3BX u_sample (.D(io_in[i]), .SP(1'b1), .SCLK(sck), .PD(cs_n), .Q(io_sample[i]));
  end

  assign acknowledge_now = acknowledged || (acknowledge_sync[1] && request);
  assign refused_now = acknowledged ? captured_refused : refused;

  always_comb
    if (!is_known) status_next = STATUS_REFUSED;
    else if (acknowledge_now) status_next = refused_now ? STATUS_REFUSED : STATUS_READY;
    else if (reset_seen || in_reset_sync[1]) status_next = STATUS_IN_RESET;
    else status_next = STATUS_REFUSED;

  // rising edge: command, address, data, handshake
  always_ff @(posedge sck or posedge cs_n)
    if (cs_n) begin
      clock_count <= '0;
      command <= '0;
      address_shift <= '0;
      data_shift <= '0;
      request <= 1'b0;
      acknowledge_sync <= '0;
      in_reset_sync <= '0;
      acknowledged <= 1'b0;
      reset_seen <= 1'b0;
      captured_refused <= 1'b0;
      captured_data <= '0;
      status_code <= STATUS_REFUSED;
    end else begin
      if (clock_count != '1) clock_count <= clock_count + 1'b1;

      if (clock_count >= 5'd1 && clock_count <= 5'd2) command <= {command[3:0], io_sample};
      if (clock_count >= 5'd3 && clock_count <= 5'd8) address_shift <= {address_shift[19:0], io_sample};
      if (!is_read && clock_count >= 5'd9 && clock_count <= 5'd16) data_shift <= {data_shift[23:0], io_sample};

      if (request_next) request <= 1'b1;

      acknowledge_sync <= {acknowledge_sync[0], acknowledge};
      in_reset_sync <= {in_reset_sync[0], in_reset};
      if (in_reset_sync[1]) reset_seen <= 1'b1;

      // the answer is stable for two sck cycles before its acknowledge is seen here
      if (acknowledge_sync[1] && request && !acknowledged) begin
        acknowledged <= 1'b1;
        captured_refused <= refused;
        captured_data <= read_data;
      end

      if (clock_count == status_clock) begin
        status_code <= status_next;
        if (status_next != STATUS_READY || !is_read) captured_data <= '0;
      end
    end

  // The fields are loaded at the edge that raises the request and have no CS
  // reset. The register block copies them some context cycles after the
  // request, when CS may already have cleared it, and a field cleared under
  // the copy would turn a cut read into a write of zero.
  assign request_next = (is_read && clock_count == 5'd8) || (command == COMMAND_WRITE && clock_count == 5'd16);

  initial begin
    write = 1'b0;
    address = '0;
    write_data = '0;
  end

  always_ff @(posedge sck)
    if (request_next) begin
      write <= !is_read;
      address <= is_read ? {address_shift[19:0], io_sample} : address_shift;
      write_data <= {data_shift, io_sample};
    end

  // status and read data
  always_comb begin
    out_next = '0;
    drive_next = 1'b0;
    if (clock_count == status_clock) begin
      out_next = 4'hA;
      drive_next = 1'b1;
    end else if (clock_count == status_clock + 5'd1) begin
      out_next = status_code;
      drive_next = 1'b1;
    end else if (is_read && clock_count >= READ_DATA_FIRST && clock_count <= READ_DATA_LAST) begin
      out_next = captured_data[4*(READ_DATA_LAST - clock_count) +: 4];
      drive_next = 1'b1;
    end
  end

  // The output and enable registers are in each pin's I/O cell, which has one
  // clock for all its registers, so they launch on the rising edge with the
  // input sample. The host samples half a cycle later, on the falling edge.
  // CS presets the active-low enables, which releases the lines at once.
  for (genvar i = 0; i < 4; i++) begin : g_pin
    OFS1P3BX u_out (.D(out_next[i]), .SP(1'b1), .SCLK(sck), .PD(cs_n), .Q(io_out[i]));
    OFS1P3BX u_release (.D(!drive_next), .SP(1'b1), .SCLK(sck), .PD(cs_n), .Q(io_release[i]));
  end


endmodule

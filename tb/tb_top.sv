`timescale 1ns / 1fs

module tb_top #(
  parameter bit METER = 0
);
  import ct_pkg::*;

  localparam int CYCLES_PER_SECOND = 9375;
  localparam int SDRAM_POWERUP_CYCLES = 200;

  import "DPI-C" function int tb_open(input string path, input string test, input int loopback);
  import "DPI-C" function void tb_phase(input int phase);
  import "DPI-C" function int tb_next_command(input real now, output int kind, output int port,
                                              output longint value, output int address, output int data);
  import "DPI-C" function void tb_host_result(input int write, input int address, input int data, input int status);
  import "DPI-C" function int tb_drained();
  import "DPI-C" function int tb_finish(input real now);
  import "DPI-C" function void tb_error(input string message);
  import "DPI-C" function int tb_errors();
  import "DPI-C" function void tb_settings(input int policy, input int timeouts[10], input int deadline,
                                           input int miss_bound);
  import "DPI-C" function void tb_request(input int port, input longint cycle, input int fields[17]);
  import "DPI-C" function void tb_verdict(input int port, input longint cycle, input int pass, input int reason,
                                          input int verdict_port, input int sequence_number, input int epoch);
  import "DPI-C" function void tb_allocate(input int port, input longint cycle, input int sequence_number);
  import "DPI-C" function void tb_request_shown(input int port, input longint cycle, input int count);
  import "DPI-C" function void tb_verdict_wait(input int port);
  import "DPI-C" function void tb_trace(input int bank, input longint cycle, input int fields[17],
                                        input int pass, input int reason, input int now, input int units);
  import "DPI-C" function void tb_policy(input longint cycle, input int fields[17], input int pass,
                                         input int reason, input int now, input int units);
  import "DPI-C" function int tb_preset_begin(input int now, input int units);
  import "DPI-C" function void tb_preset_sector(input int index, output int number, output int words[8]);
  import "DPI-C" function void tb_sector_written(input int number);
  import "DPI-C" function int tb_set_count();
  import "DPI-C" function int tb_set_at(input int index);
  import "DPI-C" function void tb_compare_sector(input int number, input int words[8]);
  import "DPI-C" function void tb_way_keys_report();
  import "DPI-C" function void tb_domain_reset(input int domain);
  import "DPI-C" function void tb_engine_restart(input longint cycle);
  import "DPI-C" function void tb_load_sector(input int number, input int words[8]);
  import "DPI-C" function void tb_traffic_window(output real first, output real last);
  import "DPI-C" function void tb_counter(input int port, input int index, input longint value);
  import "DPI-C" function void tb_buffer_answer(input longint cycle);
  import "DPI-C" function void tb_expect_verdicts(input int step);
  import "DPI-C" function void tb_frame_refused(input int port, input real now);
  import "DPI-C" function void tb_age_result(input int bank, input longint cycle, input int fields[17],
                                             input int present, input int expired, input int now);
  import "DPI-C" function void tb_age_tag_write(input longint cycle, input int set, input int expired_ways,
                                                input int now);
  import "DPI-C" function void tb_miss_service(input int entry, input real start, input real tag_data,
                                               input real hot_read, input real finish, input int alone);
  import "DPI-C" function void tb_rx_reset(input int port, input int asserted, input real now);
  import "DPI-C" function void tb_port_reset(input int port, input int asserted, input real now);
  import "DPI-C" function void tb_transmit_reset(input int asserted, input real now);
  import "DPI-C" function void tb_port_restart(input int port, input int epoch, input real now);
  import "DPI-C" function void tb_whole_reset(input real now);
  import "DPI-C" function void tb_register_reset(input real now);
  import "DPI-C" function void tb_host_cut(input int write, input int address, input int data, input int clocks);
  import "DPI-C" function void tb_host_in_reset(input int write, input int address, input int data,
                                                input int status);
  import "DPI-C" function void tb_intake_blocked(input longint cycles);
  import "DPI-C" function void tb_move_races(input int write_backs, input int buffer_reads);
  import "DPI-C" function void tb_write_restart(input int number, input int beat, input int placed,
                                                input int words[8]);
  import "DPI-C" function int tb_cut_sector();
  import "DPI-C" function void tb_cut_check(input int number, input int words[8], input int floating);

  // board
  logic osc_25m = 0;
  logic board_reset_n = 0;
  real osc_ppm = 0.0;

  bit osc_running = 1;

  always begin
    #(20.0 * (1.0 + osc_ppm * 1.0e-6));
    if (!osc_running) wait (osc_running);
    osc_25m = ~osc_25m;
  end

  wire [3:0] rxc, rx_ctl, txc, tx_ctl;
  wire [3:0] rxd [4];
  wire [3:0] txd [4];
  wire [3:0] phy_reset_n;
  wire mdc_left, mdc_right, host_irq, heartbeat_a, heartbeat_b;
  tri1 mdio_left, mdio_right;
  wire qspi_sck, qspi_cs_n;
  wire [3:0] qspi_io;
  wire sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n;
  wire [1:0] sdram_ba;
  wire [12:0] sdram_a;
  wire [3:0] sdram_dqm;
  wire [31:0] sdram_dq;

  elkton_ct_top #(
    .METER(METER),
    .CYCLES_PER_SECOND(CYCLES_PER_SECOND),
    .TAG_CLEAR_SETS(8),
    .SDRAM_POWERUP_CYCLES(SDRAM_POWERUP_CYCLES),
    .PHY_RESET_CYCLES(250)
  ) dut (
    .osc_25m, .board_reset_n,
    .rgmii0_rxc(rxc[0]), .rgmii0_rx_ctl(rx_ctl[0]), .rgmii0_rxd(rxd[0]),
    .rgmii0_txc(txc[0]), .rgmii0_tx_ctl(tx_ctl[0]), .rgmii0_txd(txd[0]), .phy0_reset_n(phy_reset_n[0]),
    .rgmii1_rxc(rxc[1]), .rgmii1_rx_ctl(rx_ctl[1]), .rgmii1_rxd(rxd[1]),
    .rgmii1_txc(txc[1]), .rgmii1_tx_ctl(tx_ctl[1]), .rgmii1_txd(txd[1]), .phy1_reset_n(phy_reset_n[1]),
    .rgmii2_rxc(rxc[2]), .rgmii2_rx_ctl(rx_ctl[2]), .rgmii2_rxd(rxd[2]),
    .rgmii2_txc(txc[2]), .rgmii2_tx_ctl(tx_ctl[2]), .rgmii2_txd(txd[2]), .phy2_reset_n(phy_reset_n[2]),
    .rgmii3_rxc(rxc[3]), .rgmii3_rx_ctl(rx_ctl[3]), .rgmii3_rxd(rxd[3]),
    .rgmii3_txc(txc[3]), .rgmii3_tx_ctl(tx_ctl[3]), .rgmii3_txd(txd[3]), .phy3_reset_n(phy_reset_n[3]),
    .mdc_left, .mdio_left, .mdc_right, .mdio_right,
    .qspi_sck, .qspi_cs_n, .qspi_io, .host_irq,
    .heartbeat_a, .heartbeat_b,
    .sdram_clk, .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n,
    .sdram_ba, .sdram_a, .sdram_dqm, .sdram_dq
  );

  // the read window includes the FPGA output delay and the board flight both ways
  // (2.0 to 3.5 ns and 0.3 ns), so late data uses the slow figure and early data the fast one
  sdram_model #(
    .POWERUP_TIME(SDRAM_POWERUP_CYCLES * 8.0),
    .T_AC(5.4 + 3.5 + 0.6),
    .T_OH(2.5 + 2.0 + 0.6)
  ) u_sdram_model (
    .clk(sdram_clk), .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n),
    .we_n(sdram_we_n), .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq(sdram_dq)
  );

  // byte lanes whose pads the controller drives, which the model cannot tell
  // from the bus
  always @(dut.u_sdram.u_io.dq_release)
    for (int lane = 0; lane < 4; lane++)
      u_sdram_model.lanes_driven[lane] = dut.u_sdram.u_io.dq_release[8*lane +: 8] == 8'h00;

  for (genvar p = 0; p < 4; p++) begin : port
    rgmii_source #(.PORT(p)) u_source (.rxc(rxc[p]), .rx_ctl(rx_ctl[p]), .rxd(rxd[p]));
    rgmii_sink #(.PORT(p)) u_sink (.txc(txc[p]), .tx_ctl(tx_ctl[p]), .txd(txd[p]), .transmit_reset(dut.tx_reset));
  end

  qspi_host u_host (.sck(qspi_sck), .cs_n(qspi_cs_n), .io(qspi_io));

  // management bus, PHY 0 and 1 on the left pins and PHY 2 and 3 on the right; one PHY
  // of each bus answers at the earliest and the other at the latest output time
  mdio_phy #(.NUMBER(0), .ADDRESS(5'd1), .OUTPUT_DELAY(0.0)) u_phy0 (.mdc(mdc_left), .mdio(mdio_left));
  mdio_phy #(.NUMBER(1), .ADDRESS(5'd22), .OUTPUT_DELAY(300.0)) u_phy1 (.mdc(mdc_left), .mdio(mdio_left));
  mdio_phy #(.NUMBER(2), .ADDRESS(5'd1), .OUTPUT_DELAY(300.0)) u_phy2 (.mdc(mdc_right), .mdio(mdio_right));
  mdio_phy #(.NUMBER(3), .ADDRESS(5'd13), .OUTPUT_DELAY(0.0)) u_phy3 (.mdc(mdc_right), .mdio(mdio_right));
  // good frames refused by the packet buffer
  for (genvar p = 0; p < 4; p++) begin : refusal
    always @(posedge dut.rx_clk[p])
      if (!dut.rx_reset[p] && dut.port[p].u_ingress.frame_refused) tb_frame_refused(p, $realtime);
  end

  // context core observation
  longint ctx_cycle = 0;

  function automatic void request_fields(request_t request, output int fields[17]);
    logic [127:0] key;
    key = 128'(request.mkey);
    fields[0] = key[31:0];
    fields[1] = key[63:32];
    fields[2] = key[95:64];
    fields[3] = key[127:96];
    fields[4] = int'(request.side);
    fields[5] = int'(request.port);
    fields[6] = int'(request.sequence_number);
    fields[7] = int'(request.epoch);
    fields[8] = int'(request.frame_class);
    fields[9] = int'(request.tcp_flags);
    fields[10] = request.tcp_seq;
    fields[11] = request.tcp_ack;
    fields[12] = int'(request.tcp_window);
    fields[13] = int'(request.segment_length);
    fields[14] = int'(request.wscale_present);
    fields[15] = int'(request.wscale);
    fields[16] = int'(request.frame_length);
  endfunction

  function automatic int policy_word(config_t settings);
    logic [31:0] word = '0;
    word[5:1] = settings.class_pass;
    word[8] = settings.miss_full_pass;
    word[9] = settings.deadline_pass;
    word[10] = settings.table_full_pass;
    word[11] = settings.engine_fault_pass;
    word[16] = settings.pickup_enable;
    return int'(word);
  endfunction

  function automatic bit port_restarting(int p);
    case (p)
      0: return dut.port[0].u_ingress.restarting;
      1: return dut.port[1].u_ingress.restarting;
      2: return dut.port[2].u_ingress.restarting;
      default: return dut.port[3].u_ingress.restarting;
    endcase
  endfunction

  function automatic int request_shown(int p);
    case (p)
      0: return int'(dut.port[0].u_ingress.request_shown);
      1: return int'(dut.port[1].u_ingress.request_shown);
      2: return int'(dut.port[2].u_ingress.request_shown);
      default: return int'(dut.port[3].u_ingress.request_shown);
    endcase
  endfunction

  // the hot entry that a bank writes with its evaluation
  function automatic logic [23:0] written_update_time(int b, output bit written);
    case (b)
      0: begin written = dut.u_ctx.banks[0].u_bank.commit.write; return dut.u_ctx.banks[0].u_bank.commit.result[191:168]; end
      1: begin written = dut.u_ctx.banks[1].u_bank.commit.write; return dut.u_ctx.banks[1].u_bank.commit.result[191:168]; end
      2: begin written = dut.u_ctx.banks[2].u_bank.commit.write; return dut.u_ctx.banks[2].u_bank.commit.result[191:168]; end
      default: begin written = dut.u_ctx.banks[3].u_bank.commit.write; return dut.u_ctx.banks[3].u_bank.commit.result[191:168]; end
    endcase
  endfunction

  int units_checked = 0;

  config_t settings_seen = '0;
  bit [3:0] restarting_seen = '1;

  // engine restarts after the first release of the engine reset
  bit engine_started = 0;
  bit engine_reset_seen = 1;
  bit engine_restarted = 0;

  // a restart of the engine alone finds the SDRAM part initialized, and the
  // controller must not wait for power-up again (review table R27)
  int sdram_warm_starts = 0;
  bit sdram_reset_before = 1;

  // after a loss of lock the part may have lost its clock, so the next start
  // must take the whole power-up wait and initialization
  bit lock_lost = 0;

  always @(negedge dut.pll_locked) lock_lost = 1;

  always @(posedge dut.u_sdram.sdram_clk) begin
    if (!dut.sdram_reset && dut.u_sdram.initialized && dut.u_sdram.u_controller.phase == 4'd0
        && dut.u_sdram.u_controller.init_timer < SDRAM_POWERUP_CYCLES)
      tb_error($sformatf("sdram power-up wait after an engine restart at %.1f ns", $realtime));
    if (sdram_reset_before && !dut.sdram_reset && dut.u_sdram.initialized) begin
      sdram_warm_starts++;
      if (lock_lost)
        tb_error($sformatf("sdram controller started without its power-up wait after a loss of lock, %.1f ns",
                           $realtime));
    end
    if (sdram_reset_before && !dut.sdram_reset) lock_lost = 0;
    sdram_reset_before = dut.sdram_reset;
  end

  // The meter engine reads the unit count in bank stage 2, one cycle before
  // the stage 3 seconds that the trace carries, so the trace takes the count
  // of five cycles before it.
  logic [23:0] units_history [6];

  always @(posedge dut.u_ctx.clk) begin
    int fields[17];
    ctx_cycle++;
    for (int k = 5; k > 0; k--) units_history[k] = units_history[k - 1];
    units_history[0] = dut.u_ctx.now_units;

    // The model's image is reloaded from the SDRAM when the engine leaves its
    // reset. The SDRAM controller restarts with the engine, so no write taken
    // before the restart lands later, and the cold-tier unit writes nothing
    // before that edge.
    if (dut.u_ctx.reset && !engine_reset_seen && engine_started) begin
      tb_engine_restart(ctx_cycle);
      engine_restarted = 1;
    end
    if (!dut.u_ctx.reset && engine_reset_seen) begin
      if (engine_started) reload_image();
      engine_started = 1;
    end
    engine_reset_seen = dut.u_ctx.reset;

    // an engine restart keeps the tag sectors, which the clear would invalidate;
    // a board reset or a loss of lock clears them again
    if (dut.register_reset) engine_restarted = 0;
    if (engine_restarted && dut.u_ctx.u_cold.tag_clear_insert)
      tb_error($sformatf("tag clear of set %0d after an engine restart at %.1f ns",
                         dut.u_ctx.u_cold.tag_clear_next, $realtime));
    // a port's new epoch begins when its restart ends, before any request of the epoch
    for (int p = 0; p < 4; p++) begin
      automatic bit restarting = port_restarting(p);
      if (restarting_seen[p] && !restarting) tb_port_restart(p, int'(dut.port_epoch[p]), $realtime);
      restarting_seen[p] = restarting;
    end

    if (dut.u_ctx.settings != settings_seen) begin
      automatic int timeouts[10];
      settings_seen = dut.u_ctx.settings;
      for (int state = 0; state < 10; state++) timeouts[state] = int'(settings_seen.timeout[state]);
      tb_settings(policy_word(settings_seen), timeouts, int'(settings_seen.deadline_cycles),
                  int'(settings_seen.miss_bound));
    end

    // a deadline counts from the first cycle in which the request FIFO shows the request
    for (int p = 0; p < 4; p++) tb_request_shown(p, ctx_cycle, request_shown(p));

    if (!dut.u_ctx.reset) begin
      for (int p = 0; p < 4; p++)
        if (dut.u_ctx.request_valid[p] && dut.u_ctx.request_ready[p]) begin
          request_fields(dut.u_ctx.request[p], fields);
          tb_request(p, ctx_cycle, fields);
        end

      for (int bank = 0; bank < 4; bank++)
        if (dut.u_ctx.trace_valid[bank]) begin
          // the meter engine stamps the unit count of its stage 2 into the sector it writes
          if (METER) begin
            automatic bit written;
            automatic logic [23:0] stamped;
            stamped = written_update_time(bank, written);
            if (written) begin
              units_checked++;
              if (stamped != units_history[5])
                tb_error($sformatf("bank %0d wrote update time %0d at %.1f ns, the unit count of its stage 2 was %0d",
                                   bank, stamped, $realtime, units_history[5]));
            end
          end
          request_fields(dut.u_ctx.trace_request[bank], fields);
          tb_trace(bank, ctx_cycle, fields, int'(dut.u_ctx.trace_verdict[bank].pass),
                   int'(dut.u_ctx.trace_verdict[bank].reason), int'(dut.u_ctx.trace_now), int'(units_history[5]));
        end

      if (dut.u_ctx.trace_policy_valid) begin
        request_fields(dut.u_ctx.trace_policy_request, fields);
        tb_policy(ctx_cycle, fields, int'(dut.u_ctx.trace_policy_verdict.pass),
                  int'(dut.u_ctx.trace_policy_verdict.reason), int'(dut.u_ctx.trace_now), int'(units_history[5]));
      end

      // OP_AGE at its commit, with the seconds its engine stage sampled
      for (int bank = 0; bank < 4; bank++)
        if (dut.u_ctx.bank_age_valid[bank]) begin
          request_fields(dut.u_ctx.bank_verdict_request[bank], fields);
          tb_age_result(bank, ctx_cycle, fields, int'(dut.u_ctx.bank_age_present[bank]),
                        int'(dut.u_ctx.bank_age_expired[bank]), int'(dut.u_ctx.trace_now));
        end

      if (dut.u_ctx.u_cold.age_tag_write_valid)
        tb_age_tag_write(ctx_cycle, int'(dut.u_ctx.u_cold.age_tag_write_set),
                         int'(dut.u_ctx.u_cold.age_tag_write_expired), int'(dut.u_ctx.now_seconds));

      for (int p = 0; p < 4; p++) begin
        if (dut.u_ctx.allocate_valid[p]) tb_allocate(p, ctx_cycle, int'(dut.u_ctx.allocate_sequence[p]));
        if (dut.u_ctx.verdict_valid[p] && !dut.u_ctx.verdict_ready[p]) tb_verdict_wait(p);
        if (dut.u_ctx.verdict_valid[p] && dut.u_ctx.verdict_ready[p])
          tb_verdict(p, ctx_cycle, int'(dut.u_ctx.verdict[p].pass), int'(dut.u_ctx.verdict[p].reason),
                     int'(dut.u_ctx.verdict[p].port), int'(dut.u_ctx.verdict[p].sequence_number),
                     int'(dut.u_ctx.verdict[p].epoch));
      end
    end
  end

  // miss service at the cold unit's sdram port, from an entry's tag read command
  // to the data of its hot sector read
  realtime miss_start [16];
  realtime miss_tag_data [16];
  realtime miss_hot_read [16];
  int miss_stage [16];
  bit miss_alone [16];
  int sdram_in_flight = 0;

  always @(posedge dut.u_ctx.clk) begin
    automatic logic [SDRAM_ID_BITS-1:0] id;
    automatic int entry;

    if (dut.u_ctx.reset || dut.sdram_reset) begin
      sdram_in_flight = 0;
      for (int e = 0; e < 16; e++) miss_stage[e] = 0;
    end else begin
      if (dut.u_ctx.u_cold.sdram_read_valid && dut.u_ctx.u_cold.sdram_read_ready) begin
        id = dut.u_ctx.u_cold.sdram_read.id;
        sdram_in_flight--;
        if (id[SDRAM_ID_BITS-1]) begin
          entry = int'(id[3:0]);
          if (miss_stage[entry] == 1) begin
            miss_stage[entry] = 2;
            miss_tag_data[entry] = $realtime;
          end else if (miss_stage[entry] == 3) begin
            tb_miss_service(entry, miss_start[entry], miss_tag_data[entry], miss_hot_read[entry], $realtime,
                            int'(miss_alone[entry]));
            miss_stage[entry] = 0;
          end
        end
      end
      if (dut.u_ctx.u_cold.sdram_write_done_valid) sdram_in_flight--;

      if (dut.u_ctx.u_cold.sdram_command_valid && dut.u_ctx.u_cold.sdram_command_ready) begin
        id = dut.u_ctx.u_cold.sdram_command.id;
        entry = id[SDRAM_ID_BITS-1] && !dut.u_ctx.u_cold.sdram_command.write ? int'(id[3:0]) : -1;

        // any other command shares the sdram with a miss in progress
        for (int e = 0; e < 16; e++)
          if (e != entry && miss_stage[e] != 0) miss_alone[e] = 1'b0;

        if (entry >= 0) begin
          if (dut.u_ctx.u_cold.sdram_command.sector_number[19]) begin
            miss_stage[entry] = 1;
            miss_start[entry] = $realtime;
            miss_alone[entry] = sdram_in_flight == 0;
          end else if (miss_stage[entry] == 2) begin
            miss_stage[entry] = 3;
            miss_hot_read[entry] = $realtime;
            if (sdram_in_flight != 0) miss_alone[entry] = 1'b0;
          end else begin
            miss_stage[entry] = 0;
          end
        end
        sdram_in_flight++;
      end
    end
  end

  // command register refill
  // checked: if in cycle t the command fifo has room (sdram_command_ready), and a
  // write waits in the write-back buffer (wb_issue_valid) that no read holds back
  // (wb_used at least half the buffer, or read_want low), then in cycle t + 1 the
  // command register holds that write (valid, write, its id and sector number)
  int refill_after_take = 0;
  int refill_from_empty = 0;
  bit refill_due = 0;
  bit writes_held = 0;
  logic [SDRAM_ID_BITS-1:0] refill_id;
  logic [SECTOR_NUMBER_BITS-1:0] refill_sector;

  always @(posedge dut.u_ctx.clk) begin
    if (refill_due && !dut.u_ctx.u_cold.reset
        && !(dut.u_ctx.u_cold.sdram_command_valid && dut.u_ctx.u_cold.sdram_command.write
             && dut.u_ctx.u_cold.sdram_command.id == refill_id
             && dut.u_ctx.u_cold.sdram_command.sector_number == refill_sector))
      tb_error($sformatf("command register not refilled with write-back entry %0d (sector %0d) at %.1f ns",
                         refill_id, refill_sector, $realtime));
    refill_due = 0;

    if (!dut.u_ctx.u_cold.reset && !writes_held && dut.u_ctx.u_cold.sdram_command_ready && dut.u_ctx.u_cold.wb_issue_valid
        && (dut.u_ctx.u_cold.wb_used >= dut.u_ctx.u_cold.WRITE_BACK_SLOTS / 2 || !dut.u_ctx.u_cold.read_want)) begin
      refill_due = 1;
      refill_id = dut.u_ctx.u_cold.wb_issue_id;
      refill_sector = dut.u_ctx.u_cold.wb_issue_number;
      if (dut.u_ctx.u_cold.sdram_command_valid) refill_after_take++;
      else refill_from_empty++;
    end
  end

  // write-back buffer answers
  // every placement is kept by sector; an answer must carry the newest placement
  // of its sector, and its search must have seen a live entry of that sector
  typedef logic [SECTOR_NUMBER_BITS-1:0] sector_number_t;
  localparam int BUFFER_SLOTS = 16;
  sector_t buffer_newest [sector_number_t];
  int buffer_live [sector_number_t];
  sector_number_t buffer_slot_number [BUFFER_SLOTS];
  int search_live_count = 0;
  bit answer_due = 0;
  sector_number_t answer_number;
  sector_t answer_expected;
  int buffer_answers = 0;

  always @(posedge dut.u_ctx.clk) begin
    automatic sector_number_t number;
    automatic int slot;

    if (dut.u_ctx.u_cold.reset) begin
      buffer_newest.delete();
      buffer_live.delete();
      answer_due = 0;
    end else begin
      if (answer_due) begin
        buffer_answers++;
        tb_buffer_answer(ctx_cycle);
        if (dut.u_ctx.u_cold.wb_answer_data != answer_expected)
          tb_error($sformatf("write-back buffer answered sector %05x with data %h, newest placement %h at %.1f ns",
                             answer_number, dut.u_ctx.u_cold.wb_answer_data, answer_expected, $realtime));
      end
      answer_due = 0;

      if (dut.u_ctx.u_cold.read_answer) begin
        answer_number = dut.u_ctx.u_cold.wb_search_number;
        if (search_live_count == 0 || !buffer_newest.exists(answer_number))
          tb_error($sformatf("write-back buffer answered sector %05x that it did not hold at the search, %.1f ns",
                             answer_number, $realtime));
        else begin
          answer_due = 1;
          answer_expected = buffer_newest[answer_number];
        end
      end

      // read stage 1 is the search
      if (dut.u_ctx.u_cold.read_stage == 2'd1) begin
        number = dut.u_ctx.u_cold.wb_search_number;
        search_live_count = buffer_live.exists(number) ? buffer_live[number] : 0;
      end

      if (dut.u_ctx.u_cold.sdram_write_done_valid && !dut.u_ctx.u_cold.sdram_write_done_id[SDRAM_ID_BITS-1]) begin
        slot = int'(dut.u_ctx.u_cold.sdram_write_done_id) % BUFFER_SLOTS;
        buffer_live[buffer_slot_number[slot]]--;
      end

      if (dut.u_ctx.u_cold.buffer_insert) begin
        number = dut.u_ctx.u_cold.buffer_insert_number;
        slot = int'(dut.u_ctx.u_cold.u_write_back.free_slot);
        buffer_slot_number[slot] = number;
        buffer_live[number] = buffer_live.exists(number) ? buffer_live[number] + 1 : 1;
        buffer_newest[number] = dut.u_ctx.u_cold.buffer_insert_data;
      end
    end
  end

  // meter: a context written back while its totals move waits for the data
  // of sector 2 (move state 3), and a move's read answered by the buffer
  int move_write_backs = 0;
  int move_buffer_reads = 0;

  if (METER) begin : move_watch
    always @(posedge dut.u_ctx.clk)
      if (!dut.u_ctx.u_cold.reset) begin
        if (dut.u_ctx.u_cold.buffer_insert && dut.u_ctx.u_cold.meter.move_state == 3'd3
            && dut.u_ctx.u_cold.buffer_insert_number
               == context_sector(dut.u_ctx.u_cold.move_set, dut.u_ctx.u_cold.move_way, 2'd0))
          move_write_backs++;
        if (dut.u_ctx.u_cold.read_answer && dut.u_ctx.u_cold.read_moving) move_buffer_reads++;
      end
  end

  // host port
  // a transfer that meets a reset of the register block may answer in reset
  bit host_saw_reset = 0;

  always @(posedge dut.register_reset or negedge qspi_cs_n)
    if (!qspi_cs_n && dut.register_reset) host_saw_reset = 1;

  task automatic host_write(logic [23:0] address, logic [31:0] data);
    logic [7:0] status;
    host_saw_reset = dut.register_reset;
    u_host.write(address, data, status);
    if (host_saw_reset) tb_host_in_reset(1, int'(address), int'(data), int'(status));
    else tb_host_result(1, int'(address), int'(data), int'(status));
  endtask

  task automatic host_read(logic [23:0] address, output logic [31:0] data);
    logic [7:0] status;
    host_saw_reset = dut.register_reset;
    u_host.read(address, data, status);
    if (host_saw_reset) tb_host_in_reset(0, int'(address), int'(data), int'(status));
    else tb_host_result(0, int'(address), int'(data), int'(status));
  endtask

  // chip select raised after a given number of clocks
  task automatic host_cut(bit write, logic [23:0] address, logic [31:0] data, int clocks);
    logic [7:0] command;
    logic [3:0] ignored;
    command = write ? 8'h02 : 8'h0B;
    u_host.cs_n = 0;
    #(u_host.OUTPUT_DELAY);
    for (int clock = 0; clock < clocks; clock++)
      if (clock < 2) u_host.clock_out(command[4*(1-clock) +: 4]);
      else if (clock < 8) u_host.clock_out(address[4*(7-clock) +: 4]);
      else if (write && clock < 16) u_host.clock_out(data[4*(15-clock) +: 4]);
      else u_host.clock_in(ignored);
    u_host.finish_transfer();
    tb_host_cut(int'(write), int'(address), int'(data), clocks);
  endtask

  task automatic flush();
    logic [31:0] value;
    realtime limit;
    host_write(24'h000060, 32'h1);
    limit = $realtime + 2.0e6;
    do begin
      #500;
      host_read(24'h000060, value);
    end while ((value[0] || !value[1]) && $realtime < limit);
    if (value[0] || !value[1])
      tb_error($sformatf("flush not completed, FLUSH reads %h", value));
  endtask

  // sdram image against the model, or into the model, every set either side touched
  function automatic void walk_image(bit load);
    int sets;
    int number;
    int words[8];
    logic [255:0] sector;
    if (u_sdram_model.written.first(number))
      do tb_sector_written(number); while (u_sdram_model.written.next(number));
    sets = tb_set_count();
    for (int index = 0; index < sets; index++) begin
      automatic int set_index = tb_set_at(index);
      for (int part = -1; part < 16; part++) begin
        number = part < 0 ? int'(tag_sector(15'(set_index))) :
                            int'(context_sector(15'(set_index), 2'(part >> 2), 2'(part & 3)));
        sector = u_sdram_model.read_sector(20'(number));
        for (int beat = 0; beat < 8; beat++) words[beat] = sector[32*beat +: 32];
        if (load) tb_load_sector(number, words);
        else tb_compare_sector(number, words);
      end
    end
  endfunction

  // A sector whose write a restart met keeps the scoreboard's copy, which is
  // checked against the SDRAM here, before the rest is reloaded.
  function automatic void reload_image();
    int number, words[8];
    logic [255:0] sector;
    number = tb_cut_sector();
    if (number >= 0) begin
      sector = u_sdram_model.read_sector(20'(number));
      for (int beat = 0; beat < 8; beat++) words[beat] = sector[32*beat +: 32];
      tb_cut_check(number, words, int'(u_sdram_model.sector_floating(20'(number))));
    end
    walk_image(1);
  endfunction

  task automatic compare_image();
    walk_image(0);
    tb_way_keys_report();
  endtask

  // a context written into the SDRAM model and the reference image at once,
  // stamped with the seconds and units of this moment
  function automatic void preset_context();
    int count, number, words[8];
    logic [255:0] sector;
    count = tb_preset_begin(int'(dut.u_ctx.now_seconds), int'(dut.u_ctx.now_units));
    for (int index = 0; index < count; index++) begin
      tb_preset_sector(index, number, words);
      for (int beat = 0; beat < 8; beat++) sector[32*beat +: 32] = words[beat];
      u_sdram_model.write_sector(20'(number), sector);
    end
  endfunction

  // the scan is stopped so that no record is being queued while the queue is read
  task automatic check_records();
    logic [31:0] value;
    host_write(24'h000084, 32'h0);
    #20000;
    host_read(24'h001110, value);
    host_read(24'h001160, value);
    host_read(24'h001114, value);
    host_read(24'h00111C, value);
    $display("record queue: RECORD_STATUS, RECORDS, RECORD_HOLD and MOVES read at %.1f us", $realtime / 1000.0);
  endtask

  task automatic compare_counters();
    logic [31:0] low, high;
    host_write(24'h000080, 32'h1);
    #2000;
    for (int p = 0; p < 4; p++)
      for (int index = 0; index < 24; index++) begin
        host_read(24'(32'h100 + 32'h100 * p + 8 * index), low);
        host_read(24'(32'h104 + 32'h100 * p + 8 * index), high);
        tb_counter(p, index, longint'({high, low}));
      end
  endtask

  // management bus and interrupt controls
  task automatic phy_set(int number, int operation, int register_number, int value);
    logic [15:0] word = 16'(value);
    logic [4:0] index = 5'(register_number);
    if (operation == 0)
      case (number)
        0: u_phy0.registers[index] = word;
        1: u_phy1.registers[index] = word;
        2: u_phy2.registers[index] = word;
        default: u_phy3.registers[index] = word;
      endcase
    else
      case (number)
        0: u_phy0.silent = value != 0;
        1: u_phy1.silent = value != 0;
        2: u_phy2.silent = value != 0;
        default: u_phy3.silent = value != 0;
      endcase
  endtask

  task automatic phy_check(int line, int number, int register_number, int value);
    logic [15:0] word;
    logic [4:0] index = 5'(register_number);
    case (number)
      0: word = u_phy0.registers[index];
      1: word = u_phy1.registers[index];
      2: word = u_phy2.registers[index];
      default: word = u_phy3.registers[index];
    endcase
    if (word != 16'(value))
      tb_error($sformatf("line %0d: PHY %0d register %0d holds %h, expected %h", line, number, register_number,
                         word, 16'(value)));
  endtask

  task automatic host_poll(int line, logic [23:0] address, logic [31:0] mask, logic [31:0] value, int limit_us);
    logic [31:0] data;
    realtime limit = $realtime + limit_us * 1000.0;
    forever begin
      host_read(address, data);
      if ((data & mask) == value) break;
      if ($realtime >= limit) begin
        tb_error($sformatf("line %0d: %06h reads %h after %0d us, waiting for %h under mask %h", line, address,
                           data, limit_us, value, mask));
        break;
      end
      #500;
    end
  endtask

  task automatic check_irq(int line, longint level);
    if (host_irq !== 1'(level))
      tb_error($sformatf("line %0d: host_irq is %b at %.1f ns, expected %0d", line, host_irq, $realtime, level));
  endtask

  // stimulus controls
  task automatic set_drift(int which, real ppm);
    case (which)
      0: port[0].u_source.ppm = ppm;
      1: port[1].u_source.ppm = ppm;
      2: port[2].u_source.ppm = ppm;
      3: port[3].u_source.ppm = ppm;
      default: osc_ppm = ppm;
    endcase
  endtask

  // a receive clock runs while the case has not stopped it and its link's relay is closed
  bit [3:0] clock_stopped = '0;
  bit [1:0] relay_open = '0;
  bit [3:0] path_held = '0;

  task automatic update_sources();
    port[0].u_source.running = !clock_stopped[0] && !relay_open[0];
    port[1].u_source.running = !clock_stopped[1] && !relay_open[0];
    port[2].u_source.running = !clock_stopped[2] && !relay_open[1];
    port[3].u_source.running = !clock_stopped[3] && !relay_open[1];
    for (int p = 0; p < 4; p++)
      if (!clock_stopped[p] && !relay_open[p / 2]) path_held[p] = 0;
  endtask

  task automatic set_running(int which, bit running);
    clock_stopped[which & 3] = !running;
    update_sources();
  endtask

  // a domain reset is forced on the synchronized reset that the top distributes
  task automatic reset_domain(int domain, longint duration);
    tb_domain_reset(domain);
    case (domain)
      0: begin force dut.rx_reset[0] = 1; #(duration * 1.0); release dut.rx_reset[0]; end
      1: begin force dut.rx_reset[1] = 1; #(duration * 1.0); release dut.rx_reset[1]; end
      2: begin force dut.rx_reset[2] = 1; #(duration * 1.0); release dut.rx_reset[2]; end
      3: begin force dut.rx_reset[3] = 1; #(duration * 1.0); release dut.rx_reset[3]; end
      4: begin force dut.tx_reset = 1; #(duration * 1.0); release dut.tx_reset; end
      5: begin force dut.engine_reset = 1; force dut.u_resets.ctx_reset = 1; #(duration * 1.0);
                release dut.engine_reset; release dut.u_resets.ctx_reset; end
      8: begin force dut.sdram_reset = 1; #(duration * 1.0); release dut.sdram_reset; end
      default: tb_error($sformatf("reset of domain %0d is not possible on this bench yet", domain));
    endcase
  endtask

  // the supervisor's restart request, into both synchronizers that it drives
  task automatic restart_engine(longint duration);
    force dut.engine_restart = 1;
    #(duration * 1.0);
    release dut.engine_restart;
  endtask

  // restart while a hot sector is written back: wait for the WRITE command of
  // the next hot sector on the SDRAM pins, then raise the restart request the
  // given number of SDRAM clock edges after it. An allocation's own hot
  // sector, which holds nothing but the key's high tag, is passed over, since
  // the model has no copy of it before the allocating commit
  function automatic bit allocation_hot_sector(sector_number_t number);
    sector_t data;
    if (!buffer_newest.exists(number)) return 0;
    data = buffer_newest[number];
    data[26:0] = '0;
    data[255:244] = '0;
    return data == '0;
  endfunction

  task automatic restart_in_write(int edges, longint duration);
    int writes, number, words[8];
    bit placed;
    realtime limit;
    sector_number_t key;
    writes = u_sdram_model.writes;
    limit = $realtime + 200000.0;
    forever begin
      @(posedge u_sdram_model.clk);
      if (u_sdram_model.writes != writes) begin
        writes = u_sdram_model.writes;
        number = u_sdram_model.last_write_sector;
        if (number[19] == 1'b0 && number[1:0] == 2'd0 && !allocation_hot_sector(sector_number_t'(number))) break;
      end
      if ($realtime > limit) begin
        tb_error("no hot sector written back within 200 us, so the restart was not made");
        return;
      end
    end
    repeat (edges) @(posedge u_sdram_model.clk);

    key = sector_number_t'(number);
    placed = buffer_newest.exists(key);
    for (int beat = 0; beat < 8; beat++) words[beat] = placed ? buffer_newest[key][32*beat +: 32] : 0;
    tb_write_restart(number, u_sdram_model.write_active ? u_sdram_model.write_beat : 8, int'(placed), words);

    force dut.engine_restart = 1;
    limit = $realtime + duration;
    while (!dut.sdram_reset && $realtime < limit) @(posedge u_sdram_model.clk);
    if (!dut.sdram_reset)
      $display("sdram controller not in reset %0d ns after the restart request", duration);
    else if (u_sdram_model.write_active)
      $display("sdram controller in reset at beat %0d of the write of sector %05x, %.1f ns", u_sdram_model.write_beat,
               number, $realtime);
    else
      $display("sdram controller in reset after the write of sector %05x, %.1f ns", number, $realtime);
    if ($realtime < limit) #(limit - $realtime);
    release dut.engine_restart;
  endtask

  task automatic sdram_stall(longint duration);
    force dut.sdram_read_valid = 0;
    #(duration * 1.0);
    release dut.sdram_read_valid;
  endtask

  // both sides of the controller's command handshake are held, so commands wait in
  // the crossing and the cold unit and none is lost, while refresh goes on. The
  // controller takes a command only with its column command, so the hold starts
  // with no command under way, or that command would be issued twice
  task automatic sdram_hold(longint duration);
    do @(negedge dut.u_sdram.sdram_clk);
    while (dut.u_sdram.u_controller.column_pending || dut.u_sdram.u_controller.activate);
    force dut.u_sdram.local_command_valid = 0;
    force dut.u_sdram.local_command_ready = 0;
    #(duration * 1.0);
    release dut.u_sdram.local_command_valid;
    release dut.u_sdram.local_command_ready;
  endtask

  // bypass relays
  // A relay releases when its heartbeat has held one level for 100 us. It then
  // joins the link's two PHYs, so the FPGA loses both receive clocks of the link
  // until the heartbeat toggles again and the PHYs have linked up.
  localparam realtime HEARTBEAT_HALF_PERIOD = 50000.0;
  bit relays_modelled = 0;
  realtime relay_link_up = 20000.0;
  realtime heartbeat_edge [2] = '{0.0, 0.0};
  realtime heartbeat_last_edge [2];
  realtime relay_released_at [2];
  realtime heartbeat_restart [2] = '{-1.0, -1.0};
  int relay_releases [2] = '{0, 0};

  always @(heartbeat_a) begin
    heartbeat_edge[0] = $realtime;
    if (relay_open[0] && heartbeat_restart[0] < 0) heartbeat_restart[0] = $realtime;
  end

  always @(heartbeat_b) begin
    heartbeat_edge[1] = $realtime;
    if (relay_open[1] && heartbeat_restart[1] < 0) heartbeat_restart[1] = $realtime;
  end

  initial
    forever begin
      #1000;
      for (int link = 0; link < 2; link++)
        if (relays_modelled && !relay_open[link] && $realtime - heartbeat_edge[link] > 100000.0) begin
          relay_open[link] = 1;
          relay_releases[link]++;
          relay_released_at[link] = $realtime;
          heartbeat_last_edge[link] = heartbeat_edge[link];
          heartbeat_restart[link] = -1.0;
          $display("%.1f us: relays of link %s released", $realtime / 1000.0, link == 0 ? "A" : "B");
          update_sources();
        end else if (relay_open[link] && heartbeat_restart[link] >= 0
                     && $realtime - heartbeat_restart[link] >= relay_link_up) begin
          relay_open[link] = 0;
          $display("%.1f us: relays of link %s closed, heartbeat restarted at %.1f us", $realtime / 1000.0,
                   link == 0 ? "A" : "B", heartbeat_restart[link] / 1000.0);
          update_sources();
        end
    end

  // supervisor checks, timed from the last fault
  realtime fault_at = 0.0;
  string fault_name = "start";
  int releases_at_fault [2] = '{0, 0};
  int restarts_at_fault = 0;
  int engine_restarts = 0;

  always @(posedge dut.engine_restart) engine_restarts++;

  task automatic note_fault(string name);
    fault_at = $realtime;
    fault_name = name;
    releases_at_fault = relay_releases;
    restarts_at_fault = engine_restarts;
  endtask

  function automatic string fault_text(int which);
    case (which)
      0: return "the SDRAM reads stalled";
      1: return "receive clock 0 stopped";
      2: return "receive clock 1 stopped";
      3: return "receive clock 2 stopped";
      4: return "receive clock 3 stopped";
      5: return "the context clock stopped";
      6: return "the oscillator stopped";
      default: return "the mark";
    endcase
  endfunction

  function automatic bit link_in_service(int link);
    return link == 0 ? dut.link_in_service[0] : dut.link_in_service[1];
  endfunction

  task automatic check_heartbeat_stop(int link, longint limit_us);
    string name;
    realtime give_up, stopped;
    name = link == 0 ? "A" : "B";
    give_up = fault_at + limit_us * 1000.0 + 100000.0 + 2000.0;
    while (relay_releases[link] == releases_at_fault[link] && $realtime < give_up) #1000;
    if (relay_releases[link] == releases_at_fault[link]) begin
      $display("supervisor: heartbeat %s still running %.1f us after %s, limit %0d us", name,
               ($realtime - fault_at) / 1000.0, fault_name, limit_us);
      tb_error($sformatf("heartbeat %s did not stop within %0d us of %s", name, limit_us, fault_name));
      return;
    end
    // the heartbeat has stopped from the first edge it misses, half a period after its last one
    stopped = heartbeat_last_edge[link] + HEARTBEAT_HALF_PERIOD - fault_at;
    $display("supervisor: heartbeat %s stopped %.1f us after %s (last edge at %.1f us), limit %0d us", name,
             stopped / 1000.0, fault_name, (heartbeat_last_edge[link] - fault_at) / 1000.0, limit_us);
    if (stopped > limit_us * 1000.0)
      tb_error($sformatf("heartbeat %s stopped %.1f us after %s, limit %0d us", name, stopped / 1000.0, fault_name,
                         limit_us));
  endtask

  // links 0 and 1 back in service, 2 and 3 in their probe with the relays closed again
  task automatic check_service(int which, longint limit_us);
    string name, state;
    realtime give_up;
    int link;
    bit probe;
    link = which & 1;
    probe = which >= 2;
    name = link == 0 ? "A" : "B";
    state = probe ? "probing with its relays closed" : "back in service";
    give_up = $realtime + limit_us * 1000.0;
    while (!((probe || link_in_service(link)) && !relay_open[link]
             && relay_releases[link] > releases_at_fault[link]) && $realtime < give_up) #1000;
    if (!((probe || link_in_service(link)) && !relay_open[link] && relay_releases[link] > releases_at_fault[link])) begin
      $display("supervisor: link %s not %s %.1f us after %s", name, state, ($realtime - fault_at) / 1000.0,
               fault_name);
      tb_error($sformatf("link %s not %s within %0d us", name, state, limit_us));
      return;
    end
    $display("supervisor: link %s %s %.1f us after %s, %.1f us after its relays released", name, state,
             ($realtime - fault_at) / 1000.0, fault_name, ($realtime - relay_released_at[link]) / 1000.0);
  endtask

  // counts since the last fault: 0 and 1 relay releases of link A and B, 2 engine restarts
  task automatic check_count(int what, longint expected);
    int seen;
    string name;
    case (what)
      0: begin seen = relay_releases[0] - releases_at_fault[0]; name = "relay releases of link A"; end
      1: begin seen = relay_releases[1] - releases_at_fault[1]; name = "relay releases of link B"; end
      default: begin seen = engine_restarts - restarts_at_fault; name = "engine restarts"; end
    endcase
    $display("supervisor: %0d %s since %s", seen, name, fault_name);
    if (seen != expected) tb_error($sformatf("%0d %s since %s, expected %0d", seen, name, fault_name, expected));
  endtask

  task automatic stop_context_clock(longint duration);
    note_fault(fault_text(5));
    force dut.ctx_clk = 1'b0;
    #(duration * 1.0);
    release dut.ctx_clk;
  endtask

  // frame path of a port on its context and transmit sides
  function automatic bit path_down(int p, bit transmit);
    case (p)
      0: return transmit ? dut.port[0].u_ingress.port_down_tx : dut.port[0].u_ingress.port_down_ctx;
      1: return transmit ? dut.port[1].u_ingress.port_down_tx : dut.port[1].u_ingress.port_down_ctx;
      2: return transmit ? dut.port[2].u_ingress.port_down_tx : dut.port[2].u_ingress.port_down_ctx;
      default: return transmit ? dut.port[3].u_ingress.port_down_tx : dut.port[3].u_ingress.port_down_ctx;
    endcase
  endfunction

  // once seen in reset, a frame path stays there until its receive clock runs
  for (genvar p = 0; p < 4; p++) begin : path_watch
    always @(negedge dut.port[p].u_ingress.port_down_ctx or negedge dut.port[p].u_ingress.port_down_tx)
      if (path_held[p] && !port[p].u_source.running)
        tb_error($sformatf("port %0d frame path left reset at %.1f ns with its receive clock stopped", p,
                           $realtime));
  end

  task automatic check_path_reset(int p, longint limit_us);
    realtime give_up, entered [2];
    string side [2] = '{"context", "transmit"};
    give_up = fault_at + limit_us * 1000.0;
    entered = '{-1.0, -1.0};
    forever begin
      for (int s = 0; s < 2; s++)
        if (entered[s] < 0 && path_down(p, s)) entered[s] = $realtime;
      if ((entered[0] >= 0 && entered[1] >= 0) || $realtime >= give_up) break;
      #10;
    end
    for (int s = 0; s < 2; s++)
      if (entered[s] < 0) begin
        $display("supervisor: port %0d frame path not in reset on its %s side %.1f us after %s", p, side[s],
                 ($realtime - fault_at) / 1000.0, fault_name);
        tb_error($sformatf("port %0d frame path not in reset on its %s side within %0d us of %s", p, side[s],
                           limit_us, fault_name));
      end else
        $display("supervisor: port %0d frame path in reset on its %s side %.2f us after %s, limit %0d us", p,
                 side[s], (entered[s] - fault_at) / 1000.0, fault_name, limit_us);
    if (entered[0] >= 0 && entered[1] >= 0) path_held[p] = 1;
  endtask

  // Under Verilator the PLL model's stop detector clears its running flag and
  // stops the outputs, but LOCK, assigned from that flag, keeps its value. The
  // flag is therefore polled during a stop and LOCK is forced low while it is
  // clear, which gives the design the loss of lock that the model describes.
  bit lock_bridged = 0;

  task automatic bridge_lock();
    while (!osc_running || lock_bridged) begin
      if (!dut.u_clocks.u_pll.running && !lock_bridged) begin
        force dut.pll_locked = 1'b0;
        lock_bridged = 1;
        lock_lost = 1;
        $display("supervisor: PLL lost lock %.1f ns after the oscillator stopped", $realtime - fault_at);
      end else if (dut.u_clocks.u_pll.running && lock_bridged) begin
        release dut.pll_locked;
        lock_bridged = 0;
        $display("supervisor: PLL locked again at %.1f us", $realtime / 1000.0);
      end
      #10;
    end
  endtask

  // The oscillator stops, so the PLL drops its lock and its clocks, and every
  // domain but the supervisor's is held in reset until it locks again. The
  // design clears only TAG_CLEAR_SETS sets, so the SDRAM model's memory is
  // cleared instead.
  task automatic stop_oscillator(longint duration);
    int stops, initializations;
    realtime back;
    note_fault(fault_text(6));
    stops = u_sdram_model.clock_stops;
    initializations = u_sdram_model.initializations;
    osc_running = 0;
    fork bridge_lock(); join_none
    #(duration * 1.0);
    if (dut.u_clocks.u_pll.running || !lock_bridged)
      tb_error($sformatf("PLL still locked %0d ns after the oscillator stopped", duration));
    osc_running = 1;
    back = $realtime;

    // A handshake frozen by the stop can complete at the first context edge
    // after the PLL locks again, before the context reset register takes the
    // reset, so the scoreboard starts afresh only once that register is set.
    while (!dut.u_ctx.reset && $realtime < back + 50000.0) #10;
    if (!dut.u_ctx.reset) tb_error("context domain not in reset 50 us after the oscillator returned");
    u_sdram_model.memory_clear();
    tb_whole_reset($realtime);
    wait_for_design($realtime + 200000.0);
    $display("supervisor: oscillator back at %.1f us, design out of reset %.1f us later", back / 1000.0,
             ($realtime - back) / 1000.0);
    if (u_sdram_model.clock_stops != stops + 1)
      tb_error($sformatf("sdram model saw %0d clock stops, expected 1", u_sdram_model.clock_stops - stops));
    if (u_sdram_model.initializations != initializations + 1)
      tb_error($sformatf("sdram initialized %0d times after the oscillator returned, expected once",
                         u_sdram_model.initializations - initializations));
  endtask

  // port restarts and receive resets, for the harness's lost-frame bounds
  for (genvar p = 0; p < 4; p++) begin : restart_watch
    always @(dut.port[p].u_ingress.path_reset) tb_port_reset(p, int'(dut.port[p].u_ingress.path_reset), $realtime);
    always @(dut.rx_reset[p]) tb_rx_reset(p, int'(dut.rx_reset[p]), $realtime);
  end

  always @(dut.tx_reset) tb_transmit_reset(int'(dut.tx_reset), $realtime);
  always @(posedge dut.register_reset) tb_register_reset($realtime);

  // board reset and loss of lock
  // The design clears every tag sector after such a reset, which the bench
  // skips for time, so the SDRAM model's memory is cleared instead. A loss of
  // lock is forced on LOCK with the clocks running, and osc_stop stops the
  // oscillator itself.
  task automatic wait_for_design(realtime limit);
    wait (dut.pll_locked || $realtime > limit);
    while ((dut.engine_reset || dut.tx_reset || dut.sdram_reset || !dut.u_sdram.init_done) && $realtime < limit) #100;
    if ($realtime >= limit) tb_error("design not out of reset after 200 us");

    // the banks clear their 1,024 entries (about 11 us) before they take an operation
    #12000;
  endtask

  task automatic whole_reset(bit board, longint duration);
    logic [31:0] value;
    if (board) board_reset_n = 0;
    else force dut.pll_locked = 1'b0;
    #1000;
    u_sdram_model.memory_clear();
    tb_whole_reset($realtime);
    host_read(24'h000000, value);
    if (duration > 1000) #((duration - 1000) * 1.0);
    board_reset_n = 1;
    release dut.pll_locked;
    wait_for_design($realtime + 200000.0);
    host_read(24'h000000, value);
  endtask

  // the cold unit issues no buffer write, while reads go on, so entries stay in
  // the write-back buffer and misses are answered from it
  task automatic write_hold(longint duration);
    writes_held = 1;
    force dut.u_ctx.u_cold.wb_issue_ready = 0;
    #(duration * 1.0);
    release dut.u_ctx.u_cold.wb_issue_ready;
    writes_held = 0;
  endtask

  // both sides of the verdict handshake are held, so verdicts wait in the
  // context core and frames collect in the packet buffers
  task automatic verdict_hold(longint duration);
    force dut.verdict_valid = '0;
    force dut.verdict_ready = '0;
    #(duration * 1.0);
    release dut.verdict_valid;
    release dut.verdict_ready;
  endtask

  // requests held at the port boundary by a full context-domain intake, not
  // by the wait for their reorder slot
  longint intake_blocked = 0;

  always @(posedge dut.u_ctx.clk)
    if (!dut.u_ctx.reset)
      for (int p = 0; p < 4; p++)
        if (dut.u_ctx.request_valid[p] && !dut.u_ctx.restart[p] && !dut.u_ctx.intake_room[p]) intake_blocked++;

  // miss table occupancy, over the run and since the last mark
  int miss_peak = 0;
  int phase_miss_peak = 0;

  always @(posedge dut.u_ctx.clk)
    if (!dut.u_ctx.u_cold.reset) begin
      if (int'(dut.u_ctx.u_cold.entries_used) > miss_peak) miss_peak = int'(dut.u_ctx.u_cold.entries_used);
      if (int'(dut.u_ctx.u_cold.entries_used) > phase_miss_peak)
        phase_miss_peak = int'(dut.u_ctx.u_cold.entries_used);
    end

  // a new miss takes an entry only while fewer than MISS_BOUND are in use; a
  // request at a change of the bound may see either value, so the highest
  // bound of the last 8 cycles applies
  int entries_before = 0;
  int bound_history[8] = '{default: 16};

  always @(posedge dut.u_ctx.clk) begin
    automatic int used = int'(dut.u_ctx.u_cold.entries_used);
    automatic int bound = 0;
    for (int k = 7; k > 0; k--) bound_history[k] = bound_history[k - 1];
    bound_history[0] = int'(dut.u_ctx.settings.miss_bound);
    foreach (bound_history[k]) if (bound_history[k] > bound) bound = bound_history[k];
    if (dut.u_ctx.u_cold.reset) used = 0;
    else if (used > entries_before && used > bound)
      tb_error($sformatf("miss table took its entry %0d at %.1f ns with MISS_BOUND %0d", used, $realtime, bound));
    entries_before = used;
  end

  // a mark closes the previous phase of a long case
  realtime phase_start = -1.0;
  int phase_bursts = 0;

  task automatic mark_phase(string test);
    automatic int bursts = u_sdram_model.reads + u_sdram_model.writes;
    if (phase_start >= 0)
      $display("%s: phase from %.0f to %.0f ns, sdram %.1f MB/s, miss table peak %0d entries", test, phase_start,
               $realtime, 32.0e3 * (bursts - phase_bursts) / ($realtime - phase_start), phase_miss_peak);
    phase_start = $realtime;
    phase_bursts = bursts;
    phase_miss_peak = 0;
  endtask

  // burst count each microsecond, for the bandwidth over the traffic
  int burst_history[$];

  initial
    forever begin
      burst_history.push_back(u_sdram_model.reads + u_sdram_model.writes);
      #1000;
    end

  // test sequence
  initial begin
    string path, test;
    int errors, kind, which, address, data, line, phase;
    longint value;
    logic [31:0] read_data;

    if (!$value$plusargs("case=%s", path)) path = "";
    if (!$value$plusargs("test=%s", test)) test = "tb_top";
    if ($value$plusargs("phase=%d", phase)) tb_phase(phase);
    if (tb_open(path, test, 0) != 0) begin
      $display("FAIL %s: case file not read", test);
      $finish;
    end

    #1000;
    board_reset_n = 1;
    wait_for_design($realtime + 200000.0);
    host_read(24'h000000, read_data);
    host_read(24'h000004, read_data);

    forever begin
      line = tb_next_command($realtime, kind, which, value, address, data);
      if (kind == 0) break;
      case (kind)
        2: #(value * 1.0);
        3: flush();
        4: host_write(24'(address), data);
        5: host_read(24'(address), read_data);
        6: sdram_stall(value);
        7: reset_domain(which, value);
        8: set_running(which, 0);
        9: set_running(which, 1);
        10: set_drift(which, value / 1000.0);
        12: sdram_hold(value);
        16: phy_set(which, int'(value), address, data);
        17: phy_check(line, which, address, data);
        18: host_poll(line, 24'(address), data, 32'(value), which);
        19: check_irq(line, value);
        40: compare_counters();
        41: restart_engine(value);
        44: restart_in_write(which, value);
        20: begin relays_modelled = value != 0; if (value > 1) relay_link_up = value * 1.0; end
        21: note_fault(fault_text(which));
        22: stop_context_clock(value);
        23: check_heartbeat_stop(which, value);
        24: check_service(which, value);
        25: check_count(which, value);
        26: whole_reset(1, value);
        27: whole_reset(0, value);
        28: host_cut(which != 0, 24'(address), data, int'(value));
        29: if (which == 0) fork sdram_hold(value); join_none
            else fork sdram_stall(value); join_none
        30: write_hold(value);
        31: begin
          while (!tb_drained()) #200;
          tb_expect_verdicts(int'(value));
        end
        32: while (!tb_drained()) #200;
        33: verdict_hold(value);
        36: mark_phase(test);
        42: check_path_reset(which, value);
        43: stop_oscillator(value);
        45: preset_context();
        default: tb_error($sformatf("line %0d: command %0d", line, kind));
      endcase
    end

    // a long case queues all its frames at once, so the drain has no fixed limit
    // here; the limit_us watchdog below ends a run that never drains
    while (!tb_drained()) #200;
    #2000;
    if (METER) check_records();
    flush();
    compare_image();
    compare_counters();

    tb_intake_blocked(intake_blocked);
    if (METER) tb_move_races(move_write_backs, move_buffer_reads);
    errors = tb_finish($realtime);
    begin
      real first, last;
      int from, to;
      tb_traffic_window(first, last);
      from = int'(first / 1000.0);
      to = int'(last / 1000.0);
      if (to >= burst_history.size()) to = burst_history.size() - 1;
      if (first >= 0 && to > from)
        $display("%s: sdram %0d reads, %0d writes, %0d refreshes, %.1f MB/s while frames arrived (286 planned)",
                 test, u_sdram_model.reads, u_sdram_model.writes, u_sdram_model.refreshes,
                 32.0 * (burst_history[to] - burst_history[from]) / (1.0 * (to - from)));
    end
    $display("%s: miss table peak %0d entries, bound %0d", test, miss_peak, int'(dut.u_ctx.settings.miss_bound));
    $display("%s: command register refills checked, %0d after a take and %0d into an empty register",
             test, refill_after_take, refill_from_empty);
    $display("%s: mdio reads answered %0d %0d %0d %0d, writes taken %0d %0d %0d %0d (PHY 0 to 3)", test,
             u_phy0.answers, u_phy1.answers, u_phy2.answers, u_phy3.answers,
             u_phy0.writes, u_phy1.writes, u_phy2.writes, u_phy3.writes);
    $display("%s: write-back buffer answers checked, %0d", test, buffer_answers);
    if (METER) $display("%s: update times checked against the unit count, %0d", test, units_checked);
    $display("%s: sdram controller restarts without the power-up wait, %0d", test, sdram_warm_starts);
    errors += u_sdram_model.violations;
    if (errors == 0) $display("PASS %s", test);
    else $display("FAIL %s", test);
    $finish;
  end

  initial begin
    longint limit_us;
    if (!$value$plusargs("limit_us=%d", limit_us)) limit_us = 20000;
    #(limit_us * 1000.0);
    tb_error($sformatf("simulation passed %0d us", limit_us));
    void'(tb_finish($realtime));
    $display("FAIL time-out");
    $finish;
  end

endmodule

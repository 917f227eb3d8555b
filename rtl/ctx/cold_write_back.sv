module cold_write_back import ct_pkg::*; #(
  parameter int SLOTS = 16
) (
  input  logic clk,
  input  logic reset,

  // one new write a cycle, zero sectors arrive as zero data
  input  logic insert_valid,
  input  logic [SECTOR_NUMBER_BITS-1:0] insert_sector_number,
  input  sector_t insert_data,

  // search for a sector still on its way to the sdram
  input  logic [SECTOR_NUMBER_BITS-1:0] search_sector_number,
  output logic search_pending,
  output logic search_hit,
  output logic [$clog2(SLOTS)-1:0] search_slot,

  // data of a slot found by an earlier search
  input  logic [$clog2(SLOTS)-1:0] answer_slot,
  output sector_t answer_data,

  // oldest write not yet issued
  output logic issue_valid,
  input  logic issue_ready,
  output logic [SECTOR_NUMBER_BITS-1:0] issue_sector_number,
  output logic [SDRAM_ID_BITS-1:0] issue_id,
  output sector_t issue_data,

  input  logic done_valid,
  input  logic [SDRAM_ID_BITS-1:0] done_id,

  output logic [$clog2(SLOTS+1)-1:0] used
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] superseded;
  logic [SECTOR_NUMBER_BITS-1:0] sector_number [SLOTS];
  sector_t memory [SLOTS];

  // issue order is insertion order, so two writes of one sector reach the
  // sdram oldest first
  logic [SLOT_BITS-1:0] order [SLOTS];
  logic [SLOT_BITS-1:0] order_head;
  logic [SLOT_BITS-1:0] order_tail;
  logic [$clog2(SLOTS+1)-1:0] order_count;

  // lowest free entry, registered: the slot taken by an insert is left out
  // of the next pick, so inserts may follow each other
  logic [SLOT_BITS-1:0] free_slot;
  logic free_found;
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] idle;
  logic [SLOTS-1:0] free_isolated;
  logic [SLOT_BITS-1:0] free_next;
  always_comb begin
    taken = insert_valid ? SLOTS'(1) << free_slot : '0;
    idle = ~(live | taken);
    free_isolated = idle & (~idle + 1'b1);
    free_next = '0;
    for (int index = 0; index < SLOTS; index++)
      if (free_isolated[index]) free_next = free_next | SLOT_BITS'(index);
  end

  always_ff @(posedge clk)
    if (reset) begin
      free_slot <= '0;
      free_found <= 1'b1;
    end else begin
      free_slot <= free_next;
      free_found <= idle != '0;
    end

  // the insert and the search have their own comparators; a search in the
  // cycle of an insert misses the new entry, so the caller repeats it. At
  // most one live entry of a sector is not superseded
  logic [SLOTS-1:0] sector_match;
  logic [SLOTS-1:0] search_match;
  always_comb begin
    search_slot = '0;
    for (int index = 0; index < SLOTS; index++) begin
      sector_match[index] = live[index] && sector_number[index] == insert_sector_number;
      search_match[index] = live[index] && sector_number[index] == search_sector_number;
      if (search_match[index] && !superseded[index]) search_slot = search_slot | SLOT_BITS'(index);
    end
  end

  assign search_pending = search_match != '0;
  assign search_hit = (search_match & ~superseded) != '0;
  assign answer_data = memory[answer_slot];

  // issue
  logic [SLOT_BITS-1:0] issue_slot;
  assign issue_slot = order[order_head];
  assign issue_sector_number = sector_number[issue_slot];
  assign issue_id = SDRAM_ID_BITS'(issue_slot);
  assign issue_data = memory[issue_slot];

  always_ff @(posedge clk)
    if (insert_valid) memory[free_slot] <= insert_data;

  always_ff @(posedge clk)
    if (reset) begin
      live <= '0;
      superseded <= '0;
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      issue_valid <= 1'b0;
      used <= '0;
    end else begin
      if (insert_valid) begin
        live[free_slot] <= 1'b1;
        superseded <= superseded | sector_match;
        superseded[free_slot] <= 1'b0;
        sector_number[free_slot] <= insert_sector_number;
        order[order_tail] <= free_slot;
        order_tail <= SLOT_BITS'(order_tail + 1'b1);
      end
      if (issue_valid && issue_ready) order_head <= SLOT_BITS'(order_head + 1'b1);
      order_count <= order_count + ($bits(order_count))'(insert_valid)
          - ($bits(order_count))'(issue_valid && issue_ready);
      // issue_valid is order_count != 0, kept as a flip-flop
      issue_valid <= insert_valid || order_count > ($bits(order_count))'(1) || (order_count == 1 && !issue_ready);
      if (done_valid && !done_id[SDRAM_ID_BITS-1]) begin
        live[SLOT_BITS'(done_id)] <= 1'b0;
        superseded[SLOT_BITS'(done_id)] <= 1'b0;
      end
      used <= used + ($bits(used))'(insert_valid)
          - ($bits(used))'(done_valid && !done_id[SDRAM_ID_BITS-1]);
    end

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!reset) begin
      assert (!(insert_valid && !free_found)) else $error("write-back buffer overrun");
      assert (issue_valid == (order_count != '0)) else $error("write-back issue flag out of step");
      assert (!(done_valid && !done_id[SDRAM_ID_BITS-1] && !live[SLOT_BITS'(done_id)]))
        else $error("write-done token %0d for a free write-back entry", done_id);
    end
`endif

endmodule

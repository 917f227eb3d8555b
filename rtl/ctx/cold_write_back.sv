module cold_write_back import ct_pkg::*; #(
  parameter int SLOTS = 16
) (
  input  logic clk,
  input  logic reset,

  // one new write a cycle, zero sectors arrive as zero data
  input  logic insert_valid,
  input  logic [SECTOR_NUMBER_BITS-1:0] insert_sector_number,
  input  sector_t insert_data,
  output logic [$clog2(SLOTS)-1:0] insert_slot,

  // search for a sector still on its way to the sdram
  input  logic [SECTOR_NUMBER_BITS-1:0] search_sector_number,
  output logic [SLOTS-1:0] search_match,
  output logic [SLOTS-1:0] search_live,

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

  output logic [$clog2(SLOTS+1)-1:0] used,
  output logic half
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] superseded;
  logic [SECTOR_NUMBER_BITS-1:0] sector_number [SLOTS];
  sector_t memory [SLOTS];

  // issue order is insertion order, so two writes of one sector reach the
  // sdram oldest first. The order keeps the sector number beside the slot,
  // which saves a wide read of the comparator flip-flops
  logic [SLOT_BITS-1:0] order [SLOTS];
  logic [SECTOR_NUMBER_BITS-1:0] order_number [SLOTS];
  logic [SLOT_BITS-1:0] order_head;
  logic [SLOT_BITS-1:0] order_tail;
  logic [$clog2(SLOTS+1)-1:0] order_count;

  // lowest free entry, registered: the slot taken by an insert is left out
  // of the next pick, so inserts may follow each other. Both picks are
  // formed ahead and the insert only selects one
  logic [SLOT_BITS-1:0] free_slot;
  logic free_found;
  logic [SLOTS-1:0] idle;
  logic [SLOTS-1:0] idle_after;
  always_comb begin
    idle = ~live;
    idle_after = ~live & ~(SLOTS'(1) << free_slot);
  end

  function automatic logic [SLOT_BITS-1:0] lowest(logic [SLOTS-1:0] bits);
    logic [SLOTS-1:0] isolated;
    logic [SLOT_BITS-1:0] index;
    isolated = bits & (~bits + 1'b1);
    index = '0;
    for (int position = 0; position < SLOTS; position++)
      if (isolated[position]) index = index | SLOT_BITS'(position);
    return index;
  endfunction

  always_ff @(posedge clk)
    if (reset) begin
      free_slot <= '0;
      free_found <= 1'b1;
    end else begin
      free_slot <= insert_valid ? lowest(idle_after) : lowest(idle);
      free_found <= insert_valid ? idle_after != '0 : idle != '0;
    end

  // the insert and the search have their own comparators; a search in the
  // cycle of an insert misses the new entry, so the caller repeats it. At
  // most one live entry of a sector is not superseded
  logic [SLOTS-1:0] sector_match;
  always_comb
    for (int index = 0; index < SLOTS; index++) begin
      sector_match[index] = live[index] && sector_number[index] == insert_sector_number;
      search_match[index] = live[index] && sector_number[index] == search_sector_number;
    end

  assign search_live = search_match & ~superseded;
  assign answer_data = memory[answer_slot];

  // issue
  logic [SLOT_BITS-1:0] issue_slot;
  assign issue_slot = order[order_head];
  assign issue_sector_number = order_number[order_head];
  assign issue_id = SDRAM_ID_BITS'(issue_slot);
  assign issue_data = memory[issue_slot];

  assign insert_slot = free_slot;

  always_ff @(posedge clk)
    if (insert_valid) memory[free_slot] <= insert_data;

  always_ff @(posedge clk)
    if (insert_valid) order_number[order_tail] <= insert_sector_number;

  logic [$clog2(SLOTS+1)-1:0] used_next;
  assign used_next = used + ($bits(used))'(insert_valid) - ($bits(used))'(done_valid && !done_id[SDRAM_ID_BITS-1]);

  always_ff @(posedge clk)
    if (reset) begin
      live <= '0;
      superseded <= '0;
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
      issue_valid <= 1'b0;
      used <= '0;
      half <= 1'b0;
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
      used <= used_next;
      half <= used_next >= ($bits(used))'(SLOTS / 2);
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

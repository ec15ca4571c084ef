module exi_lock_partition
  import exi_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,

  // shared holds of the contexts
  input  logic                           acq_valid,
  input  logic [WALK_CONTEXTS-1:0]       acq_ctx,
  input  logic [7:0]                     acq_row,
  input  logic [21:0]                    acq_tag,
  output logic                           acq_ok,
  input  logic [WALK_CONTEXTS-1:0]       release_ctx,
  input  logic [WALK_CONTEXTS-1:0][7:0]  hold_row,
  input  logic [WALK_CONTEXTS-1:0][21:0] hold_tag,
  output logic [WALK_CONTEXTS-1:0]       hold,

  // exclusive hold of the engine
  input  logic                           eng_lock_valid,
  input  logic [7:0]                     eng_lock_row,
  input  logic [21:0]                    eng_lock_tag,
  output logic                           eng_lock_grant,
  input  logic                           eng_lock_release,

  output logic                           lock_retry
);

  // a waiting or holding engine refuses new readers of its head
  assign acq_ok = ~(eng_lock_valid & (acq_row == eng_lock_row) & (acq_tag == eng_lock_tag));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      hold <= (hold & ~release_ctx) | (acq_ctx & {WALK_CONTEXTS{acq_valid & acq_ok}});
    end
  end

  // engine grant once no reader holds the head
  logic [WALK_CONTEXTS-1:0] reader_on_head;
  logic                     readers;

  always_comb begin
    for (int c = 0; c < WALK_CONTEXTS; c++) begin
      reader_on_head[c] = hold[c] & (hold_row[c] == eng_lock_row) & (hold_tag[c] == eng_lock_tag);
    end
  end

  assign readers = |reader_on_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eng_lock_grant <= 1'b0;
      lock_retry <= 1'b0;
    end else begin
      eng_lock_grant <= eng_lock_valid & ~eng_lock_release & (eng_lock_grant | ~readers);
      lock_retry <= eng_lock_release;
    end
  end

endmodule

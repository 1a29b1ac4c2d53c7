// ----------------------------------------------------------------------
// srch_cand_list.sv
// Sorted list of the eight strongest candidates
// ----------------------------------------------------------------------

module srch_cand_list
  import srch_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst,
  input  logic                            scan_en,
  input  logic                            abort,
  input  logic                            stream_busy,
  input  logic                            insert_valid,
  input  logic                            insert_final,
  input  logic [15:0]                     insert_energy,
  input  logic [HYP_BITS-1:0]             insert_hyp,
  input  logic [7:0]                      insert_offset,
  input  logic [15:0]                     insert_angle,
  input  logic [$clog2(LIST_ENTRIES)-1:0] read_index,
  output logic [15:0]                     read_energy,
  output logic [HYP_BITS-1:0]             read_hyp,
  output logic [7:0]                      read_offset,
  output logic [15:0]                     read_angle,
  output logic                            list_final
);

  localparam int N = LIST_ENTRIES;

  logic [N-1:0]          entry_valid;
  logic [15:0]           entry_energy [N];
  logic [HYP_BITS-1:0]   entry_hyp [N];
  logic [7:0]            entry_offset [N];
  logic [15:0]           entry_angle [N];

  // Insert request
  // The first sum of the last burst empties the list in the same cycle as its own insertion.
  logic collecting;
  logic accept;
  logic restart;
  logic clear;

  assign accept  = insert_valid & ~abort;
  assign restart = accept & ~collecting;
  assign clear   = abort & ~stream_busy;

  always_ff @(posedge clk) begin
    if (rst || abort) begin
      collecting <= 1'b0;
    end else if (accept && insert_final) begin
      collecting <= 1'b0;
    end else if (accept) begin
      collecting <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      list_final <= 1'b0;
    end else begin
      list_final <= accept & insert_final;
    end
  end

  // Compare against every entry
  logic [N-1:0] present;
  logic [N-1:0] match;
  logic [N-1:0] weaker;

  always_comb begin
    for (int entry = 0; entry < N; entry++) begin
      present[entry] = entry_valid[entry] & ~restart;
      match[entry]   = present[entry] & (entry_hyp[entry] == insert_hyp);
      weaker[entry]  = ~present[entry] | (entry_energy[entry] < insert_energy);
    end
  end

  // Placement
  // The new sum goes to the first weaker entry. Entries from there down to the repeated
  // hypothesis, or to the end of the list, move down one place.
  logic         any_match;
  logic         drop;
  logic         place;
  logic [N-1:0] after_place;
  logic [N-1:0] through;
  logic [N-1:0] write_new;
  logic [N-1:0] move_down;

  assign any_match = |match;
  assign drop      = any_match ? ~|(match & weaker) : ~|weaker;
  assign place     = accept & ~drop;

  assign after_place[0] = 1'b0;
  assign through[N-1]   = ~any_match | match[N-1];

  for (genvar entry = 1; entry < N; entry++) begin : g_after
    assign after_place[entry] = after_place[entry-1] | weaker[entry-1];
  end

  for (genvar entry = 0; entry < N - 1; entry++) begin : g_through
    assign through[entry] = through[entry+1] | match[entry];
  end

  assign write_new = {N{place}} & weaker & ~after_place;
  assign move_down = {N{place}} & after_place & through;

  // List registers
  logic list_enable;
  logic list_clk;

  assign list_enable = rst | clear | accept;

  clock_gate u_list_gate (
    .clk     (clk),
    .enable  (list_enable),
    .scan_en (scan_en),
    .gclk    (list_clk)
  );

  always_ff @(posedge list_clk) begin
    if (rst || clear) begin
      entry_valid <= '0;
    end else begin
      entry_valid[0] <= write_new[0] | present[0];
      for (int entry = 1; entry < N; entry++) begin
        if (write_new[entry]) begin
          entry_valid[entry] <= 1'b1;
        end else if (move_down[entry]) begin
          entry_valid[entry] <= present[entry-1];
        end else begin
          entry_valid[entry] <= present[entry];
        end
      end
    end
  end

  always_ff @(posedge list_clk) begin
    if (write_new[0]) begin
      entry_energy[0] <= insert_energy;
      entry_hyp[0]    <= insert_hyp;
      entry_offset[0] <= insert_offset;
      entry_angle[0]  <= insert_angle;
    end
    for (int entry = 1; entry < N; entry++) begin
      if (write_new[entry]) begin
        entry_energy[entry] <= insert_energy;
        entry_hyp[entry]    <= insert_hyp;
        entry_offset[entry] <= insert_offset;
        entry_angle[entry]  <= insert_angle;
      end else if (move_down[entry]) begin
        entry_energy[entry] <= entry_energy[entry-1];
        entry_hyp[entry]    <= entry_hyp[entry-1];
        entry_offset[entry] <= entry_offset[entry-1];
        entry_angle[entry]  <= entry_angle[entry-1];
      end
    end
  end

  // Read port
  assign read_energy = entry_energy[read_index];
  assign read_hyp    = entry_hyp[read_index];
  assign read_offset = entry_offset[read_index];
  assign read_angle  = entry_angle[read_index];

endmodule

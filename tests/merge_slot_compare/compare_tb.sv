// Merge slot comparison bench: the slot before (merge_slot_old) and after the closure change
// side by side, on random arrivals and pops; see run.sh
module tb;
  logic clk = 0, rst_n = 0;
  logic [31:0] in_data; logic in_valid, pop;
  logic [31:0] a_e0, a_e1, h0, h1; logic a_v0, a_v1, f0, f1, o0, o1;
  merge_slot_old u_old(.clk, .rst_n, .scan_en(1'b0), .in_data, .in_valid, .pop, .arrival_event(a_e0), .arrival_valid(a_v0), .held_head(h0), .arrival_first(f0), .occupied(o0));
  merge_slot #(.POP_LAST(1'b1)) u_new(.clk, .rst_n, .scan_en(1'b0), .in_data, .in_valid, .pop, .arrival_event(a_e1), .arrival_valid(a_v1), .held_head(h1), .arrival_first(f1), .occupied(o1));
  int errors = 0, pops = 0, fulls = 0;
  int count;  // events in the slot, for a credit-like bound
  initial begin
    in_data = 0; in_valid = 0; pop = 0; count = 0;
    repeat (3) @(posedge clk);
    rst_n = 1;
    for (int cyc = 0; cyc < 2000000; cyc++) begin
      @(negedge clk);
      // compare
      if (a_v0 !== a_v1 || o0 !== o1 || f0 !== f1 || (o0 && (f0 ? a_e0 !== a_e1 : h0 !== h1)) || u_old.held_valid !== u_new.held_valid) begin
        errors++; if (errors < 10) $display("mismatch at %0d: v %b %b o %b %b f %b %b h %h %h hv %b %b", cyc, a_v0, a_v1, o0, o1, f0, f1, h0, h1, u_old.held_valid, u_new.held_valid);
      end
      for (int k = 0; k < 8; k++) if (u_old.held_valid[k] && u_old.held_event[k] !== u_new.held_event[k]) begin errors++; if (errors < 10) $display("entry %0d differs at %0d", k, cyc); end
      if (u_old.held_valid == 8'hff) fulls++;
      // stimulus: pop only when occupied; arrivals bounded to 9 events in the slot (8 held and the arrival)
      pop = o0 && ($urandom % 4 != 0 ? ($urandom % 2) : 0);
      if (pop) pops++;
      count = $countones(u_old.held_valid) + a_v0 - pop;
      in_valid = (count < 8 + (($urandom % 16) == 0)) && ($urandom % 3 != 0);
      in_data = $urandom;
      in_data[30:16] = (cyc / 4) + ($urandom % 24);
      if ($urandom % 8 == 0) in_data[30:16] = $urandom;
    end
    $display("done: %0d errors, %0d pops, %0d cycles full", errors, pops, fulls);
    $finish;
  end
  always #5 clk = ~clk;
endmodule

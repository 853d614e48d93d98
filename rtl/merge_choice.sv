// Merge head choice
module merge_choice (
  input  logic [3:0][14:0] arrival_timestamp,
  input  logic [3:0][14:0] held_timestamp,
  input  logic [3:0]       arrival_first,
  input  logic [3:0]       occupied,
  output logic [3:0]       grant
);

  import router_pkg::earlier;

  // beats[i][j] is set when head i goes before head j
  logic [3:0][3:0] beats;
  logic [3:0]      winner;
  logic [3:0]      lowest;

  // Compare every candidate pair of two slots
  // A head is either the arrival or entry 0, and which one is known only
  // after the slot's own comparison. All four pairings are compared at once,
  // so that only one comparator sits in the loop.
  for (genvar i = 0; i < 4; i++) begin : g_lower
    for (genvar j = 0; j < 4; j++) begin : g_upper
      if (j > i) begin : g_pair
        logic arrival_arrival;
        logic arrival_held;
        logic held_arrival;
        logic held_held;
        logic upper_ahead;

        assign arrival_arrival = earlier(arrival_timestamp[j], arrival_timestamp[i]);
        assign arrival_held = earlier(arrival_timestamp[j], held_timestamp[i]);
        assign held_arrival = earlier(held_timestamp[j], arrival_timestamp[i]);
        assign held_held = earlier(held_timestamp[j], held_timestamp[i]);

        assign upper_ahead = arrival_first[j] ? (arrival_first[i] ? arrival_arrival : arrival_held) : (arrival_first[i] ? held_arrival : held_held);

        assign beats[i][j] = !upper_ahead;
        assign beats[j][i] = upper_ahead;
      end else if (j == i) begin : g_self
        assign beats[i][j] = 1'b1;
      end
    end
  end

  // Find the earliest head, lowest slot among equals
  for (genvar i = 0; i < 4; i++) begin : g_winner
    assign winner[i] = occupied[i] && (&(beats[i] | ~occupied));
  end

  // Fall back to the lowest occupied slot
  // Cyclic heads have no winner, and a grant must still go out.
  assign lowest[0] = occupied[0];

  for (genvar i = 1; i < 4; i++) begin : g_lowest
    assign lowest[i] = occupied[i] && !(|occupied[i-1:0]);
  end

  for (genvar i = 0; i < 3; i++) begin : g_grant
    assign grant[i] = winner[i] || (lowest[i] && !(|winner[3:i+1]));
  end

  assign grant[3] = winner[3] || lowest[3];

endmodule

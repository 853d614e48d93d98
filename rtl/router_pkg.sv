// Router package
package router_pkg;

  // Merge slot depth
  localparam int MERGE_DEPTH = 8;

  // Port numbering of masks and enables
  localparam int PORTS = 5;
  localparam int LOCAL_PORT = 4;
  localparam int SLOTS = 4;

  // Event fields
  localparam int TS_BITS = 15;

  function automatic logic [TS_BITS-1:0] event_timestamp(input logic [31:0] event_word);
    return event_word[30:16];
  endfunction

  // Compare wrapped timestamps
  // a is earlier than b when (b - a) mod 2^15 lies in 1 to 2^14 - 1.
  function automatic logic earlier(input logic [TS_BITS-1:0] a, input logic [TS_BITS-1:0] b);
    logic [TS_BITS-1:0] difference;
    difference = b - a;
    return (difference != '0) && !difference[TS_BITS-1];
  endfunction

  // Set even parity
  function automatic logic [31:0] with_parity(input logic [30:0] body);
    return {^body, body};
  endfunction

endpackage

// SEC-DED code tables
package secded_pkg;

  localparam int DATA_BITS = 57;
  localparam int CHECK_BITS = 6;

  // Find the Hamming position of a data bit
  // Data bits fill the positions 3 to 63 that are not powers of two, in order.
  function automatic int data_position(input int index);
    int count;
    count = 0;
    for (int position = 3; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index) begin
          return position;
        end
        count++;
      end
    end
    return 0;
  endfunction

  // Collect the data bits that one check bit covers
  function automatic logic [DATA_BITS-1:0] coverage(input int check);
    logic [DATA_BITS-1:0] mask;
    for (int index = 0; index < DATA_BITS; index++) begin
      mask[index] = ((data_position(index) >> check) & 1) == 1;
    end
    return mask;
  endfunction

endpackage

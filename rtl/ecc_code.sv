// SEC-DED code tables

package ecc_code;

  // Give data bit index its check-bit column, in order of weight and then value, so
  // every column has at least two bits and the shorter codes stay balanced
  function automatic logic [5:0] column(int index);
    int found;
    int ones;
    logic [5:0] result;
    found = 0;
    result = '0;
    for (int weight = 2; weight <= 6; weight++) begin
      for (int value = 1; value < 64; value++) begin
        ones = 0;
        for (int position = 0; position < 6; position++) begin
          ones += (value >> position) & 1;
        end
        if (ones == weight) begin
          if (found == index) begin
            result = value[5:0];
          end
          found++;
        end
      end
    end
    return result;
  endfunction

  // List the data bits that feed check bit check_index
  function automatic logic [56:0] check_mask(int check_index, int data_width);
    logic [56:0] result;
    logic [5:0] pattern;
    result = '0;
    for (int index = 0; index < data_width; index++) begin
      pattern = column(index);
      result[index] = ((pattern >> check_index) & 6'd1) != 6'd0;
    end
    return result;
  endfunction

endpackage

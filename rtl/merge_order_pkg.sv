// Rank counting shared by the merge stages
package merge_order_pkg;

  // A comparison row against a ranked list is a prefix of ones (a thermometer code), since every
  // entry that ranks before an ahead entry is ahead too. Its count equals value exactly where the
  // code steps from one to zero at that place, which needs no adder.
  function automatic logic count_equals(input logic [7:0] ahead, input int length, input int value);
    if (value < 0 || value > length) begin
      count_equals = 1'b0;
    end else if (value == 0) begin
      count_equals = !ahead[0];
    end else if (value == length) begin
      count_equals = ahead[length - 1];
    end else begin
      count_equals = ahead[value - 1] && !ahead[value];
    end
  endfunction

endpackage

module sigx_viterbi_butterfly (
  input  logic [9:0] even_metric,
  input  logic [9:0] odd_metric,
  input  logic [7:0] branch,
  input  logic [7:0] branch_inverse,
  input  logic [7:0] gap,
  input  logic [7:0] gap_inverse,
  input  logic       forced,
  output logic [9:0] low_metric,
  output logic [9:0] high_metric,
  output logic       low_decision,
  output logic       high_decision
);

  logic [9:0] low_from_even;
  logic [9:0] low_from_odd;
  logic [9:0] high_from_even;
  logic [9:0] high_from_odd;
  logic [9:0] low_difference;
  logic [9:0] high_difference;
  logic       low_odd_larger;
  logic       high_odd_larger;

  // candidates
  assign low_from_even = even_metric + {{2{branch[7]}}, branch};
  assign low_from_odd = odd_metric + {{2{branch_inverse[7]}}, branch_inverse};
  assign high_from_even = even_metric + {{2{branch_inverse[7]}}, branch_inverse};
  assign high_from_odd = odd_metric + {{2{branch[7]}}, branch};

  // modulo 1024 compare, equal candidates keep the even predecessor. the candidate
  // difference is taken from the metrics and the step's gap, so the compare runs beside
  // the candidate adders instead of after them.
  assign low_difference = even_metric - odd_metric + {{2{gap[7]}}, gap};
  assign high_difference = even_metric - odd_metric + {{2{gap_inverse[7]}}, gap_inverse};
  assign low_odd_larger = low_difference[9];
  assign high_odd_larger = high_difference[9];

  // select
  assign low_decision = low_odd_larger & ~forced;
  assign high_decision = high_odd_larger & ~forced;
  assign low_metric = low_decision ? low_from_odd : low_from_even;
  assign high_metric = high_decision ? high_from_odd : high_from_even;

endmodule

module sigx_viterbi_butterfly (
  input  logic [10:0] even_metric,
  input  logic [10:0] odd_metric,
  input  logic [6:0]  branch,
  input  logic [6:0]  branch_inverse,
  input  logic        forced,
  output logic [10:0] low_metric,
  output logic [10:0] high_metric,
  output logic        low_decision,
  output logic        high_decision
);

  logic [10:0] low_from_even;
  logic [10:0] low_from_odd;
  logic [10:0] high_from_even;
  logic [10:0] high_from_odd;
  logic        low_odd_larger;
  logic        high_odd_larger;

  // candidates
  assign low_from_even = even_metric + {4'd0, branch};
  assign low_from_odd = odd_metric + {4'd0, branch_inverse};
  assign high_from_even = even_metric + {4'd0, branch_inverse};
  assign high_from_odd = odd_metric + {4'd0, branch};

  // modulo 2048 compare, equal candidates keep the even predecessor
  assign low_odd_larger = 1'((low_from_even - low_from_odd) >> 10);
  assign high_odd_larger = 1'((high_from_even - high_from_odd) >> 10);

  // select
  assign low_decision = low_odd_larger & ~forced;
  assign high_decision = high_odd_larger & ~forced;
  assign low_metric = low_decision ? low_from_odd : low_from_even;
  assign high_metric = high_decision ? high_from_odd : high_from_even;

endmodule

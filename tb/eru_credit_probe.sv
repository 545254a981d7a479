module eru_credit_probe (
  input logic credit_return,
  input logic s1_mark,
  input logic mark_pend,
  input logic advance
);
  initial eru_tb.credit_probe_on = 1'b1;

  assign eru_tb.probe_credit_return = credit_return;
  assign eru_tb.probe_s1_mark = s1_mark;
  assign eru_tb.probe_mark_pend = mark_pend;
  assign eru_tb.probe_advance = advance;
endmodule

bind eru eru_credit_probe u_credit_probe (
  .credit_return (u_ctx.credit_return),
  .s1_mark       (u_xbar.s1_mark),
  .mark_pend     (u_xbar.mark_pend),
  .advance       (advance)
);

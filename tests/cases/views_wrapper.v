module views_wrapper (clk_core, clk_reg, grant_valid, ack_valid, lookup_valid, register_request,
  grant_ready, done_valid, lookup_ready, register_ack);
  input clk_core;
  input clk_reg;
  input grant_valid;
  input ack_valid;
  input lookup_valid;
  input register_request;
  output grant_ready;
  output done_valid;
  output lookup_ready;
  output register_ack;

  wire grant_valid_q;
  wire ack_valid_q;
  wire lookup_valid_q;
  wire register_request_q;
  wire grant_ready_d;
  wire done_valid_d;
  wire lookup_ready_d;
  wire register_ack_d;

  // LAUNCH FLOPS
  DFFHQNx1_ASAP7_75t_L grant_valid_reg (.CLK(clk_core), .D(grant_valid), .QN(grant_valid_q));
  DFFHQNx1_ASAP7_75t_L ack_valid_reg (.CLK(clk_core), .D(ack_valid), .QN(ack_valid_q));
  DFFHQNx1_ASAP7_75t_L lookup_valid_reg (.CLK(clk_core), .D(lookup_valid), .QN(lookup_valid_q));
  DFFHQNx1_ASAP7_75t_L register_request_reg (.CLK(clk_reg), .D(register_request), .QN(register_request_q));

  // BLOCK
  boomslang_dfe u_block (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .cmp_grant_valid(grant_valid_q),
    .cmp_ack_valid(ack_valid_q),
    .map_lkp_valid(lookup_valid_q),
    .reg_req(register_request_q),
    .cmp_grant_ready(grant_ready_d),
    .cmp_done_valid(done_valid_d),
    .map_lkp_ready(lookup_ready_d),
    .reg_ack(register_ack_d)
  );

  // CAPTURE FLOPS
  DFFHQNx1_ASAP7_75t_L grant_ready_reg (.CLK(clk_core), .D(grant_ready_d), .QN(grant_ready));
  DFFHQNx1_ASAP7_75t_L done_valid_reg (.CLK(clk_core), .D(done_valid_d), .QN(done_valid));
  DFFHQNx1_ASAP7_75t_L lookup_ready_reg (.CLK(clk_core), .D(lookup_ready_d), .QN(lookup_ready));
  DFFHQNx1_ASAP7_75t_L register_ack_reg (.CLK(clk_reg), .D(register_ack_d), .QN(register_ack));
endmodule

// ----------------------------------------------------------------------------
// dir_top_tap.v  Top stand-in with one switch, two banks and a tap cell,
//                which has no Liberty model and carries no logic
// ----------------------------------------------------------------------------

module dir_top (core_clk,
    ag_valid,
    ag_grant);
 input core_clk;
 input ag_valid;
 output ag_grant;

 wire clk_root;
 wire clk_switch;
 wire clk_bank0;
 wire clk_bank1;
 wire req0;
 wire req1;
 wire rsp0;
 wire rsp1;

 BUFx8_ASAP7_75t_L clkbuf_root (.A(core_clk),
    .Y(clk_root));
 BUFx4_ASAP7_75t_L clkbuf_switch (.A(clk_root),
    .Y(clk_switch));
 BUFx4_ASAP7_75t_L clkbuf_bank0 (.A(clk_root),
    .Y(clk_bank0));
 BUFx4_ASAP7_75t_L clkbuf_bank1 (.A(clk_root),
    .Y(clk_bank1));
 dir_switch u_switch (.core_clk(clk_switch),
    .ag_valid(ag_valid),
    .ag_grant(ag_grant),
    .bk0_req_valid(req0),
    .bk0_rsp_valid(rsp0),
    .bk1_req_valid(req1),
    .bk1_rsp_valid(rsp1));
 dir_bank u_bank0 (.core_clk(clk_bank0),
    .req_valid(req0),
    .rsp_valid(rsp0));
 dir_bank u_bank1 (.core_clk(clk_bank1),
    .req_valid(req1),
    .rsp_valid(rsp1));
 TAPCELL_ASAP7_75t_L PHY_EDGE_ROW_0_Left_0 ();
endmodule

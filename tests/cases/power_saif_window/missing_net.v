module tiny (clk,
    d,
    q);
 input clk;
 input [1:0] d;
 output q;

 wire \u_a.n[0] ;
 wire tie_low;
 wire [1:0] bus;

 DFFHQNx1_ASAP7_75t_L \u_a.flop[0]$_DFF_  (.CLK(clk),
    .D(d[0]),
    .QN(\u_a.n[0] ));
 INVx1_ASAP7_75t_L inv (.A(\u_a.n[0] ),
    .Y(q));
 fakeram_tiny mem (.rd_out({bus[1],
    bus[0]}),
    .wd_in(d),
    .clk(clk),
    .ce_in());
 TIELOx1_ASAP7_75t_L tie (.L(tie_low));
 wire floating;
 BUFx2_ASAP7_75t_L extra (.A(q),
    .Y(floating));
endmodule

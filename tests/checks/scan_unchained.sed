# A plain flop that no chain passes through is added to the first module.
0,/^endmodule/{
/^endmodule/i\
 DFFHQNx1_ASAP7_75t_R spare_flop (.CLK(clk), .D(1'b0), .QN());
}

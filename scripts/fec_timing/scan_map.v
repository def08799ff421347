module \$_DFF_P_ (input C, input D, output Q);
  sky130_fd_sc_hd__sdfxtp_1 _TECHMAP_REPLACE_ (.CLK(C), .D(D), .SCD(Q), .SCE(1'b0), .Q(Q));
endmodule
module \$_DFF_N_ (input C, input D, output Q);
  sky130_fd_sc_hd__dfrtn_1 _TECHMAP_REPLACE_ (.CLK_N(C), .D(D), .RESET_B(1'b1), .Q(Q));
endmodule

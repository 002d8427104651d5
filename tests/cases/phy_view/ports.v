module ferdinand_nfc (phy0_dq_in,
    phy0_rb_n,
    phy0_we_n,
    phy1_dq_in,
    phy1_rb_n,
    phy1_we_n,
    phy2_dq_in,
    phy2_rb_n,
    phy2_we_n,
    phy3_dq_in,
    phy3_rb_n,
    phy3_we_n);
 output phy0_we_n;
 input [1:0] phy0_dq_in;
 input [1:0] phy0_rb_n;
 output phy1_we_n;
 input [1:0] phy1_dq_in;
 input [1:0] phy1_rb_n;
 output phy2_we_n;
 input [1:0] phy2_dq_in;
 input [1:0] phy2_rb_n;
 output phy3_we_n;
 input [1:0] phy3_dq_in;
 input [1:0] phy3_rb_n;
endmodule

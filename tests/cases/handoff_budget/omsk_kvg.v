module omsk_kvg (core_clk,
    test_mode,
    cmd_valid,
    pass_in,
    pass_out,
    out_valid);
 input core_clk;
 input test_mode;
 input cmd_valid;
 input [1:0] pass_in;
 output [1:0] pass_out;
 output out_valid;

endmodule

module omsk_kvg (core_clk,
    scan_en,
    cmd_data,
    out_valid);
 input core_clk;
 input scan_en;
 input [3:0] cmd_data;
 output out_valid;

endmodule

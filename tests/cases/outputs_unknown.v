module ioca (clk,
    apb_clk,
    rst_n,
    apb_rst_n,
    fab_req_valid,
    apb_pready,
    fab_req_opcode);
 input clk;
 input apb_clk;
 input rst_n;
 input apb_rst_n;
 output fab_req_valid;
 output apb_pready;
 output [2:0] fab_req_opcode;

endmodule

// Bank memory
module bank_memory (
    input  wire        clk,
    input  wire        write_enable,
    input  wire [6:0]  write_row,
    input  wire [63:0] write_data,
    input  wire        read_enable,
    input  wire [6:0]  read_row,
    output wire [63:0] read_data
);

    // Every write is a whole word, so the bit mask is tied high
    fakeregfile_128x64 u_sram (
        .rdata_out (read_data),
        .raddr_in  (read_row),
        .ren_in    (read_enable),
        .rclk      (clk),
        .wdata_in  (write_data),
        .waddr_in  (write_row),
        .wen_in    (write_enable),
        .wmask_in  ({64{1'b1}}),
        .wclk      (clk)
    );

endmodule

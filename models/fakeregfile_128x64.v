// Two-port 128x64 register file model
module fakeregfile_128x64 (
    output reg  [63:0] rdata_out,
    input  wire [6:0]  raddr_in,
    input  wire        ren_in,
    input  wire        rclk,
    input  wire [63:0] wdata_in,
    input  wire [6:0]  waddr_in,
    input  wire        wen_in,
    input  wire [63:0] wmask_in,
    input  wire        wclk
);

    reg [63:0] memory [0:127];

    // Write the bits selected by the mask
    always @(posedge wclk) begin
        if (wen_in) begin
            memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
        end
    end

    // Read into the output register, which holds between reads.
    // A read of the row being written at the same edge returns the old word.
    always @(posedge rclk) begin
        if (ren_in) begin
            rdata_out <= memory[raddr_in];
        end
    end

endmodule

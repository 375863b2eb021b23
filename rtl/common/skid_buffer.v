// Two-entry skid buffer
module skid_buffer #(
    parameter WIDTH = 8
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             test_enable,
    input  wire             in_valid,
    output wire             in_ready,
    input  wire [WIDTH-1:0] in_data,
    output wire             out_valid,
    input  wire             out_ready,
    output wire [WIDTH-1:0] out_data
);

    reg             main_valid;
    reg [WIDTH-1:0] main_data;
    reg             spare_valid;
    reg [WIDTH-1:0] spare_data;

    wire main_load;
    wire spare_load;
    wire main_clk;
    wire spare_clk;

    assign in_ready = ~spare_valid;
    assign out_valid = main_valid;
    assign out_data = main_data;

    // Decide which entry takes the input
    assign main_load = ~main_valid | out_ready;
    assign spare_load = in_valid & ~spare_valid & main_valid & ~out_ready;

    // Control state
    always @(posedge clk) begin
        if (reset) begin
            main_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            if (main_load) begin
                main_valid <= spare_valid | in_valid;
            end
            if (spare_load) begin
                spare_valid <= 1'b1;
            end else if (out_ready) begin
                spare_valid <= 1'b0;
            end
        end
    end

    // Gate the data registers
    // The output ready reaches only the gate enables, never the wide data registers.
    clock_gate u_main_gate (
        .clk         (clk),
        .enable      (main_load),
        .test_enable (test_enable),
        .gated_clk   (main_clk)
    );

    clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (spare_load),
        .test_enable (test_enable),
        .gated_clk   (spare_clk)
    );

    // Data words
    always @(posedge main_clk) begin
        main_data <= spare_valid ? spare_data : in_data;
    end

    always @(posedge spare_clk) begin
        spare_data <= in_data;
    end

endmodule

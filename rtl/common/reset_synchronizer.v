// Reset synchronizer
module reset_synchronizer (
    input  wire clk,
    input  wire reset_n_in,
    input  wire test_mode,
    output wire reset
);

    reg first_stage;
    reg second_stage;

    // Sample the raw reset level
    always @(posedge clk) begin
        first_stage <= reset_n_in;
        second_stage <= first_stage;
    end

    // Bypass in test mode so scan controls the reset directly
    assign reset = test_mode ? ~reset_n_in : ~second_stage;

endmodule

// Thermal sensor model
module thermal_sensor (
    input  wire       clk,
    input  wire       enable,
    output wire [9:0] reading,
    output wire       alarm
);

    import thermal_stimulus::*;

    logic [9:0] sampled_reading;
    logic       sampled_alarm;

    // Sample the stimulus while enabled
    always @(posedge clk) begin
        if (enable) begin
            sampled_reading <= thermal_stimulus::reading;
            sampled_alarm <= thermal_stimulus::alarm;
        end else begin
            sampled_reading <= 10'd0;
            sampled_alarm <= 1'b0;
        end
    end

    // Drive zero while disabled
    assign reading = enable ? sampled_reading : 10'd0;
    assign alarm = enable & sampled_alarm;

endmodule
